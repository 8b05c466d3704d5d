Channel 2's ATIP check register, proved on the routed netlist
=============================================================

``crc_good`` in each ATIP framer is loaded at the last cell of a locked frame. With ``custom`` at 0
it takes the fixed check, the parallel equations of the check bits against the received bits, and
with ``custom`` at 1 the compare of the bit-serial CRC register with the received bits XOR
``ATIP_CHECK_MASK``. Its next state reads 54 of the framer's own registers (``bits``,
``u_crc_serial.remainder``, ``frame_complete`` and itself), ``ATIP_CONTROL`` and ``ATIP_CHECK_MASK``
from the register file, and the channel's soft reset. In the routed netlist that cone holds 191
cells, 128 of them XOR and XNOR gates.

Release 1.1's record run proved 5,520 of the 5,521 registers' next states equal to the RTL in
sign-off's rtl check. The one left was ``u_core.u_wobble_2.u_framer.crc_good``, which rested on 64
random runs of 20,000 cycles. We now prove it with the equivalence checker on channel 2's framer, cut
out of the routed netlist.

Method
------

``tests/formal/cut_unit.py`` reads the flat netlist and keeps every register named
``u_core.u_wobble_2.u_framer.*`` with the logic cones of its pins, back to the first register, pad or
boundary cell. The clock and reset buffer trees inside those cones come along. Each net that enters
the cut becomes a port named after the RTL signal of the register that drives it. Scan data pins are
cut at the pin, because scan enable is held low. The reset enters at the core reset synchronizer's
test multiplexer, whose output is the RTL's ``rst_core_n``.

The reference is the RTL ``atip_framer`` in a wrapper that the script writes with the cut's ports.
The checker compares the two register by register: the 100 registers pair by name, and each
register's data, clock, reset and scan pins are compared as functions of the inputs and the register
outputs (500 register pins and 27 outputs, ``crc_good`` among them).

==================  ============================================================  ============
port                driven in the routed netlist by                                polarity
==================  ============================================================  ============
``clk``             clock pad ``u_pad_clk``, through the clock tree                 as is
``rst_n``           ``u_core.u_clock_reset.u_core_reset_sync.u_test_mux``           as is
``channel_reset``   ``u_core.u_clock_reset.channel_soft_reset[2]``                  complement
``cell_valid``      ``u_core.u_wobble_2.u_biphase.cell_valid``                      as is
``cell_value``      ``u_core.u_wobble_2.u_biphase.cell_value``                      as is
``custom``          ``u_core.u_spi_regs.atip_custom``                               as is
``generator``       ``u_core.u_spi_regs.atip_generator[13:0]``                      bits 0, 2, 4, 7, 10, 12 complement
``check_mask``      ``u_core.u_spi_regs.atip_check_mask[13:0]``                     all complement
``sync_pattern``    ``u_core.u_spi_regs.atip_sync[7:0]``                            bits 3, 5, 6, 7 complement
``scan_en``         scan enable pad ``u_pad_scan_en``, held at 0                    as is
==================  ============================================================  ============

Registers that reset to 1 are built from flops with a clear, so they hold the complement of their RTL
value. The script finds them from the reset value in their synthesis name against the flop's own
clear, and feeds their port through an inverter in the cut. A wrong polarity or pairing can only show
as a difference, never hide one.

Results
-------

The netlist is the hand-off netlist of the routed layout (``build/views/berneray.v``). The rows of
the release 1.1 layout were run on that layout's netlist, and the others on the layout of the
crosstalk ECO (``runs/crosstalk_1.rst``).

=============================================  ==================================================
run                                            result
=============================================  ==================================================
``make equivalence-crc``, release 1.1 layout   equal, 100 of 100 registers paired, 0.2 s
``make equivalence-crc``, crosstalk ECO        equal, 100 of 100 registers paired, under 1 s
``make equivalence-crc``, placed netlist       equal (the run that CI makes)
``make equivalence-crc-fault``                 difference at ``crc_good`` (exit 1), 3 s
``make equivalence-crc`` on a netlist copy     difference, and the target fails
with the planted gate
a fixed-check gate changed by hand in the cut  difference at ``crc_good``
=============================================  ==================================================

The job's budget is 600 s of wall time on 6 threads, and the whole target takes about a second, most
of it cutting the netlist. The planted fault turns XNOR2 ``_60794_`` into an XOR2, the first XNOR2
that only ``crc_good``'s cone reads, which compares ``bits[1]`` with ``check_mask[1]`` in the
programmable compare. The second fault turned ``_60843_`` (``bits[31]`` with ``bits[36]``, in the
fixed check's equations) into an XOR2. Cell names are those of the release 1.1 netlist, and the fault
target picks its gate by the same rule in whatever netlist it gets.

Attempts
--------

The first attempt, the framer cut out with its registers paired, settled the question, so no third
was made. A second job, the whole routed netlist against the whole RTL with registers paired and no
stage hints, was set up only to see whether it was a shorter route. It gave no answer in 8 s, with
10,380 register bits unpaired, and we did not look further into it, so it says nothing either way
about the netlist.

What the proof assumes
----------------------

- Scan enable is held at 0. The scan data path into the framer's flops is cut at the pin and is left
  to the scan shift simulation.
- The registers that drive the cut's inputs are free. Their own next states are among the 5,520
  that sign-off's rtl check proved, and in the RTL each input is that register's output with no
  logic between.
- The framer's ``locked`` output has no net of its own in the netlist, so the wrapper leaves it out.
  The registers behind it are compared.
- There is one clock, so the checker's check of clock and reset control stays on.
- Only channel 2 was cut. The other three channels' ``crc_good`` were proved by sign-off's rtl check.
  We did not look into why that check left this register open.

The checker's verdict lines are in the tools notes (Equivalence).
