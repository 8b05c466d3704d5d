# Berneray-CIRC build. A stage runs again only when the content of its inputs changes: each stage
# depends on a hash file that is rewritten only when the hash of its inputs differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build/flow
MODES := func shift mbist

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(wildcard rtl/cells/*.sv)) \
       $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
FUNCTIONAL_SDC := constraints/functional.sdc constraints/func.sdc
# release 1.2's constraints; Revision C's added file is read only by its own stage and sign-off
CONSTRAINTS := $(filter-out constraints/revision_c.sdc,$(sort $(wildcard constraints/*.sdc)))
# every layout stage reads the settings and the bond pads' timing view that they name
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/views/bondpad_70x70.lib
# what synthesis reads: release 1.2's RTL and functional constraints, with no clock gates
SYNTH_RTL = $(RTL)
SYNTH_SDC = $(FUNCTIONAL_SDC)
SYNTH_GATING :=
SYNTH_ORDER :=

# LOW_POWER=1 runs these stages for the low-power layout (release 2.0) in its own build folder
include flow/low_power.mk
include flow/low_power_power.mk

include tools/tools.mk
include flow/own_checks.mk
include tests/unit/unit.mk
include tests/formal/formal.mk

# open tools: KLayout's Python for the GDS, OpenROAD's GUI without a display for the picture
KLAYOUT_PYTHON := $(PYTHON_EXE)
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit -no_init

export FLOW_BUILD := $(BUILD)

.PHONY: all ci flow synth floorplan scan place timing check-floorplan test-floorplan equivalence early \
  layout cts host repair groute route eco gds picture views clean FORCE
all: flow

# Release 2.0 has Revision C's RTL and locked testbench, so the bench runs once, on its configuration;
# its layout runs through placement with the checks that need no routing.
ci: model-test unit lp-function lp-gates lp-place lp-check-floorplan lp-test-floorplan lp-equivalence lp-early lp-ci-own

# the project's own checks that run before routing, on the placed netlist, and their planted faults
.PHONY: ci-own
ci-own: place
	$(MAKE) own-fourstate own-scan own-mbist own-spares OWN_STAGE=place
	$(MAKE) own-tests-early OWN_STAGE=place
	$(MAKE) equivalence-crc equivalence-crc-fault CRC_NETLIST=$(BUILD)/place/berneray.v CRC_BUILD=build/equivalence_crc_placed

# reference model tests
.PHONY: model-test function
model-test:
	python3 -m pytest -q tests -k model

# sign-off's function checks on the RTL and bench: runs, coverage, mutants and the planted faults that the
# unit benches must catch (pending rows keep a known miss open, not hidden)
function:
	signoff run signoff/berneray.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

flow: timing

# A stage's hash covers its scripts, its inputs and the outputs of the stage before it.
# $(call hashed,NAME,FILES)
define hashed
$(BUILD)/hash/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# synthesis
SYNTH_INPUTS := $(RTL) $(FUNCTIONAL_SDC) flow/views/bondpad_70x70.lib tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA)
$(eval $(call hashed,synth,$(SYNTH_INPUTS)))
synth: $(BUILD)/synth/berneray.v
$(BUILD)/synth/berneray.v: $(BUILD)/hash/synth | $(SYNTH_ORDER)
	@mkdir -p $(@D)
	$(SYNTHESIS) $(@D) "$(SYNTH_SDC)" "$(SYNTH_RTL)" $(SYNTH_GATING) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# layout stages: $(call layout_stage,NAME,SCRIPT,OUTPUT,INPUTS)
define layout_stage
$(eval $(call hashed,$(1),$(4)))
$(1): $(3)
$(3): $(BUILD)/hash/$(1)
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/spares.tcl flow/scan_swap.tcl flow/power.tcl
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(BUILD)/floorplan/berneray.odb,\
  $(BUILD)/synth/berneray.v $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) $(FUNCTIONAL_SDC)))
$(BUILD)/floorplan/berneray.odb: export FLOW_NETLIST = $(BUILD)/synth/berneray.v

$(eval $(call layout_stage,scan,flow/place_first.tcl,$(BUILD)/scan/berneray.odb,\
  $(BUILD)/floorplan/berneray.odb flow/place_first.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FUNCTIONAL_SDC)))

$(eval $(call layout_stage,place,flow/place.tcl,$(BUILD)/place/berneray.odb,\
  $(BUILD)/scan/berneray.odb flow/place.tcl $(FLOW_COMMON) $(FUNCTIONAL_SDC)))

# Stages after placement. Each reads both corners and the func and shift modes.
LATE_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_HOOKS)

$(eval $(call layout_stage,cts,flow/cts.tcl,$(BUILD)/cts/berneray.odb,\
  $(BUILD)/place/berneray.odb flow/cts.tcl $(LATE_INPUTS)))

$(eval $(call layout_stage,host,flow/host_delay.tcl,$(BUILD)/host/berneray.odb,\
  $(BUILD)/cts/berneray.odb flow/host_delay.tcl $(LATE_INPUTS)))

$(eval $(call layout_stage,repair,flow/repair.tcl,$(BUILD)/repair/berneray.odb,\
  $(BUILD)/host/berneray.odb flow/repair.tcl $(LATE_INPUTS)))

$(eval $(call layout_stage,groute,flow/groute.tcl,$(BUILD)/groute/berneray.odb,\
  $(BUILD)/repair/berneray.odb flow/groute.tcl $(LATE_INPUTS)))

$(eval $(call layout_stage,route,flow/route.tcl,$(BUILD)/route/berneray.odb,\
  $(BUILD)/groute/berneray.odb flow/route.tcl $(LATE_INPUTS)))

# The routed nets with their couplings, one SPEF a corner, and the nets whose crosstalk glitch bound
# reaches a receiver's threshold on them, with no SPICE refinement, for the ECO's noise round
NOISE_SCRIPTS := scripts/crosstalk_noise.py scripts/crosstalk_spice.py flow/crosstalk_slews.tcl
$(eval $(call hashed,coupling,$(BUILD)/route/berneray.odb flow/coupling.tcl $(NOISE_SCRIPTS) $(LATE_INPUTS)))
$(BUILD)/coupling/victims.txt: $(BUILD)/hash/coupling
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) flow/coupling.tcl > $(BUILD)/logs/coupling.log 2>&1 || { tail -20 $(BUILD)/logs/coupling.log; exit 1; }
	python3 scripts/crosstalk_noise.py --parasitics $(BUILD)/coupling --layout "$(LAYOUT)" \
	  --database $(BUILD)/route/berneray.odb --refine 0 --threads 4 --build $(BUILD)/coupling/work \
	  --out $(BUILD)/coupling/noise --victims $@.new >> $(BUILD)/logs/coupling.log 2>&1 || \
	  { tail -20 $(BUILD)/logs/coupling.log; exit 1; }
	mv $@.new $@
	@tail -1 $(BUILD)/logs/coupling.log

# The ECO stage repairs the routed database in place of a new route; the final DEF is its output.
$(eval $(call layout_stage,eco,flow/eco.tcl,$(BUILD)/eco/berneray.odb,\
  $(BUILD)/route/berneray.odb $(BUILD)/coupling/victims.txt flow/eco.tcl $(LATE_INPUTS)))

layout: eco

# every stage writes its DEF beside its database
$(BUILD)/%/berneray.def: $(BUILD)/%/berneray.odb ;

# GDS: the routed DEF with the cells', pads' and SRAMs' layouts, seal ring, own fill and the kit's fill
$(eval $(call hashed,gds,$(BUILD)/eco/berneray.def flow/gds.py flow/fill.py))
gds: $(BUILD)/gds/berneray.gds
$(BUILD)/gds/berneray.gds: $(BUILD)/hash/gds
	@mkdir -p $(@D) $(BUILD)/logs
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/eco/berneray.def $@ > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# layout picture for the README
picture: doc/layout.png
doc/layout.png: $(BUILD)/eco/berneray.def flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# Hand-off views of the routed chip. The abstract, netlists and parasitics come from one session;
# each corner's timing model from a session of its own, which reads that corner's parasitics.
VIEWS ?= build/views
# the layout that the views are written from: release 1.2's ECO stage, or Revision C's (VIEW_STAGE=revc)
VIEW_STAGE ?= eco
VIEW_GDS ?= $(BUILD)/gds/berneray.gds
export VIEW_STAGE
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODE_SDC_func := constraints/functional.sdc constraints/func.sdc
MODE_SDC_mbist := constraints/functional.sdc constraints/mbist.sdc
MODE_SDC_shift := constraints/shift.sdc
ifeq ($(VIEW_STAGE),revc)
MODE_SDC_func += constraints/revision_c.sdc
MODE_SDC_mbist += constraints/revision_c.sdc
endif
VIEW_LAYOUT := $(VIEWS)/berneray.lef $(VIEWS)/berneray.v $(VIEWS)/berneray_full.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/berneray_$(corner).spef)
# timing models, func and shift at each corner
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/berneray_$(corner).lib $(VIEWS)/berneray_shift_$(corner).lib)
VIEW_FILES := $(VIEWS)/berneray.gds $(VIEW_LAYOUT) $(VIEW_MODELS) \
  $(foreach mode,$(MODES),$(VIEWS)/berneray_$(mode).sdc)
export VIEWS

views: $(VIEW_FILES)

$(eval $(call hashed,views_gds_$(VIEW_STAGE),$(VIEW_GDS)))
$(VIEWS)/berneray.gds: $(BUILD)/hash/views_gds_$(VIEW_STAGE)
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@

$(eval $(call hashed,views_layout_$(VIEW_STAGE),$(BUILD)/$(VIEW_STAGE)/berneray.odb flow/views.tcl $(FLOW_COMMON)))
$(VIEW_LAYOUT) &: $(BUILD)/hash/views_layout_$(VIEW_STAGE)
	@mkdir -p $(VIEWS)/logs
	$(LAYOUT) flow/views.tcl > $(VIEWS)/logs/views.log 2>&1 || { tail -20 $(VIEWS)/logs/views.log; exit 1; }
	@grep "^views:" $(VIEWS)/logs/views.log

# $(call view_model,MODE,CORNER,MODEL FILE)
define view_model
$(eval $(call hashed,views_model_$(1)_$(2)_$(VIEW_STAGE),$(BUILD)/$(VIEW_STAGE)/berneray.odb $(VIEWS)/berneray_$(2).spef \
  flow/timing_model.tcl $(FLOW_COMMON) $(MODE_SDC_$(1))))
$(3): $(BUILD)/hash/views_model_$(1)_$(2)_$(VIEW_STAGE)
	@mkdir -p $(VIEWS)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(LAYOUT) flow/timing_model.tcl > $(VIEWS)/logs/model_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(VIEWS)/logs/model_$(1)_$(2).log; exit 1; }
	@grep "^views:" $(VIEWS)/logs/model_$(1)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,func,$(corner),$(VIEWS)/berneray_$(corner).lib)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,shift,$(corner),$(VIEWS)/berneray_shift_$(corner).lib)))

define view_sdc
$(eval $(call hashed,views_sdc_$(1)_$(VIEW_STAGE),$(MODE_SDC_$(1))))
$(VIEWS)/berneray_$(1).sdc: $(BUILD)/hash/views_sdc_$(1)_$(VIEW_STAGE)
	@mkdir -p $(VIEWS)
	cat $(MODE_SDC_$(1)) > $(VIEWS)/berneray_$(1).sdc
endef
$(foreach mode,$(MODES),$(eval $(call view_sdc,$(mode))))

# Sign-off of the low-power layout: its build with views, sign-off's whole run of its configuration
# beside the project's own checks that need the layout alone, then the checks that read sign-off's
# results. Every part runs even after another fails, so that all results are seen, and any failure
# fails the target. An open verdict, with every miss on the pending list, exits 0.
.PHONY: signoff signoff-1.3
signoff:
	$(MAKE) lp-build
	status=0; mkdir -p build/signoff; \
	  { signoff run signoff/berneray_lp.toml > build/signoff/berneray_lp.log 2>&1; echo $$? > build/signoff/berneray_lp.status; } & \
	  $(MAKE) -k lp-layout-checks || status=1; wait; cat build/signoff/berneray_lp.log; \
	  [ "$$(cat build/signoff/berneray_lp.status)" = 0 ] || status=1; \
	  $(MAKE) -k lp-signoff-checks || status=1; exit $$status

# Release 1.3's two whole configurations, release 1.2 and Revision C, each with its own checks. They run at
# the commit tagged release-2.0, whose RTL is release 1.2's.
signoff-1.3: layout gds views revc-synth revc revc-gds revc-views
	status=0; signoff run signoff/berneray.toml || status=1; $(MAKE) -k own-checks own-tests || status=1; \
	  signoff run signoff/berneray_c.toml || status=1; $(MAKE) -k revc-checks || status=1; exit $$status

# placed timing, one report for each mode
TIMING_REPORTS := $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).txt)
timing: $(TIMING_REPORTS)
	@cat $(TIMING_REPORTS)
$(eval $(call hashed,timing,$(BUILD)/place/berneray.odb flow/timing.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(BUILD)/place/timing_%.txt: $(BUILD)/hash/timing
	@mkdir -p $(BUILD)/logs
	FLOW_MODE=$* $(LAYOUT) flow/timing.tcl > $(BUILD)/logs/timing_$*.log 2>&1 || { tail -20 $(BUILD)/logs/timing_$*.log; exit 1; }

# Worst register-to-register setup paths on clk at the slow corner, one report a mode, on the final
# layout with the slow parasitics of the last whole sign-off run
.PHONY: register-paths
REGISTER_PATHS := $(foreach mode,$(MODES),build/regpaths/$(mode).rpt)
register-paths: $(REGISTER_PATHS)
build/regpaths/%.rpt: $(BUILD)/eco/berneray.odb build/signoff/berneray/parasitics/slow_1p08V_125C.spef flow/register_paths.tcl
	@mkdir -p $(@D)
	PATHS_MODE=$* PATHS_SPEF=build/signoff/berneray/parasitics/slow_1p08V_125C.spef PATHS_REPORT=$@ \
	  $(LAYOUT) flow/register_paths.tcl > build/regpaths/$*.log 2>&1 || { tail -20 build/regpaths/$*.log; exit 1; }
	@grep "^paths:" build/regpaths/$*.log

# floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/berneray.def \
	  --placed $(BUILD)/place/berneray.def --chains $(BUILD)/scan_chains.txt --core $(BUILD)/floorplan/core.txt --settings flow/settings.tcl

test-floorplan: place
	python3 tests/test_check_floorplan.py $(BUILD)

# equivalence of the placed netlist with the RTL; the checker wants real paths and its inputs one
# folder below its working folder
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
# synthesis's record for the checker: its stages, or with clock gates its hints, which hold the stages
EQUIVALENCE_HINTS ?= stages
equivalence: $(BUILD)/equivalence/report.json
$(eval $(call hashed,equivalence,$(BUILD)/place/berneray.odb $(BUILD)/synth/berneray.v $(RTL) $(SYNTH_EXTRA) flow/views/bondpad_70x70.lib tools/tools.mk))
$(BUILD)/equivalence/report.json: $(BUILD)/hash/equivalence
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	$(call equivalence_reference,$(BUILD)/equivalence/in/reference.v,$(SYNTH_RTL)) > $(BUILD)/equivalence/reference.log 2>&1
	cp $(BUILD)/place/berneray_equivalence.v $(BUILD)/equivalence/in/placed.v
	cp -r $(BUILD)/synth/$(EQUIVALENCE_HINTS) $(BUILD)/equivalence/in/stages
	$(call equivalence_job,$(BUILD)/equivalence)
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(BUILD)/equivalence/run.log

# sign-off's early checks on the placed layout
early: place
	signoff run signoff/berneray.toml --early $(BUILD)/place/berneray.def

# Revision C, the metal-only ECO of release 1.3, and its masks against release 1.2's
include flow/revision_c.mk
include flow/masks.mk
include flow/releases.mk

clean:
	rm -rf $(BUILD)

FORCE:
