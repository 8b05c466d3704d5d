Release 1.3 runs
================

Every run below started from a fresh clone at the release commit 26c97e3 (tag ``release-1.3``), with an
empty build folder and a bare environment in which only the tool and kit paths were set. The first
``make signoff`` and ``signoff run --release`` ran on one machine. That machine was shut down while the
first ``make signoff`` was still running the revision's own checks, which ended it. A second ``make
signoff``, on the machine that replaced it, ran to its end (last section).

``make signoff``
----------------

``make signoff`` as written synthesized the frozen Revision B RTL and built release 1.2's layout stage
by stage to its GDS and views, ran release 1.2's whole sign-off and every own check with its planted
faults on that layout, then built Revision C: the patched copy and its synthesis, the ECO stage on
release 1.2's routed database, the revision's GDS and views, its whole sign-off, and every own check
on its layout with the coupling stage's noise comparison, the BIST address refinement, the timing of
the new paths and the mask comparison.

Release 1.2's routed DEF came out byte for byte as in the release 1.2 run (sha256 a819e12a...), and
the revision's DEF byte for byte as in the working build's record run at 38a4e29 (sha256
a1e8d5f8...).

Release 1.2's configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        63 of 63 items passed, 139 s
   OPEN  routing      5 of 6 items passed, 545 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  lvs          24 of 24 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 2996 s
   PASS  faults       11 of 11 items passed, 125 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN berneray (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, levels

Every other check passed. The lock check had nothing to compare, because the locked limits were not
beside this clone when the run started. They were put there before the revision's run, and
``signoff run signoff/berneray.toml --only lock`` in the same checkout then passed 2 of 2 items. The
record check found every figure within its tolerance of release 1.2's rows: setup +1.4421 ns, hold
+0.0820 ns, 45.91 mW, static drop 0.236%, 1,842 mm of wire, DRC 863 rules with no marker. The fault
check planted 11 mutants, six more than in release 1.2's run (Second mutant draw in
``runs/revision_c_1.rst``).

Every own check passed on release 1.2's layout, with every planted test::

   antenna: PASS, 0 markers on 0 gates, 0 over the limit, 0 within 220, 0 run problems
   spare reach: PASS, worst 145.1 um, within 150 um
   crosstalk noise: PASS, 125394 net-corners, worst _29268_ at fast 0.604 V against 0.537 V
   crosstalk delay: PASS, worst setup 1.2071 ns, worst hold 0.0685 ns under the bound, 0 faults, 11 s

with scan, MBIST, four-state, current density, TopMetal2 spacing, clocks, signal layers and the
``crc_good`` proof with its planted fault.

Revision C's configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        63 of 63 items passed, 153 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  frozen       5 of 5 items passed, 275 s
   OPEN  routing      5 of 6 items passed, 534 s
   PASS  rtl          6 of 6 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  lvs          24 of 24 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 116 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN berneray_c (not signed off): 31 passed; open: routing; not applicable: rebuilt, levels

Every other check passed. Frozen found 0 cells added, removed, moved or resized and 177 nets rerouted.
The rtl check proved all 5,526 registers and 17 outputs against the patched RTL, and the record check
found every figure within its tolerance of the rows that the working build's record run wrote:

==========================================  ======================  ==============================
figure                                      release 1.2             Revision C
==========================================  ======================  ==============================
setup slack, worst mode (slow)              +1.4421 ns              +1.4437 ns
hold slack, worst mode (fast)               +0.0820 ns              +0.0818 ns
power at the peak workload (typical)        45.91 mW                45.91 mW
static drop (VSS)                           0.236%                  0.236%
signal wire                                 1,842 mm                1,863 mm
exceptions, excepted endpoints              17, 1,288               19, 1,308
DRC (863 rules), LVS                        0 markers, clean        0 markers, clean
coverage (lines / branches)                 98.3% / 97.6%           98.3% / 97.6%
mutants (all / control)                     96.7% / 75%             96.7% / 75%
checks passed                               29 (lock not run)       31
==========================================  ======================  ==============================

The testbench's twelve runs took 41 s in this run, and sign-off noted that more than 40 s makes its
gate-level and mutant runs slow; in the working build they had taken 34 s.

Own checks on the revision's layout, in the same ``make signoff``, passed as far as this record
goes::

   scan: PASS
   mbist: PASS
   fourstate: PASS
   current density: PASS
   tm2 spacing: PASS
   clocks: PASS
   PASS no signal or clock wire or via above Metal5
   antenna: PASS, 0 markers on 0 gates, 0 over the limit, 0 within 220, 0 run problems
   spare reach: PASS, worst 145.1 um, within 150 um

The revision's crosstalk bounds, the ``crc_good`` proof, the planted tests, the coupling stage's
comparison, the BIST address refinement, the timing of the new paths and the mask comparison were
still running when the machine was shut down, so this ``make signoff`` has no exit status and no result
for them. The second ``make signoff`` below ran every one of them, and each passed.

