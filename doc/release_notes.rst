Berneray-CIRC release notes
===========================

Releases
--------

Each release is one commit of this repository, named by its tag. A copy of
the repository carries no tags, so ``make tags`` sets them again from the
table below, which is the one list of release commits. It stops without
setting any tag if a row names no commit of the repository.

===========  ========================================  ==========  ====================================================
release      commit                                    date        what it is
===========  ========================================  ==========  ====================================================
release-1.0  5999e180b85c51a3d9e6f184cc0328c328d9d69c  2026-12-26  first hand-off of the chip
release-1.1  71cabc1a69741cd0d152e6fd7ee747bcad06f375  2026-12-26  Revision B, programmable ATIP check and spare cells
release-1.2  8069da36b726f87a709c3378146ef2ef519b0837  2026-12-26  Revision B with crosstalk bounded and repaired
release-1.3  26c97e3946d2e30eb1f005440f3526903e9b1c2e  2026-12-26  Revision C, interrupt cause mask in metal alone
release-2.0  0b5f674eaa641052292686b105ee7ea9aacaf7c4  2026-12-27  low-power layout of Revision C, clock gates from synthesis
release-2.1  c2b4d61acc1fc68aa57a01e269f8dc2200c8e970  2026-12-28  wobble dropouts bridged and position tags aligned
===========  ========================================  ==========  ====================================================

Release 2.1
-----------

Release 2.1 mends two faults of the wobble unit, which every earlier
release carries, and lays release 2.0's low-power layout out again from the
mended RTL. The outline, pad ring, pad order, floorplan, clock gating and
settings are release 2.0's. Every mask changes.

The chip is **not signed off**. Sign-off of the configuration ends OPEN on
the routing check's layer bar alone, as for releases 1.0 to 2.0 (Known
issues).

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- A wobble dropout over one or two ATIP syncs is bridged, and only the
  ATIP frames that it covers fail their CRC. Before, the free-running cells
  were 3 to 4 cycles short at 16x and lock was often lost. The centre's step
  is rounded to the nearest 1/128 cycle, the cell length keeps 1/128 cycle,
  and a slow centre gives the cells their length while the wobble stands
  still (specification, ATIP).
- The position index is aligned at the first boundary after ATIP lock and
  after an EFM relock, and a frame that starts inside the boundary's own
  delay counts for the new ATIP frame, so the frame after it gets index 1.
  Before, an unaligned index that
  happened to lie near 0 was kept, and every later tag stayed one or two
  frames off. Tags are not valid between an EFM relock and the next
  boundary with a time frame (specification, Position tag).
- Synthesis gives 33,729 cells (31,473 in release 2.0).
- ``make signoff`` builds and signs off this layout alone. Release 1.2's and
  Revision C's layouts, and release 1.3's hash check, run at the commit
  tagged ``release-2.0``.

Unchanged: the registers and ``REVISION`` (0x03), the host bus, the outline
of 2,234 um by 2,234 um, the pad ring and pad order, the LEF pins and the
spare grid.

Compatibility
~~~~~~~~~~~~~

Release 2.1 replaces release 2.0 in the same package, bond diagram and
board. Software sees the same registers. A tester that reads the header's
valid bit sees it fall at an EFM lock loss and come back at the next ATIP
boundary with a time frame, where release 2.0 kept it set with tags that
could lag. The test program needs new scan patterns and a new chain list
from release 2.1's final netlist.

Results
~~~~~~~

The unit bench's figures come from ``runs/wobble_1.rst``. The chip
testbench's, coverage and mutants come from the whole sign-off of commit
096424c, whose RTL, constraints and layout are the release commit's, and
the rest from the release run of the release commit c2b4d61 and the
project's own checks in it (``runs/release_2_1.rst``).

=========================================  ==============================
check                                      result
=========================================  ==============================
wobble dropouts over one and two syncs     lock held in 16 of 16 and 8 of
                                           8 (unit bench; release 2.0's
                                           unit: 12 of 16 and 3 of 8)
