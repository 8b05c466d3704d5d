# Unit testbenches. Each runs in the simulator that tools/tools.mk names and passes only on
# its own pass line, with exit status 0 and no error line in its log.

UNIT := build/unit
UNIT_BENCHES := atip_biphase circ_datapath circ_deinterleave clock_reset efm_frontend mbist rs_decoder spi_regs sram_1024x16 \
  wobble_atip wobble_atip_speed wobble_atip_dropout

# Benches that fail on the frozen RTL, each with its reason in the documents. They still run, and
# the summary names them; one that passes must leave this list.
UNIT_KNOWN_MISSES :=

# shared sources
UNIT_SRAM_MODELS := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_PACKAGES := rtl/berneray_pkg.sv rtl/rs_code_pkg.sv rtl/rs_decoder_pkg.sv rtl/circ_schedule_pkg.sv
UNIT_KIT_CELLS := tests/unit/kit_cells_sim.sv
UNIT_CLOCK_RESET := rtl/cells/sync_2ff.sv rtl/cells/reset_sync.sv rtl/cells/clock_mux.sv \
  rtl/cells/clock_buffer.sv rtl/clock_reset.sv $(UNIT_KIT_CELLS)
UNIT_SRAM := $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v rtl/sram_1024x16.sv
UNIT_DECODER := rtl/gf_multiplier.sv rtl/gf_inverse.sv rtl/rs_syndrome.sv rtl/rs_chien_search.sv \
  rtl/rs_erasure_solver.sv rtl/rs_word_buffer.sv rtl/rs_word_decoder.sv rtl/rs_decoder.sv

# design files of each bench, ahead of the bench itself
UNIT_FILES_atip_biphase := rtl/atip_biphase.sv
UNIT_FILES_circ_datapath := $(UNIT_PACKAGES) $(UNIT_DECODER) $(UNIT_SRAM) rtl/circ_input_fifo.sv \
  rtl/circ_deinterleave.sv rtl/decoder_arbiter.sv rtl/slot_timer.sv rtl/output_mux.sv
UNIT_FILES_circ_deinterleave := $(UNIT_PACKAGES) $(UNIT_SRAM) rtl/atip_time_increment.sv rtl/atip_position.sv \
  rtl/slot_timer.sv rtl/circ_input_fifo.sv rtl/circ_deinterleave.sv rtl/output_mux.sv
UNIT_FILES_clock_reset := $(UNIT_CLOCK_RESET)
UNIT_FILES_efm_frontend := rtl/efm_table.sv rtl/efm_framer.sv rtl/efm_frontend.sv
UNIT_FILES_mbist := $(UNIT_PACKAGES) $(UNIT_CLOCK_RESET) rtl/cells/clock_gate.sv $(UNIT_SRAM) rtl/mbist.sv
UNIT_FILES_rs_decoder := $(UNIT_PACKAGES) $(UNIT_DECODER)
UNIT_FILES_spi_regs := $(UNIT_PACKAGES) $(UNIT_CLOCK_RESET) rtl/spi_slave.sv rtl/spi_regs.sv
UNIT_FILES_sram_1024x16 := $(UNIT_SRAM)
UNIT_FILES_wobble_atip := rtl/atip_biphase.sv rtl/atip_crc.sv rtl/atip_crc_serial.sv rtl/atip_framer.sv rtl/atip_time_increment.sv \
  rtl/atip_position.sv rtl/wobble_pll.sv rtl/wobble_atip.sv
UNIT_FILES_wobble_atip_speed := $(UNIT_FILES_wobble_atip)
UNIT_FILES_wobble_atip_dropout := $(UNIT_FILES_wobble_atip)

# parameter settings, one run each; the decoder bench runs at the chip's width and at the other legal one
UNIT_PARAMETERS_rs_decoder := SYMBOLS_PER_CYCLE=1 SYMBOLS_PER_CYCLE=2

