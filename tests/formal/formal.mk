# Equivalence proofs for sign-off's mutants that change no output. Each mutant is a patch that is
# applied to a scratch copy of the RTL, and each proof also runs on a wrong patch of the same unit,
# which must give a counterexample.

FORMAL := build/formal

FORMAL_FRONTEND := rtl/efm_table.sv rtl/efm_framer.sv rtl/efm_frontend.sv
FORMAL_DECODER := rtl/berneray_pkg.sv rtl/rs_code_pkg.sv rtl/gf_multiplier.sv rtl/gf_inverse.sv \
  rtl/rs_syndrome.sv rtl/rs_chien_search.sv rtl/rs_erasure_solver.sv rtl/rs_word_buffer.sv \
  rtl/rs_word_decoder.sv tests/formal/c2_word_decoder.sv

# The equivalence checker gave no answer on the decoder's mutant within its budget, so that one is
# proved by the model checker over a miter. The four targets take about two minutes, almost all of it
# the decoder's induction, which keeps them out of ci.

# registers of the C2 word decoder that the mutant may set otherwise
FORMAL_LOOSE_DECODER := u_c2.collect u_c2.u_chien.root_count u_c2.u_chien.root_lane

.PHONY: formal-mutants
formal-mutants: formal-mutant-93 formal-mutant-93-wrong formal-mutant-9 formal-mutant-9-wrong \
  formal-seed2-mutant-99 formal-seed2-mutant-99-wrong

# scratch copy of the RTL with one patch: $(call formal_copy,NAME)
define formal_copy
rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1)/in
cp -r rtl $(FORMAL)/$(1)/rtl
patch -s -p1 -d $(FORMAL)/$(1) < tests/formal/$(subst -,_,$(1)).patch
endef

# Sequential equivalence check of a unit and its patched copy, from reset. EXIT is the checker's
# exit status that the target needs: 0 for equal, 1 for a difference.
# $(call formal_equivalence,NAME,TOP,FILES,CLOCKS,RESETS,EXIT)
define formal_equivalence
.PHONY: formal-$(1)
formal-$(1):
	$$(call formal_copy,$(1))
	$$(call unit_reference,$(FORMAL)/$(1)/in/reference.v,$(2),$(3)) > $(FORMAL)/$(1)/reference.log 2>&1
	FORMAL_TOP=$(2) FORMAL_FILES="$(patsubst rtl/%,$(FORMAL)/$(1)/rtl/%,$(3))" \
	  FORMAL_OUT=$(FORMAL)/$(1)/in/candidate.v \
	  yosys -q -l $(FORMAL)/$(1)/candidate.log -c tests/formal/gate_cells.tcl > /dev/null
	$$(call unit_sequential_job,$(FORMAL)/$(1),$(2),$(4),$(5))
	@cd $$$$(realpath $(FORMAL)/$(1)) && status=0 && { $$(EQUIVALENCE) job.yaml > run.log 2>&1 || status=$$$$?; } && \
	  if [ $$$$status -ne $(6) ]; then tail -5 run.log; echo "formal-$(1): exit $$$$status, needs $(6)"; exit 1; fi; \
	  grep -E "Found difference for PO|Verdict" run.log
endef

# Proof by induction over a miter of a unit and its patched copy, from reset. VERDICT is the
# model checker's result that the target needs: PASS for equal, FAIL for a counterexample.
# $(call formal_induction,NAME,TOP,FILES,LOOSE,VERDICT)
define formal_induction
.PHONY: formal-$(1)
formal-$(1):
	$$(call formal_copy,$(1))
	FORMAL_TOP=$(2) FORMAL_CLOCK=clk FORMAL_RESET=rst_n FORMAL_LOOSE="$(4)" \
	  FORMAL_GOLD_FILES="$(3)" FORMAL_GATE_FILES="$(patsubst rtl/%,$(FORMAL)/$(1)/rtl/%,$(3))" \
	  FORMAL_OUT=$(FORMAL)/$(1)/miter.il \
	  yosys -q -l $(FORMAL)/$(1)/miter.log -c tests/formal/miter.tcl > /dev/null
	cp tests/formal/miter.sby $(FORMAL)/$(1)/miter.sby
	@cd $(FORMAL)/$(1) && status=0 && { sby -f miter.sby > sby.log 2>&1 || status=$$$$?; } && \
	  grep -E "summary: (engine|Elapsed clock|.*failed assertion|successful)" sby.log; \
	  if ! grep -q "DONE ($(5), rc=" sby.log; then tail -5 sby.log; echo "formal-$(1): exit $$$$status, needs $(5)"; exit 1; fi; \
	  if [ $(5) = FAIL ] && [ ! -s miter/engine_0/trace.vcd ]; then echo "formal-$(1): no counterexample trace"; exit 1; fi
