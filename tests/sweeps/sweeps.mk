# Sweeps that measured a rate behind a decision, outside CI. wobble-step-sweep runs the chip bench's
# wobble steps (ATIP frames of 103 and 97 EFM frames at 17x) from 60 start phases, on this RTL and on
# the wobble unit of STEP_REFERENCE (a commit), and counts lock losses and clean passes on each.

STEP_SWEEP := build/sweeps/wobble_step
STEP_REFERENCE ?= release-2.0
STEP_OFFSETS := $(shell seq 0 59)
STEP_UNIT_FILES := atip_biphase atip_crc atip_crc_serial atip_framer atip_time_increment atip_position wobble_pll wobble_atip

.PHONY: wobble-step-sweep
wobble-step-sweep:
	rm -rf $(STEP_SWEEP) && mkdir -p $(STEP_SWEEP)/reference
	for file in $(STEP_UNIT_FILES); do git show $(STEP_REFERENCE):rtl/$$file.sv > $(STEP_SWEEP)/reference/$$file.sv; done
	# the reference has no efm_locked input, which the bench ties to 1
	sed -i 's/^  input  logic        frame_start,$$/&\n  input  logic        efm_locked,/' $(STEP_SWEEP)/reference/wobble_atip.sv
	grep -q efm_locked $(STEP_SWEEP)/reference/wobble_atip.sv
	for side in current reference; do \
	  folder=$$( [ $$side = current ] && echo rtl || echo $(STEP_SWEEP)/reference ); \
	  for offset in $(STEP_OFFSETS); do \
	    $(SIMULATOR) --timescale 1ns/1ps -G OFFSET=$$offset $(addprefix $$folder/,$(addsuffix .sv,$(STEP_UNIT_FILES))) \
	      tests/sweeps/wobble_step_tb.sv --top wobble_step_tb > $(STEP_SWEEP)/$$side.$$offset.log 2>&1; \
	    grep -q '^BENCH PASS' $(STEP_SWEEP)/$$side.$$offset.log || { echo "$$side offset $$offset did not run"; exit 1; }; \
	    grep '^STEP' $(STEP_SWEEP)/$$side.$$offset.log >> $(STEP_SWEEP)/$$side.txt; \
	  done; \
	  echo "$$side: $$(wc -l < $(STEP_SWEEP)/$$side.txt) start phases, lock lost in $$(awk '$$5 != -1' $(STEP_SWEEP)/$$side.txt | wc -l), no CRC error and no loss in $$(awk '$$5 == -1 && $$7 == 0' $(STEP_SWEEP)/$$side.txt | wc -l)"; \
	done
