Release 1.1 runs
================

Both runs started from a fresh clone at the release commit 71cabc1 (tag ``release-1.1``), with an empty
build folder and a bare environment in which only the tool and kit paths were set.

``make signoff``
----------------

``make signoff`` as written synthesized the frozen Revision B RTL, built the layout stage by stage
with the spare groups in the fixed outline, the GDS and the hand-off views, ran the whole ``signoff
run`` and then the project's own checks, and exited 0 after 65 minutes (DRC ended 37 minutes into the
sign-off run, and the stricter antenna deck took about 20 minutes of the own checks). The synthesized
netlist and the routed DEF came out byte for byte equal to those of the Revision B record run
(``runs/signoff_6.rst``), and every figure of its report equals that run's but the bench's simulation
time. ``make picture`` in the same checkout drew ``doc/layout.png`` byte for byte as committed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  grid         11 of 11 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  slack        63 of 63 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  clocks       21 of 21 items passed, 211 s
   PASS  gatesim      24 of 24 items passed, 398 s
   OPEN  routing      5 of 6 items passed, 438 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  power        4 of 4 items passed, 460 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 681 s
   PASS  rtl          7 of 7 items passed, 790 s
   PASS  lvs          24 of 24 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 2235 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 17 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN berneray (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The checks not shown (equiv, crossings, parasitics, electrical, macros, corners, sdc, exceptions,
constrained) passed as well. The record check found the main figures equal to ``runs/signoff.csv``,
which the record run wrote, and the fault check caught all five planted faults, the deinterleaver's
new one among them. DRC reports ``ran 863 KLayout rules, density``: outside ``--release`` the kit's
extra rules run, and none gave a marker. This time the report of ``make signoff`` was copied aside
before the release run, so it is kept.

=========================================  ====================  ==============================
figure                                     release 1.0           release 1.1
=========================================  ====================  ==============================
synthesized cells (sign-off's count)       35,651                36,427
standard cells after the ECO               40,703                42,885 (1,164 spare and tie)
cell area                                  666,939 um2           698,907 um2
starting utilization                       51.96%                53.27%, same outline
setup slack func / shift / mbist (slow)    1.328 / 1.857 / 1.328 1.442 / 1.814 / 1.442 ns
hold slack, every mode (fast)              0.074 ns              0.075 ns
power at the peak workload (typical)       44.92 mW              45.90 mW
static drop, VDD / VSS                     0.196 / 0.232%        0.198 / 0.236%
signal wire                                1,741 mm              1,838 mm
exceptions, excepted endpoints             17, 1,108             17, 1,288
scan chains                                4 of 1,357            1,402, 1,402, 1,402, 1,403
checks passed                              30                    30
=========================================  ====================  ==============================

``runs/signoff_6.rst`` explains each figure that got worse.

Own checks, all passed: scan shift (chains of 1,402, 1,402, 1,402 and 1,403 flops, 5,609 loaded and
unloaded), MBIST on the final netlist (clean, and both planted stuck bits reported), the four-state
run, current density at 1.25 times the peak power (worst Metal1 at 11.6% of the limit, 4.5 to 7.9 mA a
pad), TopMetal2 spacing, clocks and starting utilization (53.27%), signal layers (no signal or clock
wire or via above Metal5), the stricter antenna deck and the spare reach::

   antenna: PASS, 0 markers on 0 gates, 0 over the limit, 0 within 220, 0 run problems
   spare reach: PASS, worst 145.1 um, within 150 um

``signoff run --release``
-------------------------

Then, in the same folder, ``signoff run signoff/berneray.toml --release --out build/signoff/release``
once. It took 18 minutes and exited 1::

   FAIL  routing      5 of 6 items passed, 433 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  drc          3 of 3 items passed, 921 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 864 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  faults       5 of 5 items passed, 25 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL berneray (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

As for release 1.0, the release bars take no pending row, so the one open item of ``make signoff``
fails there: the routing check's layer bar, which counts the chip's 48 signal port pins on the bond
pads' TopMetal2 as nets above Metal5. No other check failed. The release run ran 591 DRC rules, and
the ``make signoff`` run before it the 863 that include the kit's extra rules, both with no marker.
The 864 markers where a bond pad meets its I/O cell lie inside the kit's own cells and were not
counted, as in release 1.0. Release 1.1 therefore stands with that item open, and the design is not
signed off while it stands.
