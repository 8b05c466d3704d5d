# The project's own sign-off checks: what the signoff command does not measure. Each target runs one
# check on the final layout; OWN_STAGE=place (or another stage folder) points them at an earlier one.

# The final layout is the ECO stage's database, the netlist that the hand-off views write from it, and
# the GDS.
OWN := build/ownchecks
OWN_STAGE ?= eco
OWN_NETLIST ?= $(if $(filter eco,$(OWN_STAGE)),build/views/berneray.v,build/flow/$(OWN_STAGE)/berneray.v)
OWN_DATABASE ?= build/flow/$(OWN_STAGE)/berneray.odb
OWN_GDS ?= build/flow/gds/berneray.gds
OWN_FLOORPLAN ?= build/flow/floorplan/berneray.odb
OWN_CHAINS ?= build/flow/scan_chains.txt
OWN_SIGNOFF ?= build/signoff/berneray
# Sign-off's current files, made at the workload's power of the same run. Until a full run has made
# them, OWN_CURRENT_SOURCE="--analyze ACTIVITY --peak-mw MW" makes own files from the timer's power.
OWN_CURRENT_SOURCE ?= --currents $(OWN_SIGNOFF)/ir --report $(OWN_SIGNOFF)/report.json
OWN_SIMULATION = $(SIMULATOR) $(SIMULATION_OPTIONS)
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the design description whose RTL the four-state run simulates, and constraints that a revision's
# func and mbist modes add
OWN_DESIGN ?= design.json
OWN_EXTRA_SDC ?=
export CROSSTALK_EXTRA_SDC = $(OWN_EXTRA_SDC)

.PHONY: own-checks own-scan own-mbist own-fourstate own-current own-tm2 own-clocks own-tests

own-checks: own-scan own-mbist own-fourstate own-current own-tm2 own-clocks own-layers own-antenna own-spares \
  own-crosstalk-noise \
  own-crosstalk-delay equivalence-crc equivalence-crc-fault

own-scan:
	python3 scripts/signoff_scan.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --simulator "$(OWN_SIMULATION)" --out $(OWN)/scan

own-mbist:
	python3 scripts/signoff_mbist.py --netlist $(OWN_NETLIST) --simulator "$(OWN_SIMULATION)" --out $(OWN)/mbist

own-fourstate:
	python3 scripts/signoff_fourstate.py --design $(OWN_DESIGN) --simulator "$(OWN_SIMULATION)" --out $(OWN)/fourstate

own-current:
	python3 scripts/signoff_current_density.py --layout "$(LAYOUT)" --database $(OWN_DATABASE) \
	  $(OWN_CURRENT_SOURCE) --out $(OWN)/current

own-tm2:
	$(OWN_PYTHON) scripts/signoff_tm2_spacing.py --gds $(OWN_GDS)

own-clocks:
	python3 scripts/signoff_clocks.py --layout "$(LAYOUT)" --routed $(OWN_DATABASE) --floorplan $(OWN_FLOORPLAN) \
	  --out $(OWN)/clocks

# each check fails on its planted faults; the clock and crosstalk delay tests need a routed layout, the others
# run from placement on
.PHONY: own-tests-early own-tests-late
own-tests: own-tests-early own-tests-late
own-tests-late:
	python3 tests/own/test_signoff_clocks.py --layout "$(LAYOUT)" --routed $(OWN_DATABASE) \
	  --floorplan $(OWN_FLOORPLAN) --out $(OWN)/tests/clocks
	python3 tests/own/test_crosstalk_delay.py --layout "$(LAYOUT)" --database $(OWN_DATABASE) \
	  --parasitics $(OWN_SIGNOFF)/parasitics --report $(OWN_SIGNOFF)/report.json --out $(OWN)/tests/crosstalk_delay

