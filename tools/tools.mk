# Tools of the Berneray-CIRC flow and their options. The Makefile names steps, never tools.

# synthesis: gatesyn, by tools/synth.tcl
SYNTHESIS = gatesyn tools/synth.tcl

# layout: laypnr, running the flow's own OpenROAD Tcl stages, with its own settings sourced by
# each stage from the clock tree on
LAYOUT = laypnr -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# simulation
SIMULATOR = poppy sim

# the project's own simulation checks put their file list and top after these
SIMULATION_OPTIONS = --timescale 1ns/1ps -nospecify --threads 4

# equivalence
EQUIVALENCE = eqcheck --config

# Writes the RTL reference for the equivalence check, without the scan outputs:
# $(call equivalence_reference,FILE,RTL FILES)
define equivalence_reference
gatesyn ref --top berneray --names slang \
  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --lib flow/views/bondpad_70x70.lib \
  --lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib \
  --remove-port scan_out -o $(1) $(2)
endef

# A netlist with clock gates from synthesis: the checker takes each gate as its registers' enable, as
# synthesis's hints ask. The low-power layout sets EQUIVALENCE_KEYS to this.
EQUIVALENCE_GATED_KEYS := "clock_gates: as_enables"

# Writes the equivalence job for the placed netlist against the RTL reference: $(call equivalence_job,FOLDER)
# Scan stitching rewires scan_out, and scan_en holds the flops in capture, so the outputs leave the
# comparison and scan_en is held low. Several clocks need control_rule off, which leaves glitches and
# crossings to the timing and crossing checks.
define equivalence_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/placed.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: 'berneray'" \
  "verilog_design2_top: 'berneray'" \
  "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib', '$(CURDIR)/flow/views/bondpad_70x70.lib', '$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, spi_sclk]" \
  "constants: {scan_en: 0}" \
  "control_rule: off" \
  "hints: ['in/stages']" \
  $(EQUIVALENCE_KEYS) \
  "threads: 8" \
  "budget_wall_s: 900" \
  "report_json: 'report.json'" \
  "log_file: 'equivalence.log'" > $(1)/job.yaml
endef

# Writes a unit's RTL reference for a comparison with a changed copy of the unit:
# $(call unit_reference,FILE,TOP,RTL FILES)
define unit_reference
gatesyn ref --top $(2) --names slang --ignore-assertions -o $(1) $(3)
endef

# Writes the job that compares a unit's reference (in/reference.v) with a changed copy in Yosys gate
# cells (in/candidate.v), cycle by cycle from the unit's reset, with the registers free so that the two
# may hold different states. Each reset is active low. The copy has the unit's own clocks and resets, so
# control_rule, which several clocks need off, has nothing to find here.
# $(call unit_sequential_job,FOLDER,TOP,CLOCKS,RESETS)
unit_job_empty :=
unit_job_comma := ,
unit_job_space := $(unit_job_empty) $(unit_job_empty)
unit_job_list = $(subst $(unit_job_space),$(unit_job_comma) ,$(strip $(1)))

define unit_sequential_job
printf '%s\n' \
  "input_paths: ['in/reference.v', 'in/candidate.v']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "mode: reset" \
  "reset: {$(subst @,$(unit_job_space),$(call unit_job_list,$(addsuffix :@0,$(4))))}" \
  "reset_cycles: 1" \
  "coarse_cells: true" \
  "fine_cells: both" \
  "golden_x: free" \
  "clock: [$(call unit_job_list,$(3))]" \
  "control_rule: off" \
  "threads: 4" \
  "budget_wall_s: 300" \
  "trace_vcd: 'difference.vcd'" \
  "report_json: 'report.json'" \
  "log_file: 'equivalence.log'" > $(1)/job.yaml
endef

# Writes the job that compares a unit cut out of the routed netlist (in/candidate.v) with its RTL
# reference (in/reference.v) register by register, every register paired by name, with the inputs
# named held low. $(call unit_paired_job,FOLDER,TOP,CLOCKS,HELD LOW)
define unit_paired_job
printf '%s\n' \
  "input_paths: ['in/reference.v', 'in/candidate.v']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib']" \
  "registers: paired" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(call unit_job_list,$(3))]" \
  "constants: {$(subst @,$(unit_job_space),$(call unit_job_list,$(addsuffix :@0,$(4))))}" \
  $(EQUIVALENCE_KEYS) \
  "threads: 6" \
  "budget_wall_s: 600" \
  "trace_vcd: 'difference.vcd'" \
  "report_json: 'report.json'" \
  "log_file: 'equivalence.log'" > $(1)/job.yaml
endef

# The checker's verdict line from its log: $(call equivalence_verdict,LOG)
equivalence_verdict = grep -E "Verdict:" $(1)

# Succeeds when the checker's log names a difference at the output: $(call equivalence_differs,LOG,OUTPUT)
equivalence_differs = grep -qE "Found difference for PO: $(2)( |$$)" $(1)

# Succeeds when the checker, with no answer, names the cell among the suspects of its diagnosis:
# $(call equivalence_suspects,LOG,CELL)
equivalence_suspects = grep -qE "\[eqcheck\] Verdict: INCONCLUSIVE" $(1) && grep -qE "diagnosis: suspect: $(2) " $(1)
