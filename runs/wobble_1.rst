Wobble unit: dropouts and position tags
=======================================

Two faults of the wobble unit, in every release up to 2.0, mended in one change
of the RTL at commit e2802e6 (release 2.1). The runs below are the unit's new
testbench (``make unit-wobble_atip_dropout``) on that RTL and on release 2.0's
wobble unit, with only an unused ``efm_locked`` input added to the older copy,
and the step sweep of ``make wobble-step-sweep``.

Dropouts
--------

With the wobble pin held still, no edge closes a half period, so the centre
keeps its value and the cells run free on it. The centre's step was
``difference >>> 7``, which rounds towards minus infinity, so the centre sat
about half a cycle under the mean half period, and the cell length
``(7 x centre) >> 7`` truncated another fraction. The cells ran 3 to 4 cycles
short each at 16x, a quarter to a third of a cell after one ATIP frame, and
the framer missed the syncs after the dropout.

We round the centre's step to the nearest 1/128 cycle and keep the cell length
to 1/128 cycle by carrying its fraction from cell to cell. Rounding alone
leaves the ripple: each half period pulls the centre 1/128 of the way, and a
level can last three cells, so the centre moves by about 0.2% with the FM data
and a centre caught low drifts the cells by a cell over two ATIP frames. A slow
centre, which moves 1/1024 of the way with the same rounding and is reloaded
with the centre, gives the cell length while the half period in progress has
run past twice the centre.

Position tags
-------------

At every boundary a near index (0, 1, 2, 96 or 97) was kept. That is right
while the index is aligned, since an ATIP frame can hold 97 or 99 EFM frames,
but the first boundary after lock finds an arbitrary count, an EFM relock
leaves the count behind by the frame starts that did not come, and a frame that
starts after the ATIP frame's end on the disc but before the framer's boundary
takes the old count. Each of these left every later tag one or two frames off.

A boundary now sets the index to 0, or to 1 after a frame start within one
centre half period before it, and keeps a near index only while the tag is
valid. The valid bit needs the EFM front end's lock as well as ATIP's, and a
time frame applied since both were last gained, so a relock clears it until
the next boundary with a time frame.

Results
-------

The dropout bench at its default seeds, one run each::

   previous RTL   ATIP lock lost in 4 of 16 one-sync and 5 of 8 two-sync wobble dropouts
                  tags off: releases 5853 of 10697 (11 of 16 releases), EFM relock 1134 of 2678
                  (7 of 7 dropouts), 5x 2028 of 2070 (3 of 3 runs)
   this RTL       ATIP lock lost in 0 of 16 one-sync and 0 of 8 two-sync wobble dropouts
                  tags off: one-sync 0 of 7840, two-sync 0 of 4704, releases 0 of 10694,
                  EFM relock 0 of 2080, 5x 0 of 2070

==========================================  ==============  ==============
case                                        previous RTL    this RTL
==========================================  ==============  ==============
dropouts over one sync, lock lost           4 of 16         0 of 16
dropouts over two syncs, lock lost          5 of 8          0 of 8
releases at 17x, tags off                   11 of 16        0 of 16
EFM relocks at 17x, tags wrong              7 of 7          0 of 7
frame start inside the delay at 5x          3 of 3          0 of 3
boundary delay at 17x, cycles               73 to 143       111 to 176
boundary delay at 16x, cycles               70 to 138       124 to 168
boundary delay at 5x, cycles                349 to 465      304 to 491
==========================================  ==============  ==============

The boundary comes later than before, mostly because the cells no longer run
short: it now follows the level changes, which are seen about a half period after
they happen on the disc, and the mean delay is one centre half period at 16x
and 17x, which is the window of the new rule.

Layout
------

The mended RTL was laid out anew with release 2.0's flow and settings in
the working build. Synthesis gave 33,729 cells against release 2.0's 31,473
and 489 clock gates for 3,429 of 5,794 register bits (457 for 3,189 of
5,526). The router left no violation, and the ECO stage ended at +1.215 ns
of setup and +0.091 ns of hold on the router's extraction, with 277 nets
buffered by the noise round and 26 split. Sign-off's record run at commit
44496d2 passed 25 checks, DRC, LVS, power, static drop, equivalence, rtl,
slack and the 13 planted faults among them::

   figures: synth_cells=33729 cell_area_um2=7.1756e+05 wire_length_um=1.8778e+06 power_mw=34.773
   setup_slack_ns=1.3972 hold_slack_ns=0.083134 exceptions=17 excepted_endpoints=1292 core_power_mw=23.333