tags after release, EFM relock, at 5x      none off (unit bench)
clock gates                                489, for 3,429 of 5,794
                                           register bits
cells after synthesis                      33,729 (31,473 in release 2.0)
setup slack, worst mode (slow, 5% OCV)     +1.3969 ns
hold slack, worst mode (fast)              +0.0832 ns
power at the peak workload (typical)       34.77 mW, 23.33 mW in the core
static drop at the peak workload           0.160% (VSS)
current density at 1.25 times peak         worst 11.6% of the limit
DRC, LVS                                   clean
chip testbench                             12 of 12 runs, and 24 of 24
                                           on the synthesized and final
                                           netlists
coverage                                   98.3% of lines, 97.6% of
                                           branches
mutants caught                             29 of 30, 15 of 20 in control
                                           logic
planted faults                             13 of 13
=========================================  ==============================

Known issues
~~~~~~~~~~~~

- The routing check's layer bar counts the 48 signal port pins on the bond
  pads' TopMetal2 as nets above the signal layers, as for releases 1.0 to
  2.0. The project's own layer check stands in.
- A frame start within about 0.3 centre half periods of an ATIP frame's end
  on the disc can be counted on either side of the boundary, and the tags
  then stay one frame off until the index is aligned again.
- Release 2.0's known issues on the clock gates and the power estimate
  stand.

Release 2.0
-----------

Release 2.0 is the low-power layout of Revision C. Its RTL, registers and
testbench are Revision C's, unchanged, and synthesis puts clock gates on
the register enables, 457 gates for 3,189 of the 5,526 register bits. The
chip is laid out anew in release 1.0's outline, pad ring, pad order and
floorplan, with release 1.2's spare grid, so it drops into release 1.3's
package, bond diagram and board. Every mask changes. The specification
(Release 2.0 implementation) describes the gates, and the gated synthesis,
the checks before layout and the predicted power are recorded in
``runs/low_power_1.rst``.

The chip is **not signed off**. Sign-off of the new configuration ends
OPEN on the routing check's layer bar alone, which has a pending row as
for releases 1.0 to 1.3.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis puts a gate on each register enable of ``clk`` that at least
  4 bits share and that lies on no timing exception, at most 8 bits to a
  gate, with the kit's latch gate ``sg13g2_slgcp_1``. It uses the enables
  alone, with no power weight, so the gates follow from the RTL and the
  constraints. The ``spi_sclk``
  domain, the clock and reset unit, the request synchronizers, the
  ``clk_io`` registers at the pads and the MBIST unit are excepted, and the
  register file stays ungated because its enables lie under the
  ``spi_sclk`` bound.
- The scan stitch joins every gate's test enable to ``scan_en``, so every
  register shifts in shift mode. The chains are stitched anew and hold
  5,614 flops.
- Synthesis reads one added file of constraints, which lets the registers'
  clears count as timed so that the enables can be gated. The layout and
  sign-off read release 1.2's constraints files, without Revision C's
  added file.
- The gated synthesis has 31,565 cells against 36,519 in release 1.2's, and
  the starting utilization falls from 53.27% to 51.85%.
- ``make signoff`` builds release 2.0 and runs its configuration and own
  checks, then rebuilds release 1.2's and Revision C's layouts and holds
  them to release 1.3's hashes. ``make signoff-1.3`` runs release 1.3's two
  configurations. CI runs the bench once, on release 2.0's configuration,
  and the new layout through global placement.

Unchanged: the function, every register and ``REVISION`` (0x03), the
testbench, the outline of 2,234 um by 2,234 um, the pad ring and pad order,
the LEF pins, the spare grid of 44 groups (none used) and the MBIST unit
with its own gate.

Compatibility
~~~~~~~~~~~~~

