# Clock gates of the low-power layout (release 2.0), sourced by tools/synth.tcl after the constraints.
#
# Mode: the register enables alone, with no power weight and no activity file, so the gates follow from
# the RTL and the constraints and the same sources give the same gates. Cell: the kit's latch-based gate
# with a test enable, which the layout joins to scan_en. Bits: at least 4 registers share an enable; at
# most 8 sit behind one gate, the kit's fanout limit, so that a gate drives its registers with no tree
# of its own. The first gated synthesis, with no upper limit, also put at most 8 behind each gate.
#
# Not gated (the specification's exceptions to the gating): the SPI clock's shift logic, the clock and
# reset unit (the clk/2 divider, its clear synchronizer, the reset synchronizers and the chip-select
# synchronizer), the register file's request synchronizers, the clk_io registers at the pads (the EFM
# and wobble pin registers, the host outputs and irq), and the MBIST unit, whose registers are already
# behind its own gate. The cell wrappers under rtl/cells instance their cells, which have no enable.

unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except {
    u_core.u_spi_regs.u_spi_slave.*
    u_core.u_clock_reset.*
    u_core.u_spi_regs.u_write_sync.*
    u_core.u_spi_regs.u_read_sync.*
    u_core.u_frontend_*.pin_*
    u_core.u_wobble_*.wobble_pin
    u_core.u_output_mux.host_*
    u_core.u_spi_regs.irq
    u_core.u_mbist.*
}
