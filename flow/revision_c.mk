# Revision C: the per-cause interrupt enable as a metal-only ECO on release 1.2's routed database.
# Release 1.2's RTL, bench, model and scripts stay as they are; the patches in eco/ are applied to a
# copy of them under build/revc/src, and sign-off's configuration of the revision reads that copy
# through build/revc/design.json.

REVC := build/revc
REVC_PATCHES := $(sort $(wildcard eco/*.patch))
REVC_SOURCES := $(RTL) $(sort $(wildcard tb/*)) $(sort $(wildcard model/berneray_model/*.py)) design.json \
  $(sort $(wildcard tests/unit/*.sv tests/unit/*.mk))

.PHONY: revc-src
revc-src: $(REVC)/design.json
$(eval $(call hashed,revc_src,$(REVC_SOURCES) $(REVC_PATCHES) scripts/eco_design.py))
$(REVC)/design.json: $(BUILD)/hash/revc_src
	rm -rf $(REVC)/src && mkdir -p $(REVC)/src/tests
	cp -r rtl tb model design.json $(REVC)/src/
	cp -r tests/unit $(REVC)/src/tests/
	for patch in $(REVC_PATCHES); do patch -d $(REVC)/src -p1 --no-backup-if-mismatch -s < $$patch; done
	python3 scripts/eco_design.py --copy $(REVC)/src --out $@

# The patched copy synthesized as release 1.2 is: the equivalence reference of the revision's layout
REVC_RTL = $(addprefix $(REVC)/src/,$(RTL))
.PHONY: revc-synth
revc-synth: $(BUILD)/revc_synth/berneray.v
$(eval $(call hashed,revc_synth,$(RTL) eco/rtl.patch $(FUNCTIONAL_SDC) flow/views/bondpad_70x70.lib \
  tools/synth.tcl tools/tools.mk))
$(BUILD)/revc_synth/berneray.v: $(BUILD)/hash/revc_synth | $(REVC)/design.json
	@mkdir -p $(@D)
	$(SYNTHESIS) $(@D) "$(FUNCTIONAL_SDC)" "$(REVC_RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# The ECO stage on release 1.2's routed database: the gates of flow/revision_c_logic.txt mapped onto
# spare cells, the changed nets routed with every other net's wiring held, and the result spliced back.
REVC_BUILD := $(BUILD)/revc
REVC_START := $(BUILD)/eco/berneray.def
.PHONY: revc-map revc
revc-map: $(REVC_BUILD)/map/mapping.json
$(eval $(call hashed,revc_map,$(REVC_START) flow/revision_c_logic.txt scripts/eco_map.py constraints/revision_c.sdc))
$(REVC_BUILD)/map/mapping.json: $(BUILD)/hash/revc_map
	@mkdir -p $(@D)
	python3 scripts/eco_map.py --def $(REVC_START) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --logic flow/revision_c_logic.txt --reach 600 --constraints constraints/revision_c.sdc --out $(@D) \
	  > $(@D)/map.log || { cat $(@D)/map.log; exit 1; }
	@cat $(@D)/map.log

revc: $(REVC_BUILD)/berneray.odb
$(REVC_BUILD)/berneray.def: $(REVC_BUILD)/berneray.odb ;
$(eval $(call hashed,revc,$(REVC_START) $(REVC_BUILD)/map/mapping.json scripts/eco_def.py scripts/eco_route.py \
  flow/revision_c_route.tcl flow/revision_c_spacing.txt flow/revision_c_reroute.txt flow/revision_c_finish.tcl \
  $(FLOW_COMMON)))
$(REVC_BUILD)/berneray.odb: $(BUILD)/hash/revc
	@mkdir -p $(@D)
	python3 scripts/eco_route.py --start $(REVC_START) --mapping $(REVC_BUILD)/map/mapping.json \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --layout "$(LAYOUT)" --route-script flow/revision_c_route.tcl \
	  --reroute flow/revision_c_reroute.txt --build $(@D)
	$(LAYOUT) flow/revision_c_finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@grep -i "antenna" $(@D)/finish.log | tail -3

# The mapping record, generated from the stage's files and sign-off's slow parasitics of the revision
.PHONY: revc-report
revc-report: revc revc-coupling
	python3 scripts/eco_report.py --mapping $(REVC_BUILD)/map/mapping.json --start $(REVC_START) \
	  --final $(REVC_BUILD)/berneray.def --changed $(REVC_BUILD)/changed_nets.txt \
	  --logic-changed $(REVC_BUILD)/changed_by_logic.txt --reroute flow/revision_c_reroute.txt \
	  --spef build/signoff/berneray_c/parasitics/slow_1p08V_125C.spef --out runs/revision_c_mapping.rst

# Hand-off views of the revision, written from its database
.PHONY: revc-views
revc-views: revc revc-gds
	$(MAKE) views VIEW_STAGE=revc VIEWS=build/views_c VIEW_GDS=$(BUILD)/revc_gds/berneray.gds

# The coupling stage's noise bound on the revision's database, with the router's extraction, as a check:
# the flow's noise round adds cells and can't run in a metal-only stage
.PHONY: revc-coupling eco-coupling
revc-coupling: revc $(BUILD)/eco_def/coupling/victims.txt
	@mkdir -p $(REVC_BUILD)/coupling
	COUPLING_STAGE=revc $(LAYOUT) flow/coupling.tcl > $(REVC_BUILD)/coupling/coupling.log 2>&1 || \
	  { tail -20 $(REVC_BUILD)/coupling/coupling.log; exit 1; }
	python3 scripts/crosstalk_noise.py --parasitics $(REVC_BUILD)/coupling --layout "$(LAYOUT)" \
	  --database $(REVC_BUILD)/berneray.odb --refine 0 --threads 4 --build $(REVC_BUILD)/coupling/work \
	  --out $(REVC_BUILD)/coupling/noise --victims $(REVC_BUILD)/coupling/victims.txt \
	  >> $(REVC_BUILD)/coupling/coupling.log 2>&1 || { tail -20 $(REVC_BUILD)/coupling/coupling.log; exit 1; }
	@tail -1 $(REVC_BUILD)/coupling/coupling.log
	python3 scripts/eco_noise_compare.py --release $(BUILD)/eco_def/coupling/victims.txt \
	  --revision $(REVC_BUILD)/coupling/victims.txt --changed $(REVC_BUILD)/changed_nets.txt

# The same bound on release 1.2's final layout, which the revision's is held against. The router's
# extraction puts more of a net's capacitance into coupling than sign-off's, so the final layouts of
# both releases keep nets over it that sign-off's parasitics clear. Release 1.2's database is read back
# from its DEF, as the revision's is from its spliced DEF (flow/revision_c_baseline.tcl): read from the
# flow's own database, the same wires give other RC nodes, and 11 nets near the bound moved across it.
eco-coupling: $(BUILD)/eco_def/coupling/victims.txt
$(eval $(call hashed,eco_def,$(BUILD)/eco/berneray.def flow/revision_c_baseline.tcl $(FLOW_COMMON)))
$(BUILD)/eco_def/berneray.odb: $(BUILD)/hash/eco_def
	@mkdir -p $(@D)
	$(LAYOUT) flow/revision_c_baseline.tcl > $(@D)/read.log 2>&1 || { tail -20 $(@D)/read.log; exit 1; }
$(BUILD)/eco_def/coupling/victims.txt: $(BUILD)/eco_def/berneray.odb flow/coupling.tcl $(NOISE_SCRIPTS)
	@mkdir -p $(@D)
	COUPLING_STAGE=eco_def $(LAYOUT) flow/coupling.tcl > $(@D)/coupling.log 2>&1 || { tail -20 $(@D)/coupling.log; exit 1; }
	python3 scripts/crosstalk_noise.py --parasitics $(@D) --layout "$(LAYOUT)" --database $(BUILD)/eco_def/berneray.odb \
	  --refine 0 --threads 4 --build $(@D)/work --out $(@D)/noise --victims $@.new >> $(@D)/coupling.log 2>&1 || \
	  { tail -20 $(@D)/coupling.log; exit 1; }
	mv $@.new $@

# The project's own checks on the revision's layout
REVC_OWN := OWN_STAGE=revc OWN=build/ownchecks_c OWN_NETLIST=build/views_c/berneray.v \
  OWN_GDS=$(BUILD)/revc_gds/berneray.gds OWN_SIGNOFF=build/signoff/berneray_c OWN_DESIGN=$(REVC)/design.json \
  OWN_EXTRA_SDC=constraints/revision_c.sdc CRC_NETLIST=build/views_c/berneray.v CRC_BUILD=build/equivalence_crc_c
.PHONY: revc-own-checks
revc-own-checks:
	$(MAKE) -k own-checks own-tests $(REVC_OWN)

# the two SRAM BIST address hold ends of deinterleaver 1 under the crosstalk bound, each coupling neighbour
# at the switch factor that its own slew and window allow, on sign-off's parasitics of the revision
REVC_REFINE_ENDS := u_core.u_deinterleave_1.u_sram_a.u_macro/A_BIST_ADDR[0] u_core.u_deinterleave_1.u_sram_b.u_macro/A_BIST_ADDR[0]
.PHONY: revc-crosstalk-refine
revc-crosstalk-refine:
	python3 scripts/crosstalk_refine.py --layout "$(LAYOUT)" --database $(REVC_BUILD)/berneray.odb \
	  --parasitics build/signoff/berneray_c/parasitics --endpoints $(REVC_REFINE_ENDS) --out build/ownchecks_c/crosstalk_refine
	python3 tests/own/test_crosstalk_refine.py --layout "$(LAYOUT)" --database $(REVC_BUILD)/berneray.odb \
	  --parasitics build/signoff/berneray_c/parasitics --endpoints $(REVC_REFINE_ENDS) \
	  --out build/ownchecks_c/tests/crosstalk_refine

# Revision C's checks beyond sign-off: every own check on its layout, the coupling stage's noise bound,
# the crosstalk refinement of the two BIST address ends and the mask comparison with release 1.2
.PHONY: revc-checks
revc-checks: revc-own-checks revc-coupling revc-crosstalk-refine revc-paths own-masks own-masks-test
	python3 tests/own/test_eco_noise_compare.py

# CI: the patched model's tests and bench, with the lock and design, on the revision's configuration
.PHONY: revc-function
revc-function: revc-src
	python3 -m pytest -q $(REVC)/src/tests/test_model_irq_cause.py
	signoff run signoff/berneray_c.toml --only lock,design,bench --out build/signoff/revc_function

# Setup and hold at the ends of the new logic, every mode and corner, on sign-off's parasitics
REVC_FLOPS = $(shell grep -o 'spare_[0-9]*_sdfrbpq_[0-9]*' constraints/revision_c.sdc)
.PHONY: revc-paths
revc-paths:
	@mkdir -p build/ownchecks_c/paths
	rm -f build/ownchecks_c/paths/new_paths.txt
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_FLOPS="$(REVC_FLOPS)" \
	    PATHS_PARASITICS=build/signoff/berneray_c/parasitics PATHS_REPORT=build/ownchecks_c/paths/$$mode.$$corner.txt \
	    $(LAYOUT) flow/revision_c_paths.tcl > build/ownchecks_c/paths/$$mode.$$corner.log 2>&1 || \
	    { tail -20 build/ownchecks_c/paths/$$mode.$$corner.log; exit 1; }; \
	  cat build/ownchecks_c/paths/$$mode.$$corner.txt >> build/ownchecks_c/paths/new_paths.txt; done; done
	@sort -k5 -g build/ownchecks_c/paths/new_paths.txt > build/ownchecks_c/paths/by_slack.txt
	@awk '$$3 == "max" && count++ < 3' build/ownchecks_c/paths/by_slack.txt
	@awk '$$3 == "min" && count++ < 3' build/ownchecks_c/paths/by_slack.txt

# Picture of the revision's rerouted nets and the spare groups that hold its cells
.PHONY: picture-revc
picture-revc: doc/layout_revision_c.png
doc/layout_revision_c.png: $(REVC_BUILD)/berneray.def $(REVC_BUILD)/map/mapping.json flow/picture_revision_c.tcl
	$(PICTURE) flow/picture_revision_c.tcl > $(REVC_BUILD)/picture.log 2>&1 || { tail -20 $(REVC_BUILD)/picture.log; exit 1; }
	@tail -1 $(REVC_BUILD)/picture.log
