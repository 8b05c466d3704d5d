# Clock-gate idle fractions of the low-power layout on the peak workload, and the core power that they
# predict from release 1.3's sign-off of the same workload (build/signoff/berneray: release 1.2's layout,
# whose cells and power Revision C's layout shares).

LP_ACTIVITY := build/lp_activity
LP_RELEASE_SIGNOFF := build/signoff/berneray

.PHONY: lp-gate-activity lp-power-estimate
lp-gate-activity: lp-synth
	python3 scripts/gate_activity.py --netlist build/lp/synth/berneray.v --design build/revc/design.json \
	  --simulator "$(SIMULATOR) $(SIMULATION_OPTIONS)" --out $(LP_ACTIVITY)

lp-power-estimate: lp-gate-activity
	python3 scripts/gate_power.py --counts $(LP_ACTIVITY)/counts.tsv --registers $(LP_ACTIVITY)/registers.tsv \
	  --instances $(LP_RELEASE_SIGNOFF)/power/instances.tsv --report $(LP_RELEASE_SIGNOFF)/report.json \
	  --activity $(LP_RELEASE_SIGNOFF)/activity/activity.tcl --layout-netlist $(LP_RELEASE_SIGNOFF)/layout/final.v \
	  --reference-netlist build/flow/synth/berneray.v --netlist build/lp/synth/berneray.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $(LP_ACTIVITY)/power