``signoff run --release``
-------------------------

In the same folder, once the revision's whole sign-off of ``make signoff`` had ended and while its own
checks went on, ``signoff run signoff/berneray_c.toml --release --out build/signoff/release_c`` ran
once. It took 30 minutes and exited 1::

   PASS  frozen       5 of 5 items passed, 299 s
   FAIL  routing      5 of 6 items passed, 547 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  drc          3 of 3 items passed, 1458 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 864 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          24 of 24 items passed, 1638 s
   PASS  faults       11 of 11 items passed, 122 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL berneray_c (not signed off): 31 passed; failed: routing; not applicable: rebuilt, levels

As for releases 1.0 to 1.2, the release bars take no pending row, so the one open item of ``make
signoff`` fails there: the routing check's layer bar, which counts the chip's 48 signal port pins on
the bond pads' TopMetal2 as nets above Metal5. No other check failed, and its slack figures equal those
of ``make signoff`` (+1.4437 ns setup, +0.0818 ns hold). The release run ran 591 DRC rules and ``make
signoff`` the 863 that include the kit's extra rules, both with no marker. Release 1.3 therefore stands
with that item open, and the design is not signed off while it stands.

The release script was stopped after the revision's whole sign-off so that the release run could start
beside the remaining own checks, which ``make signoff`` went on with until the machine was shut down.

Second ``make signoff``
-----------------------

On the replacing machine, a fresh clone of the tag with the locked limits beside it ran ``make
signoff`` alone from 04:05 to 07:21 UTC on 27 December (3 hours 16 minutes) and exited 0. Both routed
DEFs again came out byte for byte as above (sha256 a819e12a... for release 1.2, a1e8d5f8... for
Revision C).

Release 1.2's configuration ended ``SIGNOFF OPEN berneray (not signed off): 30 passed; open: routing;
not applicable: frozen, rebuilt, levels``. The lock check passed 2 of 2 items this time, and the record
check passed 16 of 16 with setup +1.4421 ns, hold +0.0820 ns, 45.91 mW and 1,842 mm of wire. DRC took
2,076 s.

Revision C's configuration ended ``SIGNOFF OPEN berneray_c (not signed off): 31 passed; open: routing;
not applicable: rebuilt, levels``, with frozen at 0 cells added, removed, moved and resized and 177 nets
rerouted, setup +1.4437 ns, hold +0.0818 ns, 45.91 mW, static drop 0.236%, 1,863 mm of wire, 19
exceptions over 1,308 endpoints, coverage 98.3% of lines and 97.6% of branches, mutants 29 of 30 and 15
of 20, faults 11 of 11 and record 16 of 16. The routing check's layer bar was the only open item in
both, as before: sign-off is still at version 1.6d, and the item stays a 'tool:' row. The testbench's
RTL runs took 26.8 s, and sign-off made no note of their length.

Every own check and planted test passed on both layouts. On release 1.2's they were as in the first
run. On the revision's::

   scan: PASS
   mbist: PASS
   fourstate: PASS
   current density: PASS
   tm2 spacing: PASS
   clocks: PASS
   PASS no signal or clock wire or via above Metal5
   antenna: PASS, 0 markers on 0 gates, 0 over the limit, 0 within 220, 0 run problems
   spare reach: PASS, worst 145.1 um, within 150 um
   crosstalk noise: PASS, 125589 net-corners, worst _29268_ at fast 0.604 V against 0.537 V
   crosstalk delay: PASS, worst setup 1.2077 ns, worst hold 0.0685 ns under the bound, 0 faults, 9 s
   noise compare: 103 nets over the bound on the revision, 103 on release 1.2, 103 on both
   noise compare: PASS, no rerouted net and no net beyond release 1.2's list
   crosstalk refine: PASS, 0 faults, 32 s
   masks that change: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   masks below Metal1: PASS

The proof of ``crc_good`` on channel 2's framer passed, and its planted gate gave the difference at
``crc_good`` that the target needs. These ran with the planted tests of scan, MBIST, four-state, current density, layers, antenna, spare reach, both
crosstalk bounds, clocks, the refinement (``A_BIST_ADDR[0]`` fell to -0.0244 ns with a faster
neighbour planted), the mask comparison (14 cases) and the noise comparison (6 cases). The two
``A_BIST_ADDR[0]`` ends of deinterleaver 1 refined to +0.1714 and +0.1766 ns in every mode. The new
paths' worst ends were +4.174 ns on the ``spi_sclk`` bound into ``read_data[5]`` and +6.984 ns into
``irq`` for setup, and +0.198 ns into ``irq`` and +0.282 ns into mask flop ``spare_5_sdfrbpq_0`` for
hold.