# each bench's own pass line, where it is not BENCH PASS
UNIT_PASS_LINE := BENCH PASS
UNIT_PASS_LINE_circ_deinterleave := UNIT PASS
UNIT_PASS_LINE_wobble_atip_speed := UNIT PASS

UNIT_ERROR_LINE := ^(ERROR|FATAL|Error|Fatal|%Error|%Fatal)|BENCH FAIL|UNIT FAIL

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

# One bench: every run must pass. The result line goes to the log folder for the summary.
define unit_bench
unit-$(1):
	@mkdir -p $(UNIT)
	@rm -f $(UNIT)/$(1).result
	@start=$$$$(date +%s%N); verdict=PASS; run=0; \
	for parameter in $$(or $$(UNIT_PARAMETERS_$(1)),-); do \
	  run=$$$$((run + 1)); log=$(UNIT)/$(1)_$$$$run.log; \
	  options=; [ $$$$parameter = - ] || options="-G $$$$parameter"; \
	  status=0; \
	  $(SIMULATOR) $(SIMULATION_OPTIONS) $$$$options $(UNIT_FILES_$(1)) tests/unit/$(1)_tb.sv --top $(1)_tb \
	    > $$$$log 2>&1 || status=$$$$?; \
	  errors=$$$$(grep -cE '$(UNIT_ERROR_LINE)' $$$$log || true); \
	  if [ $$$$status -ne 0 ] || [ $$$$errors -ne 0 ] || ! grep -qx '$$(or $$(UNIT_PASS_LINE_$(1)),$$(UNIT_PASS_LINE))' $$$$log; then \
	    verdict=FAIL; \
	    echo "unit-$(1): run $$$$run ($$$${options:-default}) failed: exit status $$$$status, $$$$errors error lines, log $$$$log"; \
	    grep -m 10 -E '$(UNIT_ERROR_LINE)' $$$$log || true; \
	    tail -3 $$$$log; \
	  fi; \
	done; \
	milliseconds=$$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	printf '%-18s %s %5d.%01d s\n' $(1) $$$$verdict $$$$((milliseconds / 1000)) $$$$((milliseconds % 1000 / 100)) \
	  | tee $(UNIT)/$(1).result; \
	[ $$$$verdict = PASS ]
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_bench,$(bench))))

# All benches, then a summary. A failing bench fails the target unless it is a known miss, which
# the summary reports as one; a known miss that passes fails the target until it leaves the list,
# and so does a bench file that no entry runs.
UNIT_UNLISTED := $(filter-out $(UNIT_BENCHES),$(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv)))

unit:
	@rm -f $(UNIT)/*.result
	@-$(MAKE) --no-print-directory -k $(addprefix unit-,$(UNIT_BENCHES))
	@echo "unit benches:"; status=0; misses=0; \
	for bench in $(UNIT_BENCHES); do \
	  line=$$(cat $(UNIT)/$$bench.result 2>/dev/null || echo "$$bench FAIL (no result)"); \
	  known=no; case " $(UNIT_KNOWN_MISSES) " in *" $$bench "*) known=yes;; esac; \
	  case "$$line:$$known" in \
	    *PASS*:no) echo "  $$line";; \
	    *PASS*:yes) echo "  $$line, but it is listed as a known miss: take it off UNIT_KNOWN_MISSES"; status=1;; \
	    *:yes) echo "  $$line, KNOWN MISS (listed in UNIT_KNOWN_MISSES)"; misses=$$((misses + 1));; \
	    *) echo "  $$line"; status=1;; \
	  esac; \
	done; \
	for bench in $(UNIT_UNLISTED); do \
	  echo "  $$bench NOT RUN: tests/unit/$${bench}_tb.sv has no entry in UNIT_BENCHES"; status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "unit benches FAIL"; \
	elif [ $$misses -ne 0 ]; then echo "unit benches pass but for $$misses known misses"; \
	else echo "unit benches pass"; fi; \
	exit $$status
