# Berneray-CIRC chip: what release 1.2 and Revision C share (corners, macros, port pins, scan, power,
# crossings and the planted faults); each revision's configuration names its sources, layout and modes.

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# pad cells' timing views beside the core library at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# bond pads and the pad ring's other cells, which the routed layout holds
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["flow/views/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# The board's 10 pF on every output lies beyond the output pads' Liberty capacitance limit, though
# within their delay tables; these pins are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_host_data_*/pad", "u_pad_host_chan_*/pad", "u_pad_host_strobe/pad", "u_pad_host_frame/pad",
        "u_pad_host_status_*/pad", "u_pad_irq/pad", "u_pad_clk_io_out/pad", "u_pad_spi_miso/pad",
        "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF is beyond the pad's max_capacitance but inside its delay tables"

# scan is stitched after the floorplan; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement, which rewires the scan outputs"

[power]
workload = "test=workload"

# crossings into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_clock_reset.u_chip_select_sync.u_first_stage"]
reason = "the chip select is an outside pin, asynchronous to clk; the core sees it through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_spi_slave.read_toggle", "u_core.u_spi_regs.u_spi_slave.write_toggle"]
reason = "one-way toggle requests from the SPI clock, taken into clk by two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_spi_slave.write_address", "u_core.u_spi_regs.u_spi_slave.write_data"]
reason = "write holding registers, loaded before the write toggle flips and taken by clk only after its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_spi_slave.read_address"]
reason = "read address, held from before the read toggle flips until the next command, used by clk only after its synchroniser"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_divider_sync.u_first_stage"]
reason = "the divider is cleared synchronously through its own two-flop chain so clk_io_out never has a runt pulse"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n asserts every reset asynchronously and is released through the reset synchronizers in clk and clk_io; the SPI shift logic has no synchronizer because no SCLK edges come while it is released, and its release is spi_cs_n falling, timed as recovery"

# crossings into the SPI clock
[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.spi_armed"]
reason = "the armed flag changes only while spi_cs_n is high, which holds the SPI shift logic in reset, so its change never meets an SCLK edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.read_data"]
reason = "the read data is written by clk within a few cycles of the read request and then held; the SPI side loads it a whole dummy byte (400 ns at 20 MHz) later"

# Survivors of the mutant draw that the unit benches answer. Each patch plants the mutant in the RTL
# of a copy, and the unit bench named must fail on it with the words given.
[[fault]]
name = "spi_read_sync_early"
patch = "tests/faults/spi_read_sync_early.patch"
command = "make unit-spi_regs"
says = "register sample edge"

[[fault]]
name = "biphase_reset_integral"
patch = "tests/faults/biphase_reset_integral.patch"
command = "make unit-atip_biphase"
says = "first cell after a channel reset"

[[fault]]
name = "biphase_cell_integral"
patch = "tests/faults/biphase_cell_integral.patch"
command = "make unit-atip_biphase"
says = "cell_value 1, the rule gives 0"

[[fault]]
name = "sram_write_through"
patch = "tests/faults/sram_write_through.patch"
command = "make unit-sram_1024x16"
says = "with no read two cycles before"

[[fault]]
name = "deinterleave_whole_load"
patch = "tests/faults/deinterleave_whole_load.patch"
command = "make unit-circ_deinterleave"
says = "the frame masks give"

# Survivors of a second draw (seed 2) on Revision C's copy, in release 1.2's logic, answered the same way
[[fault]]
name = "atip_second_wrap"
patch = "tests/faults/atip_second_wrap.patch"
command = "make unit-wobble_atip"
says = "is not a BCD disc time"

[[fault]]
name = "atip_miss_count"
patch = "tests/faults/atip_miss_count.patch"
command = "make unit-wobble_atip"
says = "ATIP lock losses over the missing syncs"

[[fault]]
name = "wobble_level_hold"
patch = "tests/faults/wobble_level_hold.patch"
command = "make unit-wobble_atip"
says = "wobble that chatters at its crossings"

[[fault]]
name = "deinterleave_previous_whole_load"
patch = "tests/faults/deinterleave_previous_whole_load.patch"
command = "make unit-circ_deinterleave"
says = "the frame masks give"

[[fault]]
name = "atip_shadow_not_reset"
patch = "tests/faults/atip_shadow_not_reset.patch"
command = "make unit-spi_regs"
says = "after rst_n, copied before it"

# wobble unit: the near window and the loop's range flag
[[fault]]
name = "atip_near_upper"
patch = "tests/faults/atip_near_upper.patch"
command = "make unit-wobble_atip"
says = "realignments after the first valid tag"

[[fault]]
name = "pll_in_range_stuck"
patch = "tests/faults/pll_in_range_stuck.patch"
command = "make unit-wobble_atip_dropout"
says = "from the disc position"

[[fault]]
name = "spi_reset_test_mode"
patch = "tests/faults/spi_reset_test_mode.patch"
command = "make unit-clock_reset"
says = "test mode resets not rst_n"