The project's noise check on that run's parasitics, with SPICE refinement,
left three net-corners over their threshold::

   fast  noise_split7040   sg13g2_buf_4   high   0.749   0.568  1.320 FAIL
   fast  net2137           sg13g2_inv_2   high   0.672   0.568  1.185 FAIL
   typ   net2137           sg13g2_inv_2   high   0.607   0.524  1.159 FAIL

Both run beside the split runs of the SRAM BIST nets across the band, with
124 and 92 fF of coupling against 47 and 52 fF to ground. The layout's
settings now name them as last noise repairs, with drivers of four times
the strength (``sg13g2_buf_8``, ``sg13g2_inv_8``), at commit c2b4d61. On
that layout in the working build, a part run of sign-off for its parasitics
(``--only parasitics``) and the noise check on them passed::

   crosstalk noise: PASS, 119016 net-corners, worst _01114_ at fast 0.446 V against 0.356 V

with 15, 18 and 20 nets a corner over the linear bound, every one under its
threshold in ngspice, the worst at 93% (``noise_split7010``, fast). The
release run (``runs/release_2_1.rst``) gives the whole sign-off of that
layout.
The crosstalk delay bound passed on the record run (worst setup +1.380 ns,
hold +0.0551 ns under the bound), and the coupling stage's bound kept 23
net-corners over after ngspice, under release 1.2's 27.

The chip's testbench
--------------------

The chip's testbench is locked. Its run test=atip holds channel 2 to ATIP
lock, with no CRC error, through ATIP frames of 103 and then 97 EFM frames,
which its disc makes by stretching the wobble by 4.9% and then shortening it
by 6.2%. Both steps are larger than the FM deviation. On this RTL the run
fails: ATIP frame 7 ends a cell late, fails its CRC, and lock falls. Traced
cell by cell, the cells of both loops slip by about half a cell in the 97-frame
frame, and a level change 491 cycles into a cell of 954 pulled the old loop
forward, where the new loop, whose cells end about 24 cycles later, saw it at
470 and was pulled back.

``make wobble-step-sweep`` runs the same two steps on the unit from 60 start
phases of the disc::

   current: 60 start phases, lock lost in 38, no CRC error and no loss in 7
   reference: 60 start phases, lock lost in 34, no CRC error and no loss in 4

So the run had passed by chance on the old loop, whose cells ran 0.4% short.
The specification now says that such a step can lose lock (ATIP). The run is
on the pending list, and so are coverage and the mutant draw, which need every
run to pass.

To see what the other eleven runs catch, ``make lp-function-without-atip``
runs coverage and the mutant draw on them, in a configuration of their own
(``signoff/berneray_lp_without_atip.toml``)::

   PASS  coverage     lines 98.042 % (at least 90), 1903 of 1941; branches 97.39 %, 933 of 958
   FAIL  mutants      all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
                      control 65 % (at least 70), 13 of 20 caught

Five of the seven control survivors are mutants that earlier draws left and
that unit benches answer through sign-off's fault check. The other two are in
the wobble unit. Mutant 92 (``in_range`` stuck at 1) moves the centre with the
long half period that ends a dropout, and the dropout bench catches it.
Mutant 90 (the upper half of the near test stuck at 0) survived the unit
benches too, because their ATIP frames of 97 EFM frames came after one of 99
and took the index from 1 to 0. The wobble unit's bench now sends the 97-frame
frame first, so a valid tag at index 97 is kept, and it catches the mutant.
Both are planted by the fault check (``atip_near_upper``,
``pll_in_range_stuck``). The configuration's own tally still counts them.

Not done
--------

- The boundary's delay moves with the cell phase, by about 0.3 centre half
  periods either way. A probe of the dropout bench (not kept) that put the
  EFM frame starts within 20 cycles of the ATIP frame's end found releases in
  which every later tag stayed one frame off: 2 to 5 of 6 at 17x, 2 to 6 of 6
  at 16x, 2 and 4 of 6 at 5x. The specification says so (Position tag).
- Steps of the wobble beyond the FM deviation still slip the cells. That is
  how the loop was built, and only the specification's sentence changed.
- The chip's testbench runs on this RTL only in sign-off's bench check, where
  run test=atip fails as above; its other eleven runs pass.
