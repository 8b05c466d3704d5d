Berneray-CIRC integration notes
===============================

Berneray-CIRC is delivered as one flat IHP SG13G2 die with its own ring of
66 pads, seal ring and fill. It needs a 100 MHz clock, a reset and four
analog front ends, and it forwards the 50 MHz clock on which the front ends
and the tester's host exchange data with it. These notes cover what the
board and the test floor must provide. Ports, pad order, bus and register
details are in the Berneray-CIRC interface.

Release 1.2 is Revision B of the chip, as release 1.1 was. Revision B adds
a programmable ATIP check and spare cells for a later fix in metal, in
release 1.0's outline and pad ring, and software can tell it from release
1.0 by ``REVISION`` (0x0D), which reads 0x02 on Revision B and 0 on release
1.0. Release 1.2 keeps the Revision B RTL and adds the crosstalk repairs of
the ECO (Crosstalk below). The figures of the layout below come from the
release 1.2 release run (``runs/release_1_2.rst``), ``make signoff`` from a
clean checkout of the release commit 8069da3. Where a figure is that of
release 1.1's layout (``runs/release_1_1.rst``), the text says so.

Release 2.0 is Revision C laid out anew with clock gates, in the same die,
pad ring and pad order. Everything here holds for it too, apart from what
the section Release 2.0 below says.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Nominal
     - Range in the PDK's corners
     - Pads
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 to 1.32 V
     - 6 + 6, three of each on north and south
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 to 3.6 V
     - 3 + 3, one pair on west and two pairs on east

The core ring and grid are fed only from the twelve core supply pads, so
every VDD and VSS pad must be bonded. The west IO pair serves the sixteen
front-end inputs, and the two east pairs serve the fourteen host outputs,
which switch 10 pF each. There is a single core supply domain and no power
switching. ``rst_n`` must be held low until both supplies are stable and
``clk`` is running.

Supplies at 1.25 times peak power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification sets the core supply limits at 1.25 times the power of the
peak workload. That workload is the testbench's workload run, in which all
four channels read at 16x from a test disc whose burst defect gives every C2
word four erasures. Sign-off simulates that run on the routed netlist and
takes its power with extracted parasitics, in func mode at the typical
corner (1.2 V, 25 C). In the Revision B record run (``runs/signoff_6.rst``)
this gave 45.90 mW, averaged over the whole 1.70 ms run, against 44.92 mW
for release 1.0 (``runs/release_1.rst``). Of that, 11.44 mW is the pad
cells' own power, which sign-off leaves out of the grid analysis, so the
core grid carries 34.45 mW. Sign-off splits the total into 8.70 mW in the
clock network, 22.15 mW in the registers, 1.10 mW in the other logic,
2.51 mW in the SRAMs and the pads' 11.44 mW. The activity comes from a
simulation without cell delays, so glitch power is not included.

We never run the grid at 1.25 times the power. Sign-off's static IR analysis
runs at the workload's power itself, and because static drop is linear in
current, the specification's 2% at 1.25 times becomes sign-off's limit of
1.6% at 1.0 times. The figures here are sign-off's own, multiplied by 1.25.
The project's current-density check (``make own-current``) does the same for
every segment of sign-off's per-net current files, so at 1.25 times the peak
each core net carries 1.25 x 34.45 mW / 1.2 V = 35.89 mA. The check also
adds up the twelve pad currents and fails if either net is more than 2% away
from this figure. It prints every figure below and also writes them to
``summary.json`` in its output folder.

Static drop
^^^^^^^^^^^

Sign-off reports the worst node of each net separately. The drop is given as
a share of the 1.2 V supply, and the limit is 2% (24 mV) per rail.

.. list-table::
   :header-rows: 1

   * - Net
     - At the workload's power
     - At 1.25 times
     - Share of the 2% limit
     - Worst node
   * - VDD
     - 2.37 mV (0.198%)
     - 2.96 mV (0.247%)
     - 12.3%
     - ``clkbuf_2_0__f__00225_`` at (898.2, 993.9) um
   * - VSS
     - 2.83 mV (0.236%)
     - 3.54 mV (0.295%)
     - 14.8%
     - ``clkbuf_2_0__f__00225_`` at (898.3, 990.7) um