endef

$(eval $(call formal_equivalence,mutant-93,efm_frontend,$(FORMAL_FRONTEND),clk clk_io,rst_n rst_io_n,0))
$(eval $(call formal_equivalence,mutant-93-wrong,efm_frontend,$(FORMAL_FRONTEND),clk clk_io,rst_n rst_io_n,1))
$(eval $(call formal_induction,mutant-9,c2_word_decoder,$(FORMAL_DECODER),$(FORMAL_LOOSE_DECODER),PASS))
$(eval $(call formal_induction,mutant-9-wrong,c2_word_decoder,$(FORMAL_DECODER),$(FORMAL_LOOSE_DECODER),FAIL))

# Mutant 99 of the second draw (seed 2) leaves the front end's pin_valid out of its clk_io reset. It
# changes the unit's outputs when the channel leaves soft reset before the first clk_io load, so it is
# proved at the front end inside the chip's clock and reset logic and register file, with spi_sclk and
# every other input free (seed2_mutant_99.sv). The model checker's induction proves it for each of
# the four channels in a few seconds, and a cover task must show a channel leaving soft reset
# and taking words. The wrong patch also resets CHANNEL_RESET to 0, and each channel's proof must
# then give a counterexample. VERDICT is what every channel's task must give, PASS or FAIL.
FORMAL_SEED2_99 := tests/formal/seed2_mutant_99.sv tests/formal/seed2_mutant_99.sby
# $(call formal_reset,NAME,VERDICT)
define formal_reset
.PHONY: formal-$(1)
formal-$(1):
	$$(call formal_copy,$(1))
	FORMAL_GOLD=rtl FORMAL_GATE=$(FORMAL)/$(1)/rtl FORMAL_CELLS=tests/unit/kit_cells_sim.sv \
	  FORMAL_OUT=$(FORMAL)/$(1)/miter.il yosys -q -l $(FORMAL)/$(1)/miter.log -c tests/formal/seed2_mutant_99.tcl > /dev/null
	cp $(FORMAL_SEED2_99) $(FORMAL)/$(1)/
	@cd $(FORMAL)/$(1) && { sby -f seed2_mutant_99.sby > sby.log 2>&1 || true; } && \
	  verdict() { grep -oE "\[seed2_mutant_99_$$$$1\] DONE \([A-Z]+" sby.log | sed 's/.*(//'; } && \
	  grep -E "summary: (successful|.*failed assertion|.*reached cover)|DONE" sby.log; status=0; \
	  for task in channel_0 channel_1 channel_2 channel_3; do \
	    if [ "$$$$(verdict $$$$task)" != $(2) ]; then echo "formal-$(1): $$$$task '$$$$(verdict $$$$task)', needs $(2)"; status=1; fi; \
	    if [ $(2) = FAIL ] && [ ! -s seed2_mutant_99_$$$$task/engine_0/trace.vcd ]; then \
	      echo "formal-$(1): $$$$task gave no counterexample trace"; status=1; fi; \
	  done; \
	  if [ "$$$$(verdict reach)" != PASS ]; then echo "formal-$(1): reach '$$$$(verdict reach)', needs PASS"; status=1; fi; \
	  exit $$$$status
endef

