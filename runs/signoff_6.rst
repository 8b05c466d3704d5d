Revision B record run
=====================

``signoff run signoff/berneray.toml --record`` at commit 67be05f, on the Revision B layout that ``make
layout gds views`` built there: the Revision B RTL as frozen next (9eb4d7e), release 1.0's outline held
fixed, and the 44 spare groups. The routed DEF is byte for byte that of commit 4c63a3d. The commits
between changed comments of the constraints and settings, which the flow hashes, so it ran again and
gave the same DEF. The run took 41 minutes, 40 of them until DRC ended. With ``--record`` it wrote ``runs/signoff.csv`` and
compared nothing. The project's own checks ran on the same layout just before
(``make -k own-checks``), with sign-off's supply currents from a part run on the same layout.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  grid         11 of 11 items passed, 73 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  slack        63 of 63 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  clocks       21 of 21 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  power        4 of 4 items passed, 493 s
   OPEN  routing      5 of 6 items passed, 502 s
           fail top_layer: 48 nets above Metal5: clk on TopMetal2 at 1061.000 2129.000 um, ...
   PASS  ir           2 of 2 items passed, 575 s
   PASS  mutants      2 of 2 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 828 s
   PASS  lvs          24 of 24 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 2441 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 18 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN berneray (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The other checks (crossings, parasitics, electrical, corners, macros, constrained, sdc) passed too.
DRC ran 863 rules, the kit's extra rules among them, with no marker. The structure check found nothing
to allow in the spare cells, so they take no ``[[allow]]`` entry: a gate with tied inputs and an open
output drives no net. The rtl check proved 5,520 of the 5,521 registers' next states equal to the RTL.
The one left is channel 2's ``crc_good``, the register that the serial and the fixed check meet in,
and 64 random runs of 20,000 cycles found no difference in it. The faults check read the four planted
faults of the configuration when the run began; the fifth, for the deinterleaver's survivor
(``runs/mutants_3.rst``), was committed during the run.

Before and after
----------------

Release 1.0 is its release run (``runs/release_1.rst``) at 5999e18. Setup is at the slow corner and
hold at the fast one.

==========================================  ====================  ==============================
figure                                      release 1.0           Revision B
==========================================  ====================  ==============================
synthesized cells (sign-off's count)        35,651                36,427
logic cells, buffers and ties aside         33,923                34,703
standard cells after the ECO                40,703                42,885 (1,164 spare and tie)
cell area                                   666,939 um2           698,907 um2
utilization, starting / final               51.96% / 57.38%       53.27% / 58.79%
setup slack func / shift / mbist            1.328 / 1.857 / 1.328 1.442 / 1.814 / 1.442 ns
register to register on clk, func           1.571 ns              1.608 ns
hold slack, every mode                      0.074 ns              0.075 ns
hold buffers                                601                   559
power at the peak workload (typical)        44.92 mW              45.90 mW
static drop, VDD / VSS                      0.196 / 0.232%        0.198 / 0.236%
current density at 1.25x, worst             14.1% (Metal1)        11.6% (Metal1)
pad currents at 1.25x                       4.49 to 7.79 mA       4.54 to 7.92 mA
signal wire, vias                           1,741 mm, 299,758     1,838 mm, 312,460
exceptions, excepted endpoints              17, 1,108             17, 1,288
scan chains                                 4 of 1,357            1,402, 1,402, 1,402, 1,403
timed endpoints                             55,578                57,124
coverage, lines / branches                  98.2% / 97.5%         98.3% / 97.6%
mutants caught, all / control               28 of 30, 16 of 20    29 of 30, 15 of 20
==========================================  ====================  ==============================

The register-to-register slack of release 1.0 comes from ``make register-paths``' script on release
1.0's layout with the slow parasitics of ``runs/signoff_5.rst``, whose routed DEF the release run
reproduced. The hold buffers are the ECO's and repair's ``hold*`` cells in the final DEF.

Most of the changes are the design's own: the new logic and spares add the cells, area, registers,
scan flops and timed endpoints, and the 37 new register bits add 148 excepted endpoints under the
``spi_sclk`` bound into the register file. The figures that got worse are these:

- Shift-mode setup lost 43 ps on the ``spi_miso`` output (``runs/worst_paths.rst``). Repair left the
  SPI output register at its smaller size, whose slower edge the 16 mA pad turns into more delay than
  the register saves, and its clock comes 62 ps later. 1.81 ns remain, and no margin of the plan rests
  on it.
- Power rose by 0.98 mW (2.2%). 0.77 mW of it is in the registers, the 93 new ones and the 88 spare
  flops, which the tree clocks like any other, and 0.22 mW in the tree's buffers, 99 more leaves than
  release 1.0's. The static drop rose with it by 0.004 points, far inside the 1.6% that sign-off holds
  it to.
- Signal wire grew by 97 mm (5.6%). The spares' own tie nets take 8.4 mm of it, measured on the routed
  database. The rest comes with the new logic and a placement that works round 44 fixed groups, and we
  did not split it further. Global routing ended with 4 overflowed edges against release 1.0's 7, and
  the router left no violation.
- Control mutants caught fell from 16 of 20 to 15 of 20, because the draw follows the RTL and moved
  with it. Every survivor has an answer: two are proved to change no output, three are caught by unit
  benches as planted faults, and the new one (``runs/mutants_3.rst``) now is too.

Hold kept release 1.0's margin: the worst path moved to the BIST write data of channel 2's A SRAM,
at 0.075 ns. The current-density figure fell because it is the worst single rail segment, which
moved with the placement.

Own checks on the same layout, all passed: scan shift through chains of 1,402, 1,402, 1,402 and 1,403
flops (5,609 loaded and unloaded), MBIST (clean, and both planted stuck bits reported), the four-state
run (267,650 clk edges), current density at 1.25 times the peak power (worst Metal1 at 11.6% of the
LEF limit, 4.5 to 7.9 mA a pad), TopMetal2 spacing, clocks and starting utilization (53.27%, at most
55% in the fixed outline), signal layers, the stricter antenna deck (no marker) and the spare reach
(worst 145.1 um against 150 um).
