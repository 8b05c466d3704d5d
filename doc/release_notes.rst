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
===========  ========================================  ==========  ====================================================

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
