# The low-power layout (release 2.0): Revision C's RTL, the patched copy under build/revc/src, with
# clock gates from synthesis, laid out by release 1.2's stages in a build folder of its own.
# `make LOW_POWER=1 TARGET` runs a stage target of the Makefile for it; the lp-* targets below do so.
# Without LOW_POWER nothing here changes release 1.2's or Revision C's build.

LP_BUILD := build/lp
LP_MAKE = $(MAKE) LOW_POWER=1

ifdef LOW_POWER
BUILD := $(LP_BUILD)
# the patched copy, which make revc-src writes from release 1.2's RTL and the patches of eco/
SYNTH_RTL = $(addprefix build/revc/src/,$(RTL))
SYNTH_ORDER := build/revc/design.json
SYNTH_SDC = $(FUNCTIONAL_SDC) constraints/low_power_synthesis.sdc
SYNTH_GATING := tools/clock_gating.tcl
SYNTH_EXTRA := eco/rtl.patch constraints/low_power_synthesis.sdc tools/clock_gating.tcl
EQUIVALENCE_HINTS := hints
EQUIVALENCE_KEYS = $(EQUIVALENCE_GATED_KEYS)
# the layout's own settings, read after flow/settings.tcl by every stage
export FLOW_SETTINGS := flow/settings_lp.tcl
FLOW_COMMON += flow/settings_lp.tcl
VIEWS := build/views_lp
endif

.PHONY: lp-synth lp-place lp-layout lp-gds lp-views lp-equivalence lp-check-floorplan lp-test-floorplan lp-early
lp-synth:
	$(LP_MAKE) synth
lp-place:
	$(LP_MAKE) place
lp-check-floorplan:
	$(LP_MAKE) check-floorplan
lp-test-floorplan:
	$(LP_MAKE) test-floorplan
lp-equivalence:
	$(LP_MAKE) equivalence
lp-layout:
	$(LP_MAKE) layout
lp-gds:
	$(LP_MAKE) gds
lp-views:
	$(LP_MAKE) views
# the layout, its GDS and its views in one run
.PHONY: lp-build
lp-build:
	$(LP_MAKE) gds views

# sign-off's early checks on the placed layout
lp-early: lp-place
	signoff run signoff/berneray_lp.toml --early $(LP_BUILD)/place/berneray.def --out build/signoff/berneray_lp_early

# The project's own checks on the low-power layout. Its noise check runs in ngspice up to 30 nets a corner
# over the linear bound, where release 1.2's layout needed 10: the noise round's split buffers leave 9 to
# 11 nets a corner just over it.
LP_NOISE_REFINE := 30
LP_OWN = OWN_STAGE=eco OWN=build/ownchecks_lp OWN_NOISE_REFINE=$(LP_NOISE_REFINE) OWN_NETLIST=build/views_lp/berneray.v \
  OWN_DATABASE=$(LP_BUILD)/eco/berneray.odb OWN_DEF=$(LP_BUILD)/eco/berneray.def \
  OWN_FLOORPLAN=$(LP_BUILD)/floorplan/berneray.odb OWN_CHAINS=$(LP_BUILD)/scan_chains.txt \
  OWN_GDS=$(LP_BUILD)/gds/berneray.gds OWN_SIGNOFF=build/signoff/berneray_lp OWN_DESIGN=build/revc/design.json \
  CRC_NETLIST=build/views_lp/berneray.v CRC_BUILD=build/equivalence_crc_lp CRC_CHANNEL=0 EQUIVALENCE_KEYS='$(EQUIVALENCE_GATED_KEYS)'
.PHONY: lp-own-checks lp-layout-checks lp-signoff-checks lp-coupling lp-checks
lp-own-checks:
	$(MAKE) -k own-checks own-tests $(LP_OWN)

# the own checks that need the layout alone, and those that read sign-off's parasitics, currents or report
lp-layout-checks:
	$(MAKE) -k lp-gates own-scan own-mbist own-fourstate own-tm2 own-clocks own-layers own-antenna own-spares \
	  own-tests-early lp-coupling lp-clock-gates $(LP_OWN)
lp-signoff-checks:
	$(MAKE) -k own-current own-crosstalk-noise own-crosstalk-delay equivalence-crc equivalence-crc-fault \
	  own-tests-late $(LP_OWN)

# The coupling stage's noise bound on the final database, with the router's extraction, every net over
# it at a corner run in ngspice. The router's extraction puts more of a net's capacitance into
# couplings than sign-off's, and release 1.2's final layout keeps 27 net-corners over their threshold
# under it after the same refinement (release 2.0's run, runs/release_2_0.rst), which sign-off's
# parasitics clear. The new layout passes if it keeps no more. make lp-coupling at the commit tagged
# release-2.0, whose RTL is release 1.2's, measures release 1.2's figure again.
LP_COUPLING_REFINE ?= 400
LP_COUPLING_BASELINE := 27
lp-coupling:
	@mkdir -p $(LP_BUILD)/eco/coupling
	FLOW_BUILD=$(LP_BUILD) FLOW_SETTINGS=flow/settings_lp.tcl COUPLING_STAGE=eco $(LAYOUT) flow/coupling.tcl \
	  > $(LP_BUILD)/eco/coupling/coupling.log 2>&1 || { tail -20 $(LP_BUILD)/eco/coupling/coupling.log; exit 1; }
	python3 scripts/crosstalk_noise.py --parasitics $(LP_BUILD)/eco/coupling --layout "$(LAYOUT)" \
	  --database $(LP_BUILD)/eco/berneray.odb --refine $(LP_COUPLING_REFINE) --threads 4 \
	  --build $(LP_BUILD)/eco/coupling/work --out $(LP_BUILD)/eco/coupling/noise \
	  >> $(LP_BUILD)/eco/coupling/coupling.log 2>&1 || true
	@tail -1 $(LP_BUILD)/eco/coupling/coupling.log
	python3 scripts/noise_count_compare.py --baseline $(LP_COUPLING_BASELINE) \
	  --layout $(LP_BUILD)/eco/coupling/noise/crosstalk_noise.txt

