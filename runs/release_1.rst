Release 1.0 runs
================

Both runs started from a fresh clone at the release commit 5999e18 (tag ``release-1.0``), with an empty
build folder and a bare environment in which only the tool and kit paths were set.

``make signoff``
----------------

``make signoff`` as written synthesized the frozen RTL, built the layout stage by stage, the GDS and
the hand-off views, ran the whole ``signoff run`` and then the project's own checks, and exited 0 after
62 minutes (DRC ended 33 minutes into the sign-off run, and the stricter antenna deck took 19 minutes
of the own checks). The synthesized netlist and the routed DEF came out byte for byte equal to those of
``runs/signoff_5.rst``. The GDS differs from that run's only in the date stamps of its library and cell
headers (288 records, compared record by record), and every own check printed the same figures.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  grid         11 of 11 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 42 s
   PASS  bench        15 of 15 items passed, 65 s
   PASS  slack        63 of 63 items passed, 88 s
   PASS  clocks       21 of 21 items passed, 120 s
   PASS  gatesim      22 of 22 items passed, 273 s
   PASS  power        4 of 4 items passed, 356 s
   OPEN  routing      5 of 6 items passed, 368 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  ir           2 of 2 items passed, 443 s
   PASS  lvs          24 of 24 items passed, 895 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 6 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN berneray (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The checks not shown (parasitics, electrical, corners, equiv, crossings, macros, constrained, sdc,
exceptions, coverage, rtl, mutants) passed as well. Against ``runs/signoff_5.rst`` one more check
passed: the record check found the 16 main figures equal to ``runs/signoff.csv``.

========================================  ==============  ==============
figure                                    signoff_4       this run
========================================  ==============  ==============
setup slack, worst mode (slow)            1.294 ns        1.328 ns
hold slack, worst mode (fast)             0.053 ns        0.074 ns
power at the peak workload (typical)      44.79 mW        44.92 mW
static drop, VDD / VSS                    0.19 / 0.23%    0.20 / 0.23%
cell area                                 668,748 um2     666,939 um2
signal wire                               1,732 mm        1,741 mm
exceptions, excepted endpoints            12, 1,226       17, 1,108
checks passed                             29              30
========================================  ==============  ==============

Own checks, all passed: scan shift (four chains of 1,357 flops, 5,428 loaded and unloaded), MBIST on
the final netlist (clean, and both planted stuck bits reported), the four-state run, current density
at 1.25 times the peak power (worst Metal1 at 14.1% of the limit, 4.5 to 7.8 mA a pad), TopMetal2
spacing, clocks and utilization, signal layers (no signal or clock wire or via above Metal5), and the
stricter antenna deck::

   antenna: PASS, 0 markers on 0 gates, 0 over the limit, 0 within 220, 0 run problems

``make picture`` in the same checkout then drew ``doc/layout.png`` byte for byte as committed.

``signoff run --release``
-------------------------

Then, in the same folder, ``signoff run signoff/berneray.toml --release`` once. It took 19 minutes and
exited 1::

   FAIL  routing      5 of 6 items passed, 479 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  drc          3 of 3 items passed, 1084 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 864 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL berneray (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

The release bars take no pending row, so the one open item of ``make signoff`` fails there: the
routing check's layer bar, which counts the chip's 48 signal port pins on the bond pads' TopMetal2 as
nets above Metal5. No other check failed, and the figures equal those of ``make signoff``. The release
therefore stands with that item open, and the design is not signed off while it stands.

Two notes of the release run's DRC are not judged anywhere else. The kit's extra rules were not run
there, because the command leaves them out of a release above 10,000 cells. A whole run outside
``--release`` runs them: the record run of ``runs/signoff_5.rst`` (4a0ca01, whose routed DEF the
release reproduced byte for byte) reports ``ran 863 KLayout rules, density`` with six extra decks
(``drc/extra0.drc`` to ``extra5.drc``) beside the main ones and no marker, against 591 rules in the
``--release`` run. The release's own ``make signoff`` ran them as well, which its 2,007 s of DRC
against 1,084 s shows, but its report was emptied when ``--release`` ran in the same folder, so its
rule count was not kept. The 864 markers where a bond pad meets its I/O cell lie inside the kit's own
cells, which are black boxes to the check, and were not counted. We did not look into them further.