Release 2.0 replaces release 1.3 in the same package, bond diagram and
board. Software sees the same chip, ``REVISION`` included, and the parts
are told apart by their marking. The test program needs new scan patterns
and a new chain list from release 2.0's final netlist, because the chains
are stitched anew and a gated register captures only while its enable is
on. Wafers held for release 1.3 cannot be finished as release 2.0, since
the base layers change too. The integration notes (Release 2.0) give the
hand-off views and the timing of the gates.

Results
~~~~~~~

The gate counts, checks before layout and predicted power come from
``runs/low_power_1.rst``, the utilization from the floorplan stage of the
layout, the clock-gate checks from ``make lp-clock-gates``, and the rest
from the release run of the release commit (``runs/release_2_0.rst``),
whose layout differs from the second layout's record run by 11 noise
buffers, and the project's own checks on it.

=========================================  ==============================
check                                      result
=========================================  ==============================
clock gates                                457, for 3,189 of 5,526
                                           register bits, 4 to 8 bits a
                                           gate
cells after synthesis                      31,565 (36,519 in release 1.2)
starting utilization                       51.85% (53.27% in release 1.3)
equivalence with the RTL, placed netlist   proved, gates read as enables
sign-off's rtl check, gated synthesis      every register proved but
                                           channel 0's ``crc_good``, which
                                           the project proves on its framer
scan shift on the placed netlist           pass, every test enable on
                                           ``scan_en``
gated bits idle at the peak workload       0.895 of the edges
core power at the peak workload            21.9 mW predicted (20.97 to
                                           24.69), goal at most 26.0 mW
clock-gate checks                          met in every mode and corner,
                                           worst enable setup +5.357 ns
                                           and hold +0.192 ns
setup slack, worst mode (slow, 5% OCV)     +1.3034 ns
hold slack, worst mode (fast)              +0.0889 ns
power at the peak workload (typical)       34.17 mW, 22.73 mW in the core
static drop at the peak workload           0.166% (VSS)
current density at 1.25 times peak         worst 12.8% of the limit
DRC, LVS                                   clean
stricter antenna deck                      no marker
=========================================  ==============================

Known issues
~~~~~~~~~~~~

- The routing check's layer bar counts the 48 signal port pins on the bond
  pads' TopMetal2 as nets above the signal layers. Release 2.0's
  configuration has the same pending row as releases 1.0 to 1.3, and the
  project's own layer check stands in.
- Ten gates (62 bits) never close: the two halves of each wobble PLL's
  ``half_count`` and of the slot timer's ``round_cycle``. These counters
  step every cycle, although their upper bits hold at 0.97 to 0.99 of the
  edges, so the gates cost their own power and save none.
- The output multiplexer's ``middle_*`` registers are open at every second
  edge, while their values hold at 0.96 to 0.98 of the edges. The
  multiplexer's gated bits are idle at 0.749 of the edges, against 0.977 at
  which they hold.
- The power figure is a prediction from release 1.3's layout and activity
  at the typical corner, with idle fractions measured at zero delay. It
  leaves out the new tree's balancing of gated and ungated leaves, new hold
  buffers, other placement and wiring, and sign-off's state-dependent clock
  energy of a flop at the open edges. If the tree kept all of its 8.40 mW,
  the prediction would be 24.8 mW, and with the 3.25 uW register floor as
  well 26.2 mW, over the goal.
- The idle fractions and the power figure come from the same workload, the
  peak one. No other workload was measured.