R12_REFINED := $(BUILD)/eco_def/coupling_refined
.PHONY: release-1.2-coupling
release-1.2-coupling: $(R12_REFINED)/noise/crosstalk_noise.txt
$(R12_REFINED)/noise/crosstalk_noise.txt: $(BUILD)/eco_def/coupling/victims.txt
	@mkdir -p $(R12_REFINED)
	python3 scripts/crosstalk_noise.py --parasitics $(BUILD)/eco_def/coupling --layout "$(LAYOUT)" \
	  --database $(BUILD)/eco_def/berneray.odb --refine $(LP_COUPLING_REFINE) --threads 4 \
	  --build $(R12_REFINED)/work --out $(R12_REFINED)/noise > $(R12_REFINED)/noise.log 2>&1 || true
	@tail -1 $(R12_REFINED)/noise.log
	test -s $@

lp-checks: lp-layout-checks lp-signoff-checks

# Release 1.2's and Revision C's routed DEFs and GDS, rebuilt by the shared scripts, against release 1.3's.
# They hold at the commit tagged release-2.0; later RTL no longer builds release 1.2's layout.
.PHONY: release-1.3-layouts release-1.3-builds
release-1.3-builds: layout gds revc revc-gds
release-1.3-layouts: release-1.3-builds
	python3 scripts/layout_hash.py --check flow/release_1_3.sha256

# CI: the patched model's tests, then sign-off's function groups on the configuration (lock, design,
# bench, coverage, mutants and the planted faults)
.PHONY: lp-function lp-ci-own
lp-function: revc-src
	python3 -m pytest -q build/revc/src/tests/test_model_irq_cause.py
	signoff run signoff/berneray_lp.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/lp_function

# the project's own checks that run on the placed netlist, and their planted faults; the crc_good proof
# takes channel 0, whose crc_good sign-off's rtl check leaves to random runs on the gated synthesis
LP_PLACED := OWN_STAGE=place OWN=build/ownchecks_lp_place OWN_NETLIST=$(LP_BUILD)/place/berneray.v \
  OWN_DATABASE=$(LP_BUILD)/place/berneray.odb OWN_DEF=$(LP_BUILD)/place/berneray.def \
  OWN_FLOORPLAN=$(LP_BUILD)/floorplan/berneray.odb OWN_CHAINS=$(LP_BUILD)/scan_chains.txt \
  OWN_DESIGN=build/revc/design.json
lp-ci-own: lp-place
	$(MAKE) own-fourstate own-scan own-mbist own-spares $(LP_PLACED)
	$(MAKE) own-tests-early $(LP_PLACED)
	$(MAKE) equivalence-crc equivalence-crc-fault CRC_NETLIST=$(LP_BUILD)/place/berneray.v \
	  CRC_BUILD=build/equivalence_crc_lp_placed CRC_CHANNEL=0 EQUIVALENCE_KEYS='$(EQUIVALENCE_GATED_KEYS)'

# Enable and test-enable checks at every gate that synthesis made, each mode and corner, with the
# router's extraction of the final database, and the tree's lead at each gate over its registers
.PHONY: lp-clock-gates
lp-clock-gates:
	@mkdir -p $(LP_BUILD)/clock_gates
	rm -f $(LP_BUILD)/clock_gates/report.txt
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  FLOW_BUILD=$(LP_BUILD) FLOW_SETTINGS=flow/settings_lp.tcl GATES_MODE=$$mode GATES_CORNER=$$corner \
	    GATES_REPORT=$(LP_BUILD)/clock_gates/$$mode.$$corner.txt $(LAYOUT) flow/clock_gates.tcl \
	    > $(LP_BUILD)/clock_gates/$$mode.$$corner.log 2>&1 || { tail -20 $(LP_BUILD)/clock_gates/$$mode.$$corner.log; exit 1; }; \
	  cat $(LP_BUILD)/clock_gates/$$mode.$$corner.txt >> $(LP_BUILD)/clock_gates/report.txt; done; done
	@cat $(LP_BUILD)/clock_gates/report.txt

# layout picture for the README
.PHONY: lp-picture
lp-picture: doc/layout_low_power.png
doc/layout_low_power.png: $(LP_BUILD)/eco/berneray.def flow/picture.tcl
	FLOW_BUILD=$(LP_BUILD) PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl > $(LP_BUILD)/picture.log 2>&1 || \
	  { tail -20 $(LP_BUILD)/picture.log; exit 1; }

# the gates that synthesis made, and the exceptions to the gating, none of them behind a gate
.PHONY: lp-gates
lp-gates: lp-synth
	@mkdir -p $(LP_BUILD)/gates
	python3 scripts/gate_report.py --netlist $(LP_BUILD)/synth/berneray.v --gating tools/clock_gating.tcl \
	  --out $(LP_BUILD)/gates/report.txt