Both figures come from the Revision B record run (``runs/signoff_6.rst``)
(sign-off's ir check, items ``drop/VDD`` and ``drop/VSS``). The worst node
of both nets lies at the same clock buffer, on its VDD and its VSS pin.
Release 1.0 had 0.196% and 0.232% (``runs/release_1.rst``).

Pad currents
^^^^^^^^^^^^

Each pad's current is taken where its bond pad meets the pad cell. The pad
ring's own supply buses run through every pad cell and cross both of its
side edges, so the pad cell's outline would count that current twice. The
currents are at 1.25 times the peak, from the Revision B record run
(``runs/signoff_6.rst``).

.. list-table::
   :header-rows: 1

   * - Pad
     - Net
     - Edge
     - Current
   * - ``u_pad_vdd_n0``
     - VDD
     - north
     - 5.63 mA
   * - ``u_pad_vdd_n1``
     - VDD
     - north
     - 6.89 mA
   * - ``u_pad_vdd_n2``
     - VDD
     - north
     - 5.59 mA
   * - ``u_pad_vdd_s0``
     - VDD
     - south
     - 5.18 mA
   * - ``u_pad_vdd_s1``
     - VDD
     - south
     - 6.81 mA
   * - ``u_pad_vdd_s2``
     - VDD
     - south
     - 5.78 mA
   * - ``u_pad_vss_n0``
     - VSS
     - north
     - 5.84 mA
   * - ``u_pad_vss_n1``
     - VSS
     - north
     - 7.92 mA
   * - ``u_pad_vss_n2``
     - VSS
     - north
     - 4.54 mA
   * - ``u_pad_vss_s0``
     - VSS
     - south
     - 6.08 mA
   * - ``u_pad_vss_s1``
     - VSS
     - south
     - 6.55 mA
   * - ``u_pad_vss_s2``
     - VSS
     - south
     - 4.96 mA

The VDD pads carry 35.89 mA together and the VSS pads 35.89 mA, which matches
the grid's power. Note that these currents leave out the pad cells' own draw
from the core supply, since sign-off leaves the pads out of its grid. The pad
cells' internal power in the same run is 3.58 mW in all, split between their
core and I/O supplies in a ratio that sign-off does not report. Even if all of
it were drawn from the core supply, the total would rise by at most
1.25 x 3.58 mW / 1.2 V = 3.73 mA per net. The 7.85 mW that the output pads
switch into the board loads is drawn from IOVDD.

Current density
^^^^^^^^^^^^^^^

The check judges every segment of the two current files against the
technology LEF's ``DCCURRENTDENSITY``. It sorts each one into one of three
kinds:

* wires: Metal1 rails, the TopMetal1 and TopMetal2 straps and rings, the
  Metal5 straps over the SRAMs, and the via landings on Metal2 to Metal4
* vias, by cut layer
* pad connections: the 20 um strap from each core supply pad to the ring
  (TopMetal2 for VDD, TopMetal1 for VSS) and the TopVia2 arrays on those straps

The table gives the worst segment of each layer and kind at 1.25 times the
peak, from the Revision B record run (``runs/signoff_6.rst``). Each one
is given as a share of the LEF limit and as a share of the 70% of it that
the specification allows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kind
     - Worst
     - LEF limit
     - Share of limit
     - Share of 70%
   * - Metal1
     - wire
     - 0.1158 mA/um
     - 1 mA/um
     - 11.6%
     - 16.5%
   * - Via1
     - via
     - 0.0040 mA a cut
     - 0.4 mA a cut
     - 1.0%
     - 1.4%
   * - Metal2
     - wire
     - 0.0120 mA/um
     - 2 mA/um
     - 0.6%
     - 0.9%
   * - Via2
     - via
     - 0.0040 mA a cut
     - 0.4 mA a cut
     - 1.0%
     - 1.4%
   * - Metal3
     - wire
     - 0.0038 mA/um
     - 2 mA/um
     - 0.2%
     - 0.3%
   * - Via3
     - via
     - 0.0040 mA a cut
     - 0.4 mA a cut
     - 1.0%
     - 1.4%
   * - Metal4
     - wire
     - 0.0787 mA/um
     - 2 mA/um
     - 3.9%
     - 5.6%
   * - Via4
     - via
     - 0.0040 mA a cut
     - 0.4 mA a cut
     - 1.0%
     - 1.4%
   * - Metal5
     - wire
     - 0.1029 mA/um
     - 2 mA/um
     - 5.1%
     - 7.3%
   * - TopVia1
     - via
     - 0.0577 mA a cut
     - 1.4 mA a cut
     - 4.1%
     - 5.9%
   * - TopMetal1
     - wire
     - 0.7181 mA/um
     - 15 mA/um
     - 4.8%
     - 6.8%
   * - TopMetal1
     - pad connection
     - 0.3933 mA/um
     - 15 mA/um
     - 2.6%
     - 3.7%
   * - TopVia2
     - via
     - 0.1351 mA a cut
     - 10 mA a cut
     - 1.4%
     - 1.9%
   * - TopVia2
     - pad connection
     - 0.4524 mA a cut
     - 10 mA a cut
     - 4.5%
     - 6.5%
   * - TopMetal2
     - wire
     - 0.3605 mA/um
     - 16 mA/um
     - 2.3%
     - 3.2%
   * - TopMetal2
     - pad connection
     - 0.3412 mA/um
     - 16 mA/um
     - 2.1%
     - 3.0%

The worst segment on the chip is a vertical piece of VSS Metal1, 0.25 um
wide, at x = 1,814.81 um (0.029 mA, 16.5% of what is allowed). In release
1.0 it was 20.2% (``runs/release_1.rst``). The busiest pad connection is the
TopVia2 array under the VSS strap of ``u_pad_vss_s0``, at 6.5% of what is
allowed. The pad straps carry at most 7.9 mA each (the TopMetal1 strap of
``u_pad_vss_n1``), well below the 210 mA (TopMetal1) and 224 mA (TopMetal2)
that a 20 um strap may carry.

Some segments are not judged because they lie on metal that belongs to a
cell, not to the grid. In the Revision B record run (``runs/signoff_6.rst``)
these were 2,022 segments on the SRAMs' and pad cells' own supply pins,
including the pad ring's supply buses, and 1,990 segments that lie on a
standard cell's supply pin alone. The check fails if any other
segment matches no supply shape, and none did.

The LEF gives the limits of the cut layers without a unit. The kit's SG13G2
Process Specification (Rev. 1.2, section 2.15, Maximum Current Densities)
gives the same figures in mA per via: 0.4 for Via1 to Via4, 1.4 for TopVia1
and 10 for TopVia2, for 11 years at 105 C. The check therefore reads them
as mA per cut. A via array's current is taken as its busiest solver segment
times the number of segments that join it, spread evenly over its cuts.

Pad ring
--------

The pads are ``sg13g2_IOPad*`` cells of 80 um by 180 um with 70 um bond
pads, spread evenly between ``sg13g2_Corner`` cells and closed with the
ring's own fillers, so the ring's supply buses run unbroken round the die.
Signals enter from the side of the unit that uses them: front ends on the
west, the host bus on the east, SPI, clock, reset and the interrupt on the
north, and scan on the south. Every output that leaves for the board is
specified into 10 pF.

Clocks and the forwarded clock
------------------------------

``clk`` is the only clock the board must supply. The chip divides it by two
and sends the result out on ``clk_io_out``, and the board distributes that
to the four front ends and the host. Every board-side port is specified
against ``clk_io_out`` at the chip's own pin, so flight times on the board
are the board's part of the budget.

* The front ends must present ``efm_data``, ``efm_valid`` and ``wobble``
  no earlier than 2 ns and no later than 10 ns after a rising edge of
  ``clk_io_out`` at the chip pin.
* The host samples ``host_*`` and ``irq`` on the rising edge of
  ``clk_io_out``. They change no earlier than that edge at the pin and are
  stable 8 ns before the next one.
* ``spi_sclk`` is asynchronous to ``clk``, up to 20 MHz, and must idle low.

``clk_io_out`` stops low at a normal edge when ``rst_n`` falls and stays
low until the reset has been released, so the board never sees a runt
pulse. In ``test_mode`` it follows ``clk``.

Reset and start-up
------------------

1. Hold ``rst_n`` low with ``clk`` running for at least the minimum given
   in the specification (Resets). ``clk_io_out`` stops low within 4
   ``clk`` cycles of the fall.
2. Release ``rst_n``. ``clk_io_out`` restarts within 4 ``clk`` cycles.
3. Keep ``spi_cs_n`` high after ``rst_n`` rises for at least the time
   given in the interface (SPI timing), then start SPI transfers. The
   first transfer is taken in full.
4. Optionally run mbist, which needs the channels in soft reset, as they
   are after ``rst_n``.
5. Optionally program the ATIP check (0x07 to 0x0C), which takes writes
   only while every channel is in soft reset. After ``rst_n`` the chip uses
   the fixed check of release 1.0. Known risks below gives an example.
6. Write each ``CH_SPEED`` to the disc speed, then clear the channel's bit
   in ``CHANNEL_RESET``.
7. Discard every host frame whose filling bit is set. The first 112 frames
   after a channel leaves soft reset carry it, and their data is not the
   disc's.

A channel can be restarted alone at any time by setting and clearing its
``CHANNEL_RESET`` bit. The other channels are not disturbed, and the
restarted channel goes through its fill again.

Test modes and scan
-------------------

Scan uses ``test_mode`` at 1 and four chains of about equal length, shifted
at up to 25 MHz on the ``clk`` pad with ``scan_en`` at 1 and captured with
``scan_en`` at 0 at the same rate. In ``test_mode`` the test clock muxes put
every register on ``clk``, and every asynchronous reset follows ``rst_n``
directly, so ``rst_n`` must be held high during shift and capture. The scan
ports are gated by ``test_mode``. Outside test mode ``scan_in`` is ignored
and ``scan_out`` is 0. ``scan_en`` is not gated and must be held at 0
whenever ``test_mode`` is 0, so a board that does not test ties it low. No chain ends on the first stage of a
synchronizer. The SRAMs are not in the chains and are tested by mbist.

Every register is swapped for a scan flop and stitched by location into
four chains. The Revision B final netlist has 5,609 scan flops, 88 of them
the spare flops, in chains of 1,402, 1,402, 1,402 and 1,403 flops, so one
load takes 1,403 shift cycles (56.1 us at 25 MHz). Release 1.0 had four
chains of 1,357. The only falling-edge flop, the SPI output register, stands
at the head of chain 0 in Revision B (of chain 1 in release 1.0). A bit
applied to ``scan_in[0]`` therefore shows at ``scan_out[0]`` after 1,401
cycles, and the test program must use that unload latency for chain 0,
although a load still sets all 1,402 flops. The stitch places the chains
anew for every netlist, so the test program must take chain lengths and
order from the chain list of the netlist that it tests. The scan shift
check on the final netlist is described below.

MBIST use
---------

mbist runs March C- on all eight SRAMs at once through their BIST ports, at
the full 100 MHz. With every ``CHANNEL_RESET`` bit set, writing 1 to
``MBIST_CONTROL`` starts it. It runs for about 0.1 ms (the exact cycle
count is in the interface, under Registers), after which ``MBIST_STATUS``
shows done and whether any SRAM failed, ``MBIST_FAIL`` names the failing
SRAMs, and ``IRQ_STATUS`` bit 4 raises ``irq`` if enabled. A start with any channel running is refused and
flagged. After mbist the delay lines hold test patterns, which the fill
rule hides from the host.

Hand-off views
--------------

``make views`` builds every hand-off file from the routed layout into
``build/views/``, and each file is also a make target of its own. For
release 1.2 every file below is built by the release run from a clean
checkout of the release commit (tag ``release-1.2``). The figures of the
views given here come from views of release 1.1's layout (its record run,
``runs/signoff_6.rst``), and the views of release 1.2 differ from them by
the ECO's 310 new cells. The layout is still open on one item of
sign-off, given under Not signed off yet. Release 1.1's views were built
by its release run (``runs/release_1_1.rst``) at commit 71cabc1, and
release 1.0's by its release run (``runs/release_1.rst``) at 5999e18.

