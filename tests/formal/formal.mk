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
formal-mutants: formal-mutant-93 formal-mutant-93-wrong formal-mutant-9 formal-mutant-9-wrong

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
