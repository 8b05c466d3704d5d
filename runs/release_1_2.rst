Release 1.2 runs
================

Both runs started from a fresh clone at the release commit 8069da3 (tag ``release-1.2``), with an empty
build folder and a bare environment in which only the tool and kit paths were set.

``make signoff``
----------------

``make signoff`` as written synthesized the frozen Revision B RTL, built the layout stage by stage,
the ``coupling`` stage and the ECO with its noise, last-repair and crosstalk rounds among them, the
GDS and the hand-off views, ran the whole ``signoff run``, then the project's own checks and their
planted faults, and exited 0 after 89 minutes. The flow's ``coupling`` stage took about 8 of them, DRC
ended 34 minutes into the sign-off run, and the stricter antenna deck took about 20 minutes of the
own checks. The routed DEF came out byte for byte equal
to the one of the working build on which the crosstalk record's final figures were measured
(``runs/crosstalk_1.rst``). ``make picture`` in the same checkout afterwards drew ``doc/layout.png``
byte for byte as committed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  grid         11 of 11 items passed, 80 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  slack        63 of 63 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  clocks       21 of 21 items passed, 211 s
   PASS  power        4 of 4 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 426 s
   OPEN  routing      5 of 6 items passed, 430 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  ir           2 of 2 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  rtl          7 of 7 items passed, 713 s
   PASS  lvs          24 of 24 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 2047 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 28 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN berneray (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The checks not shown (crossings, parasitics, electrical, corners, macros, sdc, constrained,
exceptions) passed as well. DRC ran 863 rules, the kit's extra rules among them, with no marker. The
record check found every main figure within its tolerance of ``runs/signoff.csv``, which release 1.1's
record run wrote, so the file was not renewed. The rtl check again proved 5,520 of the 5,521
registers' next states and left channel 2's ``crc_good`` to 64 random runs of 20,000 cycles. The
project's own proof of that register (``make equivalence-crc``) ran among the own checks below.

==========================================  ======================  ==============================
figure                                      release 1.1             release 1.2
==========================================  ======================  ==============================
synthesized cells (sign-off's count)        36,427                  36,427
standard cells after the ECO                42,885                  43,195
hold buffers / noise buffers                559 / 0                 655 / 214
cell area                                   698,907 um2             702,793 um2
final utilization                           58.79%                  58.96%
setup slack func / shift / mbist (slow)     1.442 / 1.814 / 1.442   1.442 / 1.814 / 1.442 ns
hold slack, worst mode (fast)               0.0746 ns               0.0820 ns
power at the peak workload (typical)        45.90 mW                45.91 mW
static drop, VDD / VSS                      0.198 / 0.236%          0.198 / 0.236%
signal wire                                 1,838 mm                1,842 mm
exceptions, excepted endpoints              17, 1,288               17, 1,288
crosstalk delay bound, setup / hold         1.208 / -0.015 ns       1.207 / 0.0685 ns
crosstalk noise, net-corners failing        38 (five refined)       0 (ten refined)
checks passed                               30                      30
==========================================  ======================  ==============================

Every figure that got worse comes from the 310 new cells: 96 more hold buffers from the ECO's
crosstalk round and 214 noise buffers. They add 3,886 um2 of cell area, 0.17 points of utilization,
0.01 mW of power at the peak workload and 4.7 mm (0.26%) of signal wire, most of it the short stubs
from each weak driver to its buffer. No setup figure moved by more than 0.1 ps, and sign-off's hold
slack improved because the crosstalk round also pads ends that sign-off's own timing sees as
narrow.

Own checks, all passed: scan shift (chains of 1,402, 1,402, 1,402 and 1,403 flops, 5,609 loaded and
unloaded), MBIST on the final netlist (clean, and both planted stuck bits reported), the four-state
run, current density at 1.25 times the peak power (worst Metal1 at 11.6% of the limit, 4.5 to 7.9 mA a
pad), TopMetal2 spacing, clocks and starting utilization, signal layers (no signal or clock wire or
via above Metal5), the stricter antenna deck, the spare reach, both crosstalk bounds and the proof of
channel 2's ``crc_good`` with its planted fault::

   antenna: PASS, 0 markers on 0 gates, 0 over the limit, 0 within 220, 0 run problems
   spare reach: PASS, worst 145.1 um, within 150 um
   crosstalk noise: PASS, 125394 net-corners, worst _29268_ at fast 0.604 V against 0.537 V
   crosstalk delay: PASS, worst setup 1.2071 ns, worst hold 0.0685 ns under the bound, 0 faults, 7 s

The noise line names the worst net by its bound, before SPICE. That net and the four others over their
bound at each corner were simulated and came out under their thresholds, the worst at 0.522 V
against 0.537 V. The equivalence checker proved the framer cut out of the final netlist equal to the
RTL and found the planted gate's difference at ``crc_good`` (its verdict lines are in the tools
notes). The planted faults of the own checks (``make own-tests``) then ran, and every check failed on each of
its planted cases and passed on its clean one, among them::

   crosstalk noise check tests: PASS
   test_crosstalk_delay: PASS, 175 capacitances on 14 nets made coupling, and the check failed on
   u_core.u_deinterleave_1.u_sram_b.u_macro/A_DIN[9]

``signoff run --release``
-------------------------

Then, in the same folder, ``signoff run signoff/berneray.toml --release --out build/signoff/release``
once. It took 18 minutes and exited 1::

   FAIL  routing      5 of 6 items passed, 414 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  drc          3 of 3 items passed, 919 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 864 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  faults       5 of 5 items passed, 46 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL berneray (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

As for releases 1.0 and 1.1, the release bars take no pending row, so the one open item of ``make
signoff`` fails there: the routing check's layer bar, which counts the chip's 48 signal port pins on
the bond pads' TopMetal2 as nets above Metal5. No other check failed, and its slack figures equal
those of ``make signoff`` (1.442 ns setup, 0.0820 ns hold). The release run ran 591 DRC rules, and the
``make signoff`` run before it the 863 that include the kit's extra rules, both with no marker. The
864 markers where a bond pad meets its I/O cell lie inside the kit's own cells and were not counted.
Release 1.2 therefore stands with that item open, and the design is not signed off while it stands.

CI (``.ci/run`` with an empty home folder) passed on a fresh clone of the release commit in 12.6
minutes.