$(eval $(call formal_reset,seed2-mutant-99,PASS))
$(eval $(call formal_reset,seed2-mutant-99-wrong,FAIL))

# The programmable ATIP check with the registers' reset values against the fixed check of release
# 1.0, for every time and check word. The wrapper takes a time and a check word, shifts the time into
# the serial register and compares the two verdicts after the 24th shift. That compare is proved by
# unrolling 26 steps from the start state (atip_check.ys, atip_check.abc), and the model checker
# proves that nothing it reads changes afterwards and that it is reached. It takes about 15 seconds,
# so ci runs it. A wrong generator and a feedback without the register's top bit must each give a
# counterexample.
FORMAL_ATIP := rtl/berneray_pkg.sv rtl/atip_crc.sv rtl/atip_crc_serial.sv
FORMAL_ATIP_TESTS := tests/formal/atip_check_proof.sv tests/formal/atip_check.sby tests/formal/atip_check.ys \
  tests/formal/atip_check.abc

.PHONY: formal-atip
formal-atip: formal-atip-check formal-atip-check-generator formal-atip-check-feedback
ci: formal-atip

# $(call formal_atip,NAME,PATCH,VERDICT): VERDICT is what the compare must give, PASS for a proof or
# FAIL for a counterexample; hold and reach must pass in every case
define formal_atip
.PHONY: formal-$(1)
formal-$(1):
	rm -rf $(FORMAL)/$(1) && mkdir -p $(FORMAL)/$(1)/rtl
	cp $(FORMAL_ATIP) $(FORMAL)/$(1)/rtl/
	cp $(FORMAL_ATIP_TESTS) $(FORMAL)/$(1)/
	$(if $(2),patch -s -p1 -d $(FORMAL)/$(1) < tests/formal/$(2))
	@cd $(FORMAL)/$(1) && yosys -q -l unroll.log -s atip_check.ys > /dev/null && \
	  { yosys-abc -f atip_check.abc > abc.log 2>&1 || true; } && \
	  { sby -f atip_check.sby > sby.log 2>&1 || true; } && \
	  answer=$$$$(grep -oE "^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)" abc.log | tail -1) && \
	  case "$$$$answer" in UNSATISFIABLE) compare=PASS;; SATISFIABLE) compare=FAIL;; *) compare="no answer";; esac && \
	  verdict() { grep -oE "\[atip_check_$$$$1\] DONE \([A-Z]+" sby.log | sed 's/.*(//'; } && \
	  grep -E "SATISFIABLE|UNDECIDED" abc.log; grep -E "summary: .*reached cover|DONE" sby.log; \
	  if [ "$$$$compare" != $(3) ] || [ "$$$$(verdict hold)" != PASS ] || [ "$$$$(verdict reach)" != PASS ]; then \
	    echo "formal-$(1): compare $$$$compare, needs $(3); hold '$$$$(verdict hold)' and reach '$$$$(verdict reach)', need PASS"; \
	    exit 1; \
	  fi; \
	  echo "formal-$(1): compare $$$$compare, hold PASS, reach PASS"
endef

$(eval $(call formal_atip,atip-check,,PASS))
$(eval $(call formal_atip,atip-check-generator,atip_check_generator.patch,FAIL))
$(eval $(call formal_atip,atip-check-feedback,atip_check_feedback.patch,FAIL))