.. list-table::
   :header-rows: 1
   :widths: 28 10 32 15 15

   * - Deliverable
     - Make target
     - File under ``build/``
     - Commit
     - Run
   * - GDS of the chip with seal ring, fill, pads and SRAMs
     - ``views``
     - ``views/berneray.gds``
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``
   * - Abstract LEF
     - ``views``
     - ``views/berneray.lef``
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``
   * - Liberty, func mode, one per corner
     - ``views``
     - ``views/berneray_slow_1p08V_125C.lib``,
       ``views/berneray_typ_1p20V_25C.lib``,
       ``views/berneray_fast_1p32V_m40C.lib``
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``
   * - Liberty, shift mode, one per corner
     - ``views``
     - ``views/berneray_shift_slow_1p08V_125C.lib``,
       ``views/berneray_shift_typ_1p20V_25C.lib``,
       ``views/berneray_shift_fast_1p32V_m40C.lib``
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``
   * - Final netlist
     - ``views``
     - ``views/berneray.v`` (without the ring's corners and fillers),
       ``views/berneray_full.v`` (every cell)
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``
   * - SPEF, one per corner
     - ``views``
     - ``views/berneray_slow_1p08V_125C.spef``,
       ``views/berneray_typ_1p20V_25C.spef``,
       ``views/berneray_fast_1p32V_m40C.spef``
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``
   * - SDC, one per mode
     - ``views``
     - ``views/berneray_func.sdc``, ``views/berneray_shift.sdc``,
       ``views/berneray_mbist.sdc``
     - tag ``release-1.2``
     - ``runs/release_1_2.rst``

The GDS carries the project's Activ, GatPoly and metal fill and the PDK's
metal fill. The LEF is an abstract of 2,234 um by 2,234 um, class BLOCK,
with 52 pins (48 signals and VDD, VSS, IOVDD, IOVSS) on the bond pads'
TopMetal2. The parasitics come from one extraction, written for each corner
with the capacitance scaled by 1.12 (slow), 1 (typical) and 0.88 (fast) and
with nominal resistance. Of the views of the Revision B layout, the final
netlist was simulated by the scan and MBIST checks below, the view stage
read every SPEF into its timing sessions and read every timing model back
at the constraints' operating point, and the GDS has the same SHA-256 as
the one that sign-off's DRC and LVS judged. The LEF was not read back. The
static IR drop and the per-pad currents at 1.25 times the peak workload's
power come from the same run (sign-off's power and IR checks and
``make own-current``) and are given under Supplies at 1.25 times peak power.

Each timing model is written by a session of the layout tool that loads
its own corner alone, because with several corners loaded the timer gives
every model the slow corner's clock-to-output, which would hide hold misses
at the board.

The model writer times the paths from the clock pins to the outputs with
every derate off, although the input arcs keep the 5% derate of the
constraints. As written, each clock-to-output arc would come out about 5%
early at its latest and 5% late at its earliest. The view script therefore
keeps the writer's arcs, templates and output transition tables, and fills
the delay tables of every output arc with the chip's own arrivals from the
same session, derates included. For each table it sets the clock
transitions and loads of the template in turn and reads the arrival at the
port. This covers the func and shift models at all three corners, and the
combinational ``clk`` to ``clk_io_out`` arc of the shift models too. The
script then reads every output arc at the constraints' operating point
(10 pF on the port, 1 ns on the clock), latest and earliest, rising and
falling, and stops if any differs from the chip's arrival by more than
10 ps. On the models as the writer leaves them the check fails on all 64
values of each func model and all 84 of each shift model. Because the
tables and the check come from the same session, the check guards the
filling and the interpolation between table points, and the table below
adds a reading of the models by the timer as a board would use them.

.. list-table:: Model minus chip, rising output, in ns
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Arc
     - Corner
     - Before, latest
     - Before, earliest
     - After, latest
     - After, earliest
   * - ``host_data[0]``, func
     - slow
     - -0.426
     - +0.437
     - +0.003
     - +0.003
   * - ``host_data[0]``, func
     - fast
     - -0.183
     - +0.181
     - +0.001
     - +0.001
   * - ``spi_miso``, func
     - slow
     - -0.348
     - +0.345
     - +0.002
     - +0.002
   * - ``spi_miso``, func
     - fast
     - -0.167
     - +0.168
     - +0.002
     - +0.002
   * - ``scan_out[0]``, shift
     - slow
     - -0.359
     - +0.361
     - +0.003
     - +0.002
   * - ``scan_out[0]``, shift
     - fast
     - -0.150
     - +0.148
     - +0.001
     - +0.001

The figures come from the views built at commit ba99fb0 from the routed
database whose SHA-256 begins with 8f0948a8, rebuilt after commit cf5d844.
"Before" is the same stage with the filling left out. Each model was read
by the timer in a board netlist with propagated clocks, 1 ns input
transitions and 10 pF loads, and compared with the chip's arrival in the
view session. The few picoseconds left after the fix are what the model
pin's own 0.026 pF adds to the 10 pF load. With the load cut by that much,
the timer's reading of ``host_data[0]`` and ``spi_miso`` at slow equals the
stage's own reading of the tables to 0.1 ps. That reading is within 5.2 ps
of the chip on every output arc of the six models, the most being
``spi_miso``, latest rising, at the typical corner in func and shift. The
views of release 1.0 (commit 5999e18) and of the Revision B layout pass the
same stage check with the same largest difference, 5.2 ps on ``spi_miso``,
latest rising, at the typical corner in func and shift. The before and
after table was not measured again on either of them.

The fix matters most for host hold at the fast corner. In the view session
of commit ba99fb0 the chip has 0.30 ns of hold slack on ``host_data[0]``
against ``clk_io_out``. From the models without the filling, a board would
have read 0.39 ns (the earliest falling ``host_data[0]`` arc, less the
latest ``clk_io_out`` arc and the 0.05 ns hold uncertainty). From the
filled models it reads 0.24 ns. The 0.07 ns between that and the chip is
clock reconvergence pessimism, which only the chip's own timing can take
off, so the board's reading errs on the safe side. The board must time the
models with propagated clocks, because with ideal clocks the timer takes
the ``clk`` pin's clock tree delays off the output arcs (1.9 ns from the
latest ``host_data[0]`` arc at slow, in the same views). These hold figures
were not read again on the layouts of release 1.0 and Revision B, whose
clock tree differs, because the divider is now clocked from the ``clk``
pad's net.