# The flow's spare check holds every spare unused, tied, fixed and dont_touch, as release 1.2 leaves
# them. Revision C uses 76 of them by design and its database comes from a DEF, which carries no
# dont_touch, so the check's planted test runs on release 1.2's layout only; sign-off's frozen check
# holds the revision's cells to release 1.2's.
SPARE_TEST_SKIPPED := spare check tests: not run on Revision C (its ECO uses 76 of the spares)
own-tests-early:
	python3 tests/own/test_signoff_scan.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --simulator "$(OWN_SIMULATION)" --out $(OWN)/tests/scan
	python3 tests/own/test_signoff_mbist.py --netlist $(OWN_NETLIST) --simulator "$(OWN_SIMULATION)" \
	  --out $(OWN)/tests/mbist
	python3 tests/own/test_signoff_fourstate.py --simulator "$(OWN_SIMULATION)" --out $(OWN)/tests/fourstate
	python3 tests/own/test_signoff_current_density.py --layout "$(LAYOUT)" --database $(OWN_DATABASE) \
	  --out $(OWN)/tests/current
	$(OWN_PYTHON) tests/own/test_signoff_tm2_spacing.py --out $(OWN)/tests/tm2
	python3 tests/own/test_check_signal_layers.py
	python3 tests/own/test_check_antenna.py
	python3 tests/own/test_check_spare_reach.py --def $(OWN_DEF)
	$(if $(filter revc,$(OWN_STAGE)),@echo "$(SPARE_TEST_SKIPPED)",\
	  python3 tests/own/test_check_spares.py --layout "$(LAYOUT)" --database $(OWN_DATABASE) --floorplan $(OWN_FLOORPLAN))
	python3 tests/own/test_crosstalk_noise.py --out $(OWN)/tests/crosstalk_noise
	python3 tests/own/test_noise_count_compare.py

# signal and clock wiring on Metal1 to Metal5 only, on the routed DEF
OWN_DEF ?= build/flow/$(OWN_STAGE)/berneray.def
.PHONY: own-layers
own-layers:
	python3 scripts/check_signal_layers.py --def $(OWN_DEF) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# every logic cell within reach of a spare group
.PHONY: own-spares
own-spares:
	python3 scripts/check_spare_reach.py --def $(OWN_DEF) --reach 150

# Antennas in the stricter reading of the kit's deck, made at run time from the kit's own copy. KLayout
# exits 0 when it cannot write the report, so the script reads its log as well.
OWN_ANTENNA ?= $(OWN)/antenna
OWN_ANTENNA_THREADS ?= 4
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: own-antenna
own-antenna:
	mkdir -p $(OWN_ANTENNA)
	rm -f $(OWN_ANTENNA)/antenna.lyrdb $(OWN_ANTENNA)/klayout.log
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(OWN_ANTENNA)/strict_antenna.drc
	klayout -b -r $(OWN_ANTENNA)/strict_antenna.drc -rd input=$(abspath $(OWN_GDS)) -rd topcell=berneray \
	  -rd report=$(abspath $(OWN_ANTENNA))/antenna.lyrdb -rd threads=$(OWN_ANTENNA_THREADS) > $(OWN_ANTENNA)/klayout.log 2>&1 \
	  || { tail -20 $(OWN_ANTENNA)/klayout.log; echo "antenna: FAIL, KLayout stopped"; exit 1; }
	python3 scripts/check_antenna.py --report $(OWN_ANTENNA)/antenna.lyrdb --top berneray \
	  --deck $(OWN_ANTENNA)/strict_antenna.drc --log $(OWN_ANTENNA)/klayout.log

# Setup and hold of every mode under the crosstalk bound, on sign-off's parasitics of the same layout
.PHONY: own-crosstalk-delay
own-crosstalk-delay:
	python3 scripts/crosstalk_delay.py --layout "$(LAYOUT)" --database $(OWN_DATABASE) \
	  --parasitics $(OWN_SIGNOFF)/parasitics --report $(OWN_SIGNOFF)/report.json --out $(OWN)/crosstalk_delay

# Crosstalk glitch bound on every net from sign-off's SPEF of each corner, with the timer's slews and
# thresholds from the kit's transistors; the worst nets over their threshold are run in ngspice.
OWN_NOISE_BUILD ?= $(OWN)/crosstalk_noise/work
OWN_NOISE_REFINE ?= 10
.PHONY: own-crosstalk-noise
own-crosstalk-noise:
	python3 scripts/crosstalk_noise.py --parasitics $(OWN_SIGNOFF)/parasitics --layout "$(LAYOUT)" \
	  --database $(OWN_DATABASE) --refine $(OWN_NOISE_REFINE) --threads 4 --build $(OWN_NOISE_BUILD) \
	  --out $(OWN)/crosstalk_noise