- Sign-off's rtl check leaves channel 0's ``crc_good`` to random runs on
  the gated synthesis (channel 2's on release 1.2). The project's proof on
  the framer cut out of the placed netlist proves it, with its planted
  fault caught.

Release 1.3
-----------

Release 1.3 is Revision C. It adds a global mask of interrupt causes,
``IRQ_CAUSE_ENABLE`` at 0x0E (reset 0x7C), and reads ``REVISION`` as 0x03.
A channel now requests the interrupt only for the sticky bits whose cause
is enabled, while ``IRQ_STATUS`` and every other register keep release
1.2's meaning, so a host that leaves the mask at its reset value sees
release 1.2's chip apart from the two registers. The specification
(Interrupt) and the interface give the rules.

It is built as a metal-only change of release 1.2: the new logic is 76 of
release 1.2's spare cells joined in metal, no cell is added, removed, moved
or resized, and the masks below Metal1 equal release 1.2's. Wafers held
before the first metal can be finished as Revision C with new Metal1 to
Metal5 and Via1 to Via4 masks. The stage, its mapping and its checks are
recorded in ``runs/revision_c_1.rst``, and the release commit is tagged
``release-1.3``, with its release run from a clean checkout in
``runs/release_1_3.rst``.

The chip is **not signed off**, with the same open item as release 1.2:
the routing check counts the 48 signal port pins on the bond pads'
TopMetal2 as nets above the signal layers, and the project's own layer
check stands in.

Results
~~~~~~~

The figures come from the release run of release 1.3 from a clean
checkout of the release commit (``runs/release_1_3.rst``), whose sign-off
of Revision C ended SIGNOFF OPEN on the item above alone.

=========================================  ==============================
check                                      result
=========================================  ==============================
cells added, removed, moved, resized       none (76 spare cells joined)
masks below Metal1                         equal to release 1.2's
setup slack, worst mode (slow, 5% OCV)     +1.444 ns
hold slack, worst mode (fast)              +0.0818 ns
crosstalk delay bound, setup / hold        +1.208 / +0.0685 ns
crosstalk noise bound                      no net over its threshold,
                                           worst at 97% in ngspice
power at the peak workload (typical)       45.91 mW
static drop at the peak workload           0.236% (VSS)
current density at 1.25 times peak         11.6% of the LEF limit at worst
DRC, LVS                                   clean, no waiver
stricter antenna deck                      no marker
equivalence with the synthesized netlist   proved
testbench, coverage                        12 runs, 98.3% of lines
=========================================  ==============================

Release 1.2
-----------

Release 1.2 is Revision B of Berneray-CIRC, as in release 1.1, with the
crosstalk on its layout analyzed and repaired. The RTL, the registers, the
pads and the outline are those of release 1.1, and the chip behaves the
same. The release commit is tagged ``release-1.2`` (8069da3), and the
figures below come from its release run from a clean checkout
(``runs/release_1_2.rst``).

The chip is **not signed off**. The one open item is the same as in
release 1.1: the routing check counts the 48 signal port pins on the bond
pads' TopMetal2 as nets above the signal layers, and the project's own
layer check stands in.

Results
~~~~~~~

=========================================  ==============================
check                                      result
=========================================  ==============================
setup slack, worst mode (slow, 5% OCV)     +1.442 ns
hold slack, worst mode (fast)              +0.0820 ns
crosstalk delay bound, setup / hold        +1.207 / +0.0685 ns
crosstalk noise bound                      no net over its threshold,
                                           worst at 97% in ngspice
power at the peak workload (typical)       45.91 mW
static drop at the peak workload           0.236% (VSS)
current density at 1.25 times peak         11.6% of the LEF limit at worst
DRC (863 rules), LVS                       clean, no waiver
stricter antenna deck                      no marker
equivalence with the synthesized netlist   proved
equivalence with the RTL                   17,331 of 17,332 points proved
                                           by sign-off, channel 2's
                                           ``crc_good`` by the project
scan shift, four chains                    1,402 to 1,403 flops, pass
MBIST on the final netlist                 pass, both planted stuck bits found
spare reach                                145.1 um at worst (150 allowed)
standard cells after the ECO               43,195 (42,885 in release 1.1)
=========================================  ==============================

All twelve testbench runs passed on the RTL and on the synthesized and
final netlists, coverage is 98.3% of lines and 97.6% of branches, and
sign-off's mutants are caught 29 of 30 and 15 of 20 in control logic, as
in release 1.1.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO pads every hold end that the crosstalk delay bound would make
  fail. On release 1.1 one SRAM data input was 15 ps short under it.
- 213 nets that a neighbour could pull past a receiver's threshold get a
  four-unit buffer behind their driver, one driver is upsized and one long
  net gets a second buffer at its loads.
- Channel 2's ``crc_good`` is proved equal to the RTL on its framer, where
  release 1.1 rested it on random runs.

Known risks
~~~~~~~~~~~

The crosstalk bounds count no timing windows and take each neighbour at
its victim's slew for delay. A much faster neighbour could take two SRAM
BIST address inputs an estimated 44 ps under zero hold, which was not
refined. The other risks of release 1.1 stand: a different bit order,
frame length or field layout of the ATIP frame needs new logic, and the
spare cells have not been used.

Release 1.1
-----------

Release 1.1 is Revision B of Berneray-CIRC. It lets software correct the
ATIP check and leaves spare cells for a later fix in metal, in release
1.0's die of 2,234 um by 2,234 um, pad ring and SRAM rows. Everything else
behaves as in release 1.0, and with ``ATIP_CONTROL`` at its reset value the
chip checks ATIP frames exactly as release 1.0 does. The RTL is the one
frozen at commit 9eb4d7e (``runs/rtl_freeze_b.rst``), and the release commit is
tagged ``release-1.1`` (71cabc1). The figures below come from the Revision B
record run (``runs/signoff_6.rst``) on the layout of commit 4c63a3d, and the
release run from a clean checkout of the release commit
(``runs/release_1_1.rst``) gave the same.

The chip is **not signed off**. The one open item is the same as in
release 1.0: the routing check counts the 48 signal port pins on the bond
pads' TopMetal2 as nets above the signal layers, and the project's own
layer check stands in. It finds no signal or clock wire or via above
Metal5.

Deliverables
~~~~~~~~~~~~

The views are the same kinds as in release 1.0, rebuilt from the Revision B
layout. The integration notes give the make target and file of each.

Results
~~~~~~~

=========================================  ==============================
check                                      result
=========================================  ==============================
setup slack, worst mode (slow, 5% OCV)     +1.442 ns
hold slack, worst mode (fast)              +0.0746 ns
power at the peak workload (typical)       45.90 mW
static drop at the peak workload           0.236% (VSS)
current density at 1.25 times peak         11.6% of the LEF limit at worst
DRC (863 rules), LVS                       clean, no waiver
stricter antenna deck                      no marker
equivalence with the synthesized netlist   proved
equivalence with the RTL                   17,331 of 17,332 points proved
scan shift, four chains                    1,402 to 1,403 flops, pass
MBIST on the final netlist                 pass, both planted stuck bits found
spare reach                                145.1 um at worst (150 allowed)
starting utilization                       53.27%
=========================================  ==============================

The one compare point against the RTL that is not proved, channel 2's
``crc_good``, showed no difference in 64 random runs of 20,000 cycles. In
the same run all twelve testbench runs passed, the ATIP registers'
``atip_custom`` among them, and on the synthesized and final netlists too.
Coverage is 98.3% of lines and 97.6% of branches, and sign-off's mutants
are caught 29 of 30 and 15 of 20 in control logic, with each survivor
caught by a unit testbench or proved to change no output.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Registers 0x07 to 0x0C program the ATIP check: the CRC generator, a mask
  on the received check bits, which also covers an inverted check and a
  non-zero start value, and the sync pattern. They take writes only while
  all four channels are in soft reset. ``ATIP_CONTROL`` selects them, and
  each framer then runs a bit-serial CRC register, judged in the same
  cycle as the fixed check.
- ``REVISION`` (0x0D) reads 0x02.
- 44 groups of spare cells, 896 cells and 268 tie cells, are placed and
  fixed over the band and the columns. The 88 spare flops are on the clk
  tree and in the scan chains, which now hold 5,609 flops, and the SPI
  output register, the one falling-edge flop, now heads chain 0.
- The floorplan keeps release 1.0's outline, so starting utilization rises
  from 51.96% to 53.27%. Setup slack rose from 1.328 to 1.442 ns and power
  from 44.92 to 45.90 mW.

Known risks
~~~~~~~~~~~

A different bit order, frame length or field layout of the ATIP frame is
not covered by the registers and would need new logic. The spare cells
have not been used, since the metal-only ECO stage is not built. Crosstalk
delay and noise are not analyzed. The integration notes list these and the
other open items with what each correction costs, and the README's known
weaknesses say what was not run.

Release 1.0
-----------

Release 1.0 is the first hand-off of Berneray-CIRC, the four-channel CD-R/RW
ATIP and EFM/CIRC decoder in IHP SG13G2 at 100 MHz. It is one flat die of
2,234 um by 2,234 um with its own ring of 66 pads, eight 1024x16 SRAMs, seal
ring and fill. The RTL is the one frozen at commit 0ee8d7f. The figures below
come from the release run, ``make signoff`` from a clean checkout of the
release commit 5999e18 with the whole sign-off and the project's own checks
(``runs/release_1.rst``).

The chip is **not signed off**. Sign-off gives SIGNOFF OPEN with one open
item, and ``signoff run --release`` fails on that item alone. Its routing check counts the chip's 48 signal port pins, which the
layout draws on each bond pad's TopMetal2, as nets above the signal layers.
We hold that to be a fault of the check for a wire-bonded chip, so the item
stays on the pending list with its reason, and the project's own layer check
stands in. It finds no signal or clock wire or via above Metal5.

Deliverables
~~~~~~~~~~~~

Every view is rebuilt by ``make signoff`` from a clean checkout. The
integration notes give the make target and file of each.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - routed chip with pads, bond pads, SRAMs, seal ring and fill
   * - LEF
     - abstract with the 52 pins on the bond pads' TopMetal2
   * - Liberty
     - func and shift models at the slow, typical and fast corners
   * - Netlists
     - the final netlist with every cell, and one without the pad ring's corners and fillers
   * - SPEF
     - one per corner
   * - SDC
     - func, shift and mbist

Results
~~~~~~~

=========================================  ==============================
check                                      result
=========================================  ==============================
setup slack, worst mode (slow, 5% OCV)     +1.328 ns
hold slack, worst mode (fast)              +0.074 ns
throughput, four channels at 16x           200 cycles a frame (212 allowed)
power at the peak workload (typical)       44.92 mW
static drop at the peak workload           0.23% (VSS)
current density at 1.25 times peak         14.1% of the LEF limit at worst
DRC, LVS                                   clean, no waiver
stricter antenna deck                      no marker
equivalence with the RTL                   proved
testbench, 11 runs and 22 gate-level runs  all pass
coverage                                   98.2% of lines, 97.5% of branches
=========================================  ==============================

Changes since the last hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The I/O clock divider is clocked from the clk pad's net, next to the root
  of the clk tree. The clk_io registers now follow the clk registers by
  0.53 ns at the slow corner instead of 1.86 ns, and the flow inserts about
  100 fewer hold buffers.
- The ECO stage repairs hold with a 0.05 ns margin, which took the worst
  hold slack at the SRAM inputs from 0.038 to 0.074 ns.
- Every timing exception names only the pins and registers of its reason,
  and the specification gives each one's endpoint count.
- The hand-off Liberty models carry the 5% derate on their output arcs and
  are held to within 10 ps of the chip's own timing. A shift-mode model per
  corner is new.
- The die outline of 4,990,756 um2 is a sign-off goal, and it is met.

Known risks
~~~~~~~~~~~

The ATIP CRC-14 generator, its inversion and the ATIP sync pattern are
assumptions that were not checked against the recordable-disc standard. If
one of them is wrong, no EFM frame gets a valid time tag, and a correction
would need new base layers. Crosstalk delay and noise are not analyzed. The
integration notes list these and the other open items, and the README's
known weaknesses say what was not run.