The model writer gives the forwarded clock ``clk_io_out`` no arc, because
it is a generated clock on the port, so the view script adds a ``clk`` to
``clk_io_out`` arc to each func model (rise and fall, early and late),
timed over the same input transitions and loads as the host outputs. With
that arc the board can define ``clk_io_out`` as ``clk`` divided by two and
time the host and front-end pads against it. In the views of the
Revision B layout, the late rising arc at the first table point (0 ns on
the clock and the model pin's own load) is 4.876 ns (slow), 2.931 ns
(typical) and 2.013 ns (fast), and the early one 4.406, 2.648 and
1.819 ns. At the constraints' operating point (1 ns on the clock, 10 pF)
the view stage reads the late rising arc back as 6.25, 3.85 and 2.69 ns,
within 0.42, 0.17 and 0.21 ps of the chip. Release 1.0's views read 4.87,
2.93 and 2.02 ns at the first table point (``runs/release_1.rst``), and
before the divider was clocked from the ``clk`` pad's net, that point read
5.96 ns at slow (views of commit b35c68c).

The shift models time every port against ``clk`` at 25 MHz with
``test_mode`` at 1, which therefore has no arc. Every ``scan_in`` has a
setup and a hold arc and every ``scan_out`` a clock-to-output arc, all on
``clk``, and the view script fails when one of them is missing. The
shift constraints leave ``scan_en`` free so that capture is timed too, so
``scan_en`` has arcs as well. In Revision B ``scan_in[0]`` is taken on the
falling edge of ``clk``, because the head of its chain is the SPI output
register, and the view stage reports that edge at ``scan_in[0]`` in every
shift model (in release 1.0 it was ``scan_in[1]``). At 25 MHz that input
must therefore be valid by the falling edge, 20 ns after the rising edge,
where the other scan inputs have until the next rising edge.
The tester could work from the shift constraints alone, since the chip
meets their 10 ns budgets at both corners, but the models give it the real
windows and that edge. In shift models built from the routed layout of
commit b35c68c, ``scan_in[1]`` keeps 9.6 ns of setup slack against its
10 ns budget at the slow corner and the other scan inputs 27.1 ns. These
slacks were not read again from the shift models of release 1.0 or of
Revision B.

Exceptions in the func models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out every timing exception given with ``-to`` or
``-through``, which takes the 20 ns bound off ``spi_cs_n`` into its ``clk``
synchronizer. Its ``rst_n`` arcs do not carry the 20 ns bound from
``rst_n`` either, so both come out as plain one-cycle checks against a
clock edge. We timed the same paths three ways at the slow corner, on the
routed layout of commit b35c68c and its slow func model, with the port
budgets of the func constraints, 1 ns input slews and propagated clocks.
The table has not been timed again on the layouts of release 1.0 and
Revision B, whose clock tree differs.

.. list-table:: Worst slack of the paths that the exceptions cover
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Chip, own constraints
     - Model, port budgets alone
     - Model, chip's bounds repeated
   * - ``rst_n`` to ``clk`` registers
     - +6.07 ns (20 ns bound)
     - -2.95 ns
     - +7.35 ns
   * - ``rst_n`` to ``spi_sclk`` registers
     - +6.19 ns (20 ns bound)
     - -7.05 ns
     - +7.24 ns
   * - ``spi_cs_n`` to its ``clk`` synchronizer
     - +6.30 ns (20 ns bound)
     - -7.77 ns
     - +7.53 ns
   * - ``spi_mosi`` and ``spi_cs_n`` to ``spi_sclk`` registers
     - +11.70 ns
     - +11.70 ns
     - +11.70 ns

On its own the model is tighter than the chip by 9.02 ns on ``rst_n`` to
the ``clk`` registers, 13.24 ns on ``rst_n`` to the SPI registers and
14.07 ns on ``spi_cs_n`` to its synchronizer. The last two cross between
clocks that are asynchronous to each other, so their figures hold for the
waveforms of the chip's own constraints, in which both clocks rise at 0,
and another alignment gives other figures. Repeating the chip's bounds on
the model does not make it exact. It then reads 1.05 to 1.28 ns looser
than the chip, because its arcs have the clock insertion delay taken off,
which the chip's bounds (given with ``-ignore_clock_latency``) do not
credit. The model's hold arcs of ``spi_cs_n`` against ``clk``, a path that
the chip sets false for hold, are -0.86 ns or less and never bind. The
10 ns bounds between the ``clk`` and ``spi_sclk`` registers lie inside the
chip and have no arc in the model. The input paths inside the SPI clock
domain carry no exception, and there the model and the chip agree to
0.01 ns. The ``spi_miso`` arc of that model lacked the derate, which the
view script now puts into every output arc, as described above.

A board designer should therefore time the SPI master against the
``spi_sclk`` arcs alone and set every arc of ``rst_n``, and the arcs of
``spi_cs_n`` on ``clk``, false at board level, without copying the chip's
bounds onto the model. The chip meets those bounds itself in sign-off. What
the board must meet on these pins are the reset rules of the specification
(Resets) and the ``spi_cs_n`` times of the interface (SPI port, SPI
timing).

MBIST on the final netlist
--------------------------

``make own-mbist`` simulates the final netlist, ``build/views/berneray.v``,
with the kit's cell models and the SRAM's simulation model, and runs mbist
through SPI as the test floor does. It runs three times: clean, and with a
stuck bit planted in SRAM 5 and in SRAM 0, each of which must be reported
against its own SRAM. It prints one line per run with ``MBIST_STATUS`` and
``MBIST_FAIL`` beside the values expected and the time at which done was
seen, then ``mbist: PASS`` or ``mbist: FAIL``. A pass has the clean run at
``MBIST_STATUS 0x02`` and ``MBIST_FAIL 0x00``.

Lines printed on the Revision B layout in the Revision B record run
(``runs/signoff_6.rst``), the same as release 1.0's::

   clean: MBIST_STATUS 0x02, MBIST_FAIL 0x00 (expected 0x02, 0x00), done seen by 122.8 us
   stuck bit 5:517:9:1: MBIST_STATUS 0x06, MBIST_FAIL 0x20 (expected 0x06, 0x20), done seen by 122.8 us
   stuck bit 0:1023:15:0: MBIST_STATUS 0x06, MBIST_FAIL 0x01 (expected 0x06, 0x01), done seen by 122.8 us
   mbist: PASS

Scan shift on the final netlist
-------------------------------

``make own-scan`` simulates the final netlist, ``build/views/berneray.v``,
in test mode at 40 ns a cycle, and shifts a random pattern through each of
the four chains in the order of the chain list written by the stitch
(``build/flow/scan_chains.txt``). It checks the unloaded bits and the state
of every flop after the load against a model of that list. It prints one
line per chain with its flop count and the shift delay from ``scan_in`` to
``scan_out``, measured and expected (one cycle less on the chain whose head
is the falling-edge flop), a line with the total, then ``scan: PASS`` or
``scan: FAIL``.

Lines printed on the Revision B layout in the Revision B record run
(``runs/signoff_6.rst``)::

   chain 0: 1402 flops listed (1 on the falling edge), scan_out repeats scan_in after 1401 cycles, 1401 expected
   chain 1: 1402 flops listed (0 on the falling edge), scan_out repeats scan_in after 1402 cycles, 1402 expected
   chain 2: 1402 flops listed (0 on the falling edge), scan_out repeats scan_in after 1402 cycles, 1402 expected
   chain 3: 1403 flops listed (0 on the falling edge), scan_out repeats scan_in after 1403 cycles, 1403 expected
   5609 flops loaded and unloaded at 40 ns, 2886 shift cycles
   scan: PASS

In release 1.0 (``runs/release_1.rst``) the same check loaded and unloaded
5,428 flops in four chains of 1,357.

Spare cells
-----------

Revision B leaves spare cells in the base layers, so that a small logic
fix after tape-out can be made in metal alone. There are 44 groups, and
every logic cell of the routed layout lies within 150 um of a group's
centre.

32 groups stand on a grid of 8 columns by 4 rows over the band between the
SRAM rows, centred at x = 457.08 + 188.4 i and y = 818.70 + 198.8 j um
(group 4i + j). Beside the SRAM rows, where that grid would fall on the
macros, groups 32 to 43 stand at x = 478.61 um (west column), 1,142.90 um
(the pads' channel between the channel pairs) and 1,780.77 um (east
column), each at y = 452.0, 630.2, 1,603.8 and 1,782.0 um. A group spans
four rows, about 28 by 15 um. In the Revision B placement the registers of
the four ATIP framers sit in the band's west column, so since commit
4c63a3d its four groups (0 to 3, at x = 457.08 um) hold two more XOR2 and
two more XNOR2 each, for a fix of the ATIP check. Before that commit the
extra cells were in groups 6, 9, 15 and 16, which were nearest the
framers in release 1.0's placement (``runs/spares_1.rst``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - In all
   * - ``sg13g2_nand2_2``
     - 2
     - 88
   * - ``sg13g2_nor2_2``
     - 2
     - 88
   * - ``sg13g2_inv_4``
     - 2
     - 88
   * - ``sg13g2_buf_4``
     - 2
     - 88
   * - ``sg13g2_xor2_1``
     - 2 (4 in groups 0 to 3)
     - 96
   * - ``sg13g2_xnor2_1``
     - 2 (4 in groups 0 to 3)
     - 96
   * - ``sg13g2_mux2_1``
     - 2
     - 88
   * - ``sg13g2_a21oi_2``
     - 1
     - 44
   * - ``sg13g2_a22oi_1``
     - 1
     - 44
   * - ``sg13g2_o21ai_1``
     - 2
     - 88
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 2
     - 88
   * - ``sg13g2_tielo``
     - 6 (7 in groups 0 to 3)
     - 268

That is 896 spare cells and 268 tie cells, 17,984 um\ :sup:`2` in all.
Every input of a spare is tied low by a tie cell that drives at most eight
inputs (1,836 inputs on the 268 tie cells), and every output is left open.
The instances are named ``spare_N_*`` after their group.

The spare flops are the same scan flop that the stitch uses for every
register. Their clock pins hang on leaf nets of the ``clk`` tree like any
register's, their reset is the core's ``clk`` reset, and the stitch puts
them on the four scan chains, so scan tests them. Their D pins are tied
low. A fix that needs a register on ``clk`` therefore never has to join a
clock net in metal. Note that they are on ``clk`` alone, so a fix that
needs a register on ``clk_io`` or ``spi_sclk`` cannot use them.

The groups are placed and fixed in the floorplan stage, before the scan
stitch and the tree, and the gates and tie cells are dont_touch. The spare
flops are not, because the tree, the reset's buffers, the stitch and hold
repair all reconnect their pins. Every stage from the floorplan to the ECO
checks each spare's master, place, fixed status and tied inputs against
the floorplan's record before it saves its layout, and stops on any
difference. On the Revision B layout every stage found all 1,164 cells as
the floorplan placed them. Sign-off's structure check finds nothing to
report in the spares, so they need no allowance.

``make own-spares`` measures the distance from every logic cell to the
centre of its nearest group and fails beyond 150 um. On the routed
Revision B layout in the Revision B record run (``runs/signoff_6.rst``) it
printed::

   spare reach: 44 groups of 26 to 31 cells, 1164 spare cells, 40710 logic cells in build/flow/eco/berneray.def
   50th percentile 76.4 um  90th percentile 107.5 um  99th percentile 126.3 um
   spare reach: PASS, worst 145.1 um, within 150 um

The worst cell is a clock buffer (``clkbuf_0__00245_``) at the north edge
of the west column, beside the SRAM row.

A metal-only fix takes the nearest spare of the kind that it needs, cuts
the tie from each input that it uses, and routes the new connections
between existing pins. The tie net is cut next to the spare's input pin,
which is a change in Metal1 and Metal2 (the pin and its first via). The
tie nets themselves run on Metal1 to Metal3, and three of them on Metal4.
For example, to invert an enable, the fix cuts the tie at the A input of
an ``sg13g2_inv_4``, joins the enable to A and Y to the loads, and cuts the
enable's old wires to those loads. Every change of such a fix is in the
signal routing, on Metal1 to Metal5 and Via1 to Via4, and the metal fill
of the changed layers is drawn again. No cell is added, moved or resized,
so the base layers stay as they are: Activ, GatPoly, the implants and Cont,
with the project's Activ and GatPoly fill. TopVia1, TopMetal1, TopVia2 and
TopMetal2 carry only the power grid and stay too. A fix must pass sign-off
again like any layout.

The metal-only ECO stage now exists and was first used for Revision C
(below): 76 spares joined in metal, with the masks below Metal1 compared to
release 1.2's by ``make own-masks``. It serves as the pattern for a later
fix.

Crosstalk
---------

Sign-off's timing reads the extracted coupling capacitance as capacitance to
ground. We bound its effect with two checks of our own, both on sign-off's
parasitics of the final layout, and the record is ``runs/crosstalk_1.rst``.

The delay bound times every mode with each coupling doubled on late edges
and dropped on early ones, which is what a neighbour of the same slew does
when it switches the other way or the same way. Setup keeps 1.207 ns at the
slow corner and hold 0.069 ns at the fast one, against sign-off's 1.442 and
0.082 ns. Hold at the SRAMs' data and BIST inputs loses the most, about
20 ps, and the ECO pads every hold end that the bound would make fail. A
neighbour that is faster than its victim can push further than the bound.
A linear estimate for that case puts two SRAM BIST address inputs of
deinterleaver 1 44 ps under zero, which was not refined.

The noise bound compares the glitch at every receiver with the receiver's
DC threshold from the kit's transistors, at each corner, and simulates the
worst nets in ngspice. After the ECO's noise round no net is over its
threshold at any corner, the worst at 97% of it. Clock nets reach at most
37% of their thresholds, and resets and ``scan_en`` stay under theirs. The
ECO puts a four-unit buffer behind the driver of 213 nets that the bound
flagged on the router's own extraction, which adds their area and a little
delay to those paths. Noise that passes through a gate, pulse-width
rejection, inductive coupling and the pad ring were not analyzed.

Revision C
----------

Revision C (release 1.3) differs from release 1.2 only in its interrupt:
``IRQ_CAUSE_ENABLE`` at 0x0E masks causes of the interrupt, and ``REVISION``
reads 0x03, so software can tell the two apart. At the mask's reset value
the chip behaves as release 1.2. The interface gives the register and the
specification (Interrupt) the rules.

It is a metal-only change of release 1.2's layout. Every cell, filler and
place is release 1.2's, the outline, ports and pins are unchanged, and the
GDS equals release 1.2's on every layer below Metal1, Activ and GatPoly fill
included. The masks that change are:

=============================  ==========================================
masks                          Revision C against release 1.2
=============================  ==========================================
Metal1 to Metal5 (with fill)   new
Via1 to Via4                   new
TopVia1, TopMetal1, TopVia2,   unchanged
TopMetal2
every layer below Metal1       unchanged (``make own-masks``)
=============================  ==========================================

Wafers held before the first metal can therefore be finished as Revision C
with the nine new masks. Timing, power and static drop are release 1.2's
within 2 ps and 0.01 mW (``runs/release_1_3.rst``), and the revision's
modes read one more constraints file, ``constraints/revision_c.sdc``, which the
views' SDC files include.

``make revc-views`` builds Revision C's hand-off views into
``build/views_c/`` from the revision's database, with the same make
structure as release 1.2's views (Hand-off views above). ``make signoff``
builds them, and for release 1.3 they come from its release run from a
clean checkout of the release commit (tag ``release-1.3``). Each timing
model is written by a session that loads its own corner alone, as for
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 12 32 13 15

   * - Deliverable
     - Make target
     - File under ``build/``
     - Commit
     - Run
   * - GDS of Revision C, release 1.2's front-end layers with new metal
       and metal fill
     - ``revc-views``
     - ``views_c/berneray.gds``
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``
   * - Abstract LEF (outline and pins as release 1.2's)
     - ``revc-views``
     - ``views_c/berneray.lef``
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``
   * - Liberty, func and shift modes, one per corner
     - ``revc-views``
     - ``views_c/berneray_CORNER.lib``,
       ``views_c/berneray_shift_CORNER.lib`` for ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``
   * - Final netlist
     - ``revc-views``
     - ``views_c/berneray.v``, ``views_c/berneray_full.v``
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``
   * - SPEF, one per corner
     - ``revc-views``
     - ``views_c/berneray_CORNER.spef``
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``
   * - SDC, one per mode, with ``constraints/revision_c.sdc`` in func and
       mbist
     - ``revc-views``
     - ``views_c/berneray_func.sdc``, ``views_c/berneray_shift.sdc``,
       ``views_c/berneray_mbist.sdc``
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``
   * - Changed masks
     - ``own-masks``
     - Metal1 to Metal5 and Via1 to Via4 (table above)
     - tag ``release-1.3``
     - ``runs/release_1_3.rst``

Release 2.0
-----------

Release 2.0 is Revision C laid out anew with clock gates that synthesis
puts on the register enables, for lower power (the specification, Release
2.0 implementation). It drops into release 1.3's place. The die has release
1.3's outline of 2,234 um by 2,234 um, its pad ring and its pad order, so
release 1.3's package, bond diagram and board take it unchanged. The
function and every register are Revision C's, and ``REVISION`` reads 0x03
as on release 1.3, so software sees no difference, and the two parts are
told apart by their marking. Every mask changes, the base layers included,
because the cells are placed anew. Wafers held for release 1.3 therefore
cannot be finished as release 2.0.

The supply figures under Supplies at 1.25 times peak power are Revision
B's. For release 2.0 the core power at the peak workload is predicted at
21.9 mW (20.97 to 24.69 mW), against 34.47 mW for release 1.3, from each
gate's idle fraction on that workload and release 1.3's power per instance
(``runs/low_power_1.rst``). On the new layout sign-off measured 22.73 mW
of core power and 34.17 mW in all, with a static drop of 0.166% (VSS).
At 1.25 times that power the project's current check puts 23.68 mA on
each supply net through its 6 pads, and the worst wire at 12.8% of its
DC limit (Metal1), against 11.6% on release 1.3 (record run at commit
109691d).

Clock gates
~~~~~~~~~~~

Of the chip's 5,526 register bits, 3,189 on ``clk`` take their clock
through one of 457 gates (``sg13g2_slgcp_1``, the kit's latch gate with test enable).
On the layout each gate drives one buffer of the tree, which drives
its registers. A gate opens at the edges where its registers' enable is
on, and the tree reaches it earlier than the registers, so its enable path
has that much less time than a D path. No register on ``clk_io`` or
``spi_sclk`` is gated, nor the synchronizers, the register file or the
MBIST unit, whose registers stay behind the MBIST unit's own gate.

``scan_en`` drives the test enable of every gate. In shift mode every gate
is therefore open and every register shifts, as on release 1.3. In capture,
with ``scan_en`` at 0, a gated register loads only while its enable is on,
as the RTL says, so the test program's patterns must come from release
2.0's final netlist with its gates, not from release 1.3's. The stitch
places the chains anew for that netlist, which has 5,614 scan flops (the
5,526 registers and the 88 spare flops), and the test program takes chain
lengths and order from its chain list.

``make lp-clock-gates`` times the enable and test-enable pins of every gate
in each mode and corner, with the router's extraction of the routed layout,
and reports how much earlier the tree reaches each gate than its
registers. On release 2.0's layout the checks were met in every mode
and corner:

.. list-table:: Worst slack at the 457 gates, in ns
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Modes
     - Corner
     - Enable setup
     - Enable hold
     - Test enable setup
     - Test enable hold
   * - func, mbist
     - slow
     - +5.357
     - +0.533
     - untimed
     - untimed
   * - func, mbist
     - typical
     - +6.950
     - +0.311
     - untimed
     - untimed
   * - func, mbist
     - fast
     - +7.856
     - +0.192
     - untimed
     - untimed
   * - shift
     - slow
     - +35.356
     - +0.533
     - +24.309
     - +0.709
   * - shift
     - typical
     - +36.950
     - +0.311
     - +26.000
     - +0.413
   * - shift
     - fast
     - +37.856
     - +0.192
     - +27.001
     - +0.252

The test enables are untimed in func and mbist, where ``scan_en`` is held
at 0. The tree reaches a gate 0.260 to 0.437 ns before its registers at the
slow corner (median 0.300 ns), 0.160 to 0.280 ns at the typical corner and
0.110 to 0.187 ns at the fast one, which is within the 0.6 ns margin that
synthesis kept for the enable paths. A gate's farthest register lies
36.7 um from it at the median and 357.7 um at worst.

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-views`` builds release 2.0's hand-off views into
``build/views_lp/`` from its routed layout, with the same make structure as
release 1.2's views (Hand-off views above), and ``make signoff`` builds
them. Each timing model is written by a session that loads its own corner
alone, as for release 1.2. The SDC files are release 1.2's constraints
files as they stand, without Revision C's added file.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Deliverable
     - Make target
     - File under ``build/``
   * - GDS of the chip with seal ring, fill, pads and SRAMs
     - ``lp-gds``
     - ``lp/gds/berneray.gds``, copied by ``lp-views`` to
       ``views_lp/berneray.gds``
   * - Abstract LEF, 2,234 um by 2,234 um, class BLOCK, 52 pins on the
       bond pads' TopMetal2, as release 1.3's
     - ``lp-views``
     - ``views_lp/berneray.lef``
   * - Liberty, func mode, one per corner
     - ``lp-views``
     - ``views_lp/berneray_slow_1p08V_125C.lib``,
       ``views_lp/berneray_typ_1p20V_25C.lib``,
       ``views_lp/berneray_fast_1p32V_m40C.lib``
   * - Liberty, shift mode, one per corner
     - ``lp-views``
     - ``views_lp/berneray_shift_slow_1p08V_125C.lib``,
       ``views_lp/berneray_shift_typ_1p20V_25C.lib``,
       ``views_lp/berneray_shift_fast_1p32V_m40C.lib``
   * - Final netlist
     - ``lp-views``
     - ``views_lp/berneray.v`` (without the ring's corners and fillers),
       ``views_lp/berneray_full.v`` (every cell)
   * - SPEF, one per corner
     - ``lp-views``
     - ``views_lp/berneray_slow_1p08V_125C.spef``,
       ``views_lp/berneray_typ_1p20V_25C.spef``,
       ``views_lp/berneray_fast_1p32V_m40C.spef``
   * - SDC, one per mode
     - ``lp-views``
     - ``views_lp/berneray_func.sdc``, ``views_lp/berneray_shift.sdc``,
       ``views_lp/berneray_mbist.sdc``

``build/views_lp/`` also holds two folders that are not deliverables.
``logs/`` keeps the view stage's logs, with the check of every model's
output arcs against the chip. ``timing/`` keeps, for each mode and corner,
the constraints that the model session read (the mode's files without
their driving cells) and the settings that the session wrote, to which the
stage holds the model.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures come from its release run (``runs/release_1_3.rst``).
Release 2.0's gate counts and predicted power come from its record
(``runs/low_power_1.rst``), its utilization from the floorplan stage of its
layout, and its clock-gate checks from ``make lp-clock-gates`` on its first
layout. Its sign-off figures come from the working build's record run
of its second layout at commit 109691d (``runs/low_power_1.rst``) and,
for setup and wire, from the release run of the third layout
(``runs/release_2_0.rst``), which gave the other figures again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (Revision C)
     - Release 2.0
   * - Clock gates
     - the MBIST gate alone
     - 457 more, for 3,189 of 5,526 register bits
   * - Starting utilization
     - 53.27%
     - 51.85%
   * - Setup slack, worst mode (slow)
     - +1.4437 ns
     - +1.3034 ns
   * - Hold slack, worst mode (fast)
     - +0.0818 ns
     - +0.0889 ns
   * - Clock-gate checks, every mode and corner
     - -
     - met (Clock gates above)
   * - Core power at the peak workload (typical), goal at most 26.0 mW
     - 34.47 mW
     - 22.73 mW (21.9 mW predicted before layout)
   * - Power at the peak workload (typical)
     - 45.91 mW
     - 34.17 mW
   * - Static drop at the peak workload (VSS)
     - 0.236%
     - 0.166%
   * - Signal wire
     - 1,863 mm
     - 1,790 mm
   * - Exceptions, excepted endpoints
     - 19, 1,308
     - 17, 1,300
   * - DRC (863 rules with the kit's extra rules), LVS
     - no marker, clean
     - no marker, clean

The routing check's layer bar has a pending row for release 2.0's
configuration, for the same reason as on releases 1.0 to 1.3 (Not signed
off yet below), and the project's signal-layer check stands in for it.

Release 2.1
-----------

Release 2.1 is release 2.0 with two faults of the wobble unit mended
(the specification, ATIP and Position tag), laid out anew with release
2.0's flow and settings. It drops into release 2.0's place: the outline of
2,234 um by 2,234 um, the pad ring, the pad order and the LEF pins are the
same, and so are the registers and ``REVISION`` (0x03), so the parts are
told apart by their marking. Every mask changes.

The tester sees two changes at the host bus. A wobble dropout over one or
two ATIP syncs no longer loses ATIP lock, so the header tags stay valid
through it. The header's valid bit now falls when the channel's EFM front
end loses lock and comes back at the next ATIP boundary with a time frame,
and from then on the tags name the disc position, where release 2.0 kept
the bit set and could leave the tags one or two frames off for good.

The hand-off views are built as for release 2.0 (Hand-off views of release
2.0), from release 2.1's layout, and the test program needs new scan
patterns from its netlist. Its figures come from the release run of the
release commit c2b4d61 (``runs/release_2_1.rst``), and the current density
from the project's check in that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells after synthesis
     - 31,473
     - 33,729
   * - Clock gates, gated bits
     - 457, 3,189 of 5,526
     - 489, 3,429 of 5,794
   * - Setup slack, worst mode (slow)
     - +1.3034 ns
     - +1.3969 ns
   * - Hold slack, worst mode (fast)
     - +0.0889 ns
     - +0.0832 ns
   * - Core power at the peak workload (typical), goal at most 26.0 mW
     - 22.73 mW
     - 23.33 mW
   * - Power at the peak workload (typical)
     - 34.17 mW
     - 34.77 mW
   * - Static drop at the peak workload (VSS)
     - 0.166%
     - 0.160%
   * - Current density at 1.25 times peak, worst wire
     - 12.8% (Metal1)
     - 11.6% (Metal1)
   * - Signal wire
     - 1,790 mm
     - 1,878 mm
   * - Exceptions, excepted endpoints
     - 17, 1,300
     - 17, 1,292
   * - DRC (863 rules with the kit's extra rules), LVS
     - no marker, clean
     - no marker, clean

The chip's testbench passes all twelve runs on release 2.1's RTL and on
its synthesized and final netlists, in the whole sign-off of commit
096424c, whose RTL, constraints and layout are the release commit's
(``runs/release_2_1.rst``, Full testbench). That run ends OPEN on the
routing check's layer bar alone, which has a pending row as for release
2.0.

Not signed off yet
------------------

Release 1.3's figures come from the second ``make signoff`` of its release
run (``runs/release_1_3.rst``), from a fresh clone of the release commit
26c97e3. It rebuilt both layouts byte for byte as before, ran the whole
sign-off of each configuration on its final layout and then every own
check, and exited 0. Revision C's RTL is the Revision B RTL, frozen at
commit 9eb4d7e (``runs/rtl_freeze_b.rst``), with the patch in ``eco/``.
Release 1.0's was frozen at 0ee8d7f.

Revision C's sign-off ended SIGNOFF OPEN with 31 checks passed and only the
routing item below open. Release 1.2's configuration ended the same way
with 30 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision C
   * - Setup slack, worst mode (slow)
     - +1.4421 ns
     - +1.4437 ns
   * - Hold slack, worst mode (fast)
     - +0.0820 ns
     - +0.0818 ns
   * - Power at the peak workload (typical)
     - 45.91 mW
     - 45.91 mW
   * - Static drop at the peak workload (VSS)
     - 0.236%
     - 0.236%
   * - Signal wire
     - 1,842 mm
     - 1,863 mm
   * - Exceptions, excepted endpoints
     - 17, 1,288
     - 19, 1,308
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0 (177 nets rerouted)
   * - DRC (863 rules with the kit's extra rules), LVS
     - no marker, clean
     - no marker, clean
   * - Coverage, lines and branches
     - 98.3%, 97.6%
     - 98.3%, 97.6%
   * - Mutants caught, all and control
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - Planted faults, record
     - 11 of 11, 16 of 16
     - 11 of 11, 16 of 16

Every own check and its planted test passed on both layouts in the same
run: scan shift, MBIST and four-state simulations, TopMetal2 spacing,
clocks, signal layers, current density at 1.25 times the peak workload's
power, the stricter antenna deck, spare reach, the crosstalk delay and
noise bounds and the proof of channel 2's ``crc_good``. On the revision
the coupling stage's noise comparison, the BIST address refinement, the
timing of the new paths and the mask comparison passed as well.

Every register is proved equal to the RTL, with scan enable held at 0. On
Revision C, sign-off's rtl check proved the next state, clock and reset of
all 5,526 registers and the 17 outputs that it compares against the
patched RTL, channel 2's ``crc_good`` among them. On release 1.2's layout
the same check proves 5,520 of the 5,521 next states and leaves
``crc_good`` of channel 2 to 64 random runs of 20,000 cycles, which found
no difference. That register is proved by the equivalence of the cut unit
instead. ``make equivalence-crc`` cuts channel 2's framer out of the
routed netlist and proves it equal to the RTL framer register by register,
with the registers that feed it as free inputs, whose own next states
sign-off proves (``runs/equivalence_crc_1.rst``). In the second
``make signoff`` it proved the register on both layouts, and its planted
gate gave a difference at ``crc_good``.

One item stays open. The routing check's layer bar counts the chip's 48
signal port pins, which the layout draws on the TopMetal2 of their bond
pads, as every wire-bonded pad needs. Sign-off reports it as::

   fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...

It is on the pending list of each configuration as a fault of the check,
and the project's signal-layer check on the routed layout stands in for
it. It found no signal or clock wire or via above Metal5 on either layout.
Sign-off is still at version 1.6d, and ``signoff run --release`` of the
revision, run once in the first ``make signoff``'s folder, failed on this
item alone. Releases 1.0 to 1.2 ended the same way.

Known risks
-----------

The ATIP check of release 1.0 rests on three assumptions that could not be
checked against the recordable-disc standard: the CRC-14 generator
(x^14 + x^12 + x^10 + x^7 + x^4 + x^2 + 1), the complement of the check
bits on the disc, and the sync pattern (11101000 after a low level,
00010111 after a high one). If one of them is wrong, every ATIP frame fails
its CRC or the framer never locks. The channels still decode their data,
but no EFM frame gets a valid time tag.

Revision B turns each of these into a register (the interface, Registers),
and the check stays the fixed one of release 1.0 until ``ATIP_CONTROL``
selects the registers. With the registers' reset values the programmable
check gives the fixed check's verdict for every time and check word
(``make formal-atip``). A correction then costs a register write:

* A different generator is written to ``ATIP_GENERATOR`` (0x08, 0x09), the
  coefficients of x^13 down to x^0 with x^14 implied.
* A check that the disc carries plain, or inverted in some bits only, is a
  different ``ATIP_CHECK_MASK`` (0x0A, 0x0B). A mask of 0 is a plain
  remainder and 0x3FFF the complement.
* A CRC register that starts from a non-zero value is also covered by the
  mask. Because the message is always 24 bits long, the start value only
  adds the remainder that it leaves after 24 zero bits, and the mask
  takes that constant XOR the disc's inversion (the specification,
  Programmable check).
* A different sync pattern is written to ``ATIP_SYNC`` (0x0C), the cells
  after a low level with the first cell in bit 7. The pattern after a high
  level is its complement.

The registers take writes only while all four channels are held in soft
reset, and ignore any other write without a trace. Software therefore sets
all four ``CHANNEL_RESET`` bits, writes 0x08 to 0x0C, sets ``custom`` in
``ATIP_CONTROL`` (0x07), reads the registers back and then releases the
channels. For a generator of 0x2C1B, a mask of 0x1234 and a
sync of 0xB8 that is 0x0F to ``CHANNEL_RESET``, then 0x1B, 0x2C, 0x34, 0x12
and 0xB8 to 0x08 to 0x0C, then 0x01 to ``ATIP_CONTROL``. ``rst_n`` returns
every ATIP register to its reset value, that is, to the fixed check.

The programmable check does not cover a different bit order, frame length
or field layout of the ATIP frame. The framer's cell and bit counting, its
time register and the bits that the CRC covers are fixed in logic, so such
a correction changes the framer and the reference model. After tape-out we
expect it to cost new base layers, since it is more than the few spare
cells near the framers can replace. This is an estimate, and no ECO was
tried.

What a correction costs after tape-out, in short:

* the generator, the inversion, a non-zero start value or the sync pattern:
  a register write at start-up, and no change to the chip
* a small logic change elsewhere: a metal-only fix with the spare cells
  (Spare cells above), which changes Metal1 to Metal5 and Via1 to Via4
  and keeps the base layers and the TopMetal power grid. Revision C was
  built this way (``make revc``), so the cost is measured for one fix of
  76 spares, not estimated.
* a different bit order, frame length or field layout of the ATIP frame, or
  a change too large for the spares: new front-end masks (Activ, GatPoly,
  implants and contacts, with the project's own Activ and GatPoly fill)
  and new Metal1 to Metal5 with their vias. Only TopMetal1 and TopMetal2,
  which carry the power grid, and the pad openings could be kept.

Release 1.0 has neither the registers nor spare cells, so on release 1.0
every one of these corrections costs new base layers.

The other open items are these, and the README's known weaknesses say more.

* The output arcs of the timing models carry the chip's own arrivals with
  the 5% derate, and the view stage holds them to 10 ps of the chip. Their
  output transition tables are still the model writer's own and were not
  compared with the chip.
* In release 1.0 (``runs/release_1.rst``) sign-off's mutant tally lists six
  survivors. Unit testbenches catch four of them, and two are proved to
  change no output of their unit. The tally was not part of the partial
  runs on Revision B.
* The tag rule at 1x and ATIP updates at every cycle of the tag latch and
  header copy are tested only in unit testbenches, and the chip's
  testbench reaches three cycles of that window.
* The crosstalk bounds (Crosstalk above) take every neighbour at the
  victim's own slew for delay and count no timing windows. The two SRAM
  BIST address inputs that a faster neighbour could have taken 44 ps under
  zero hold were refined with each neighbour's own slew and window, and
  hold +0.17 ns (``runs/crosstalk_2.rst``); no other end was refined. The
  noise bound leaves out noise that passes through a gate, and its worst
  net is at 97% of its threshold.
* The spare cells were used once, by Revision C's metal-only ECO, which
  took 76 of them (71 gates of the plan's 40 to 70). The groups beside the
  register file have no ``buf_4`` left.
* On release 1.2's layout sign-off's own rtl check still leaves channel 2's
  ``crc_good`` to random runs, while on Revision C's it proves it. The
  project proves it on both layouts by the equivalence of the framer cut
  out of the routed netlist (``runs/equivalence_crc_1.rst``), with the
  registers that feed the framer taken as free inputs.
* The open sign-off item above, the routing check's count of the pads'
  own pins.
