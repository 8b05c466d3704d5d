``make signoff`` from a clean checkout
======================================

``make signoff`` as written, at commit b35c68c, in a fresh clone with an empty build folder and a
bare environment (only the tool and kit paths set). It synthesized the frozen RTL, built the layout
stage by stage to the GDS and the hand-off views, ran the whole ``signoff run``, then the project's
own checks, and exited 0 after 43 minutes. DRC, the last check to end, finished 37 minutes into the
sign-off run. The synthesized netlist and the routed
DEF came out byte for byte equal to those of the working build, so the layout repeats from the
committed files alone.

Excerpt of the report:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  grid         11 of 11 items passed, 60 s
   PASS  bench        14 of 14 items passed, 72 s
   PASS  slack        63 of 63 items passed, 92 s
   PASS  crossings    14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  gatesim      20 of 20 items passed, 313 s
   PASS  power        4 of 4 items passed, 398 s
   OPEN  routing      5 of 6 items passed, 400 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  ir           2 of 2 items passed, 508 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  lvs          24 of 24 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 2216 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN berneray (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

(The other checks, electrical, corners, parasitics, macros, exceptions, clocks, constrained and sdc,
passed too.) Against ``signoff_3`` one more check passed: the record check compared the 16 main
figures with ``runs/signoff.csv`` and found them all within their bounds. The figures are the same as
that run's: setup slack 1.294 ns (func, slow) and hold slack 0.053 ns (func, fast), power 44.79 mW,
static drop 0.23% (2.75 mV), 40,850 placed cells, 1,732 mm of signal wire, no router or DRC
violation, coverage 98.1% of lines and 97.4% of branches, mutants 28 of 30 and 16 of 20.

The one open item is the same. The routing check's top_layer counts the 48 port nets, whose only
shapes above Metal5 are the bond pads' and pad cells' own pins. It was tried again with sign-off
1.6d, alone first (``--only routing``) and then in this run, with the same result, and it stays on
the pending list as a fault of the check. The project's layer check found no signal or clock wire or
via above Metal5.

Own checks, all passed on this layout: scan shift through the four chains of 1,357 flops (5,428
flops loaded and unloaded), MBIST on the final netlist (clean, and both planted stuck bits reported),
the four-state run (267,650 clk edges, no unknown control output), TopMetal2 spacing (closest wide
neighbour 5.0 um), clock insertion and skew, starting utilization 51.97%, signal layers, and current
density at 1.25 times the peak workload's power (worst Metal1 at 15.8% of the limit, 4.4 to 7.7 mA
a supply pad).

This run's configuration had no planted faults and its bench ten runs. The faults for the answered
mutants and the eleventh run (atip_window) came after it; ``runs/mutants_2.rst`` records the run of
those checks, which passed.