# One channel's ATIP framer (CRC_CHANNEL, channel 2 by default: the one whose crc_good sign-off's rtl
# check left to random runs on release 1.2), cut out of the routed netlist and proved against the RTL
# register by register. crc_good is the register that the serial and the fixed check meet in. The cut's own
# registers pair by name, and every other register that it reads becomes an input of the RTL name.
# equivalence-crc-fault changes one gate of crc_good's own cone, and the checker must find a
# difference at crc_good. CRC_BUILD can move the work folder, and the checker runs in its real path.
CRC_BUILD ?= build/equivalence_crc
CRC_NETLIST ?= build/views/berneray.v
CRC_RTL := rtl/berneray_pkg.sv rtl/atip_crc.sv rtl/atip_crc_serial.sv rtl/atip_framer.sv
CRC_CHANNEL ?= 2
CRC_FRAMER := u_core.u_wobble_$(CRC_CHANNEL).u_framer
CRC_REGISTERS := u_core.u_spi_regs
CRC_CUT := tests/formal/cut_unit.py \
  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --boundary-lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --boundary-lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib \
  --boundary-lib flow/views/bondpad_70x70.lib \
  --prefix $(CRC_FRAMER). --strip u_core.u_wobble_$(CRC_CHANNEL). --top atip_framer_cut \
  --reference-unit atip_framer --reference-instance u_framer --unused scan_en \
  --input clk=u_pad_clk --input scan_en=u_pad_scan_en \
  --input rst_n=u_core.u_clock_reset.u_core_reset_sync.u_test_mux \
  --input 'channel_reset=u_core.u_clock_reset.channel_soft_reset[$(CRC_CHANNEL)]' \
  --input cell_valid=u_core.u_wobble_$(CRC_CHANNEL).u_biphase.cell_valid \
  --input cell_value=u_core.u_wobble_$(CRC_CHANNEL).u_biphase.cell_value \
  --input custom=$(CRC_REGISTERS).atip_custom --input generator=$(CRC_REGISTERS).atip_generator \
  --input check_mask=$(CRC_REGISTERS).atip_check_mask --input sync_pattern=$(CRC_REGISTERS).atip_sync \
  --output frame_end=$(CRC_FRAMER).frame_end --output crc_good=$(CRC_FRAMER).crc_good \
  --output time_frame=$(CRC_FRAMER).time_frame --output frame_time=$(CRC_FRAMER).frame_time

# $(call crc_prepare,FOLDER,CUT OPTIONS)
define crc_prepare
test -s $(CRC_NETLIST) || { echo "$(CRC_NETLIST) is missing"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/in
cp $(CRC_NETLIST) $(1)/netlist.v
python3 $(CRC_CUT) $(2) --netlist $(1)/netlist.v --report $(1)/cut.txt --out $(1)/in/candidate.v --wrapper $(1)/wrapper.sv
$(call unit_reference,$(1)/in/reference.v,atip_framer_cut,$(CRC_RTL) $(1)/wrapper.sv) > $(1)/reference.log 2>&1
$(call unit_paired_job,$(1),atip_framer_cut,clk,scan_en)
endef

.PHONY: equivalence-crc equivalence-crc-fault
equivalence-crc:
	$(call crc_prepare,$(CRC_BUILD)/proof)
	cd $$(realpath $(CRC_BUILD)/proof) && status=0 && { $(EQUIVALENCE) job.yaml > run.log 2>&1 || status=$$?; } && \
	  $(call equivalence_verdict,run.log); \
	  if [ $$status -ne 0 ]; then echo "equivalence-crc: exit $$status, needs 0"; exit 1; fi

equivalence-crc-fault:
	$(call crc_prepare,$(CRC_BUILD)/fault,--fault $(CRC_FRAMER).crc_good)
	cd $$(realpath $(CRC_BUILD)/fault) && status=0 && { $(EQUIVALENCE) job.yaml > run.log 2>&1 || status=$$?; } && \
	  $(call equivalence_verdict,run.log); \
	  planted=$$(sed -n 's/^fault: \([^ ]*\) is an XOR2.*/\1/p' cut.txt); [ -n "$$planted" ] || { echo "equivalence-crc-fault: no planted cell in cut.txt"; exit 1; }; \
	  if [ $$status -eq 1 ] && $(call equivalence_differs,run.log,crc_good); then echo "equivalence-crc-fault: PASS, difference at crc_good"; \
	  elif [ $$status -eq 2 ] && $(call equivalence_suspects,run.log,$$planted); then \
	    echo "equivalence-crc-fault: PASS, no answer and the planted $$planted among the suspects"; \
	  else echo "equivalence-crc-fault: exit $$status with neither a difference at crc_good nor $$planted suspected"; exit 1; fi
