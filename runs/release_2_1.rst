Release 2.1: the release run
============================

The release commit is c2b4d61 (tag ``release-2.1``, set from the release notes' table by ``make tags``).
It was cloned afresh, with an empty build folder and a bare environment, and the locked limits beside
it, and ``make signoff`` ran from 03:36 to 05:26 UTC on 28 December (1 hour 49 minutes, exit 0). Two earlier
starts of the same run, at 44496d2 and 4451ca9, were stopped before their sign-off: the first for the
planted fault of the ``crc_good`` proof, which CI's run had shown refusing the checker's answer on
the new netlist, the second for the two last noise repairs (``runs/wobble_1.rst``). Neither left
anything in the folder of this run.

``signoff run --release`` was not run. The release bars take no pending row, so with five items open
it can only fail, and beside ``make signoff`` it would have been a second whole sign-off at once.

The layout from the clean checkout is byte for byte the working build's (routed DEF sha256
1c7b96150fe7423f..., GDS with its dates zeroed 5e6ff97d9b7357f7..., ``scripts/layout_hash.py``).

Sign-off
--------

::

   SIGNOFF OPEN berneray_lp (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, routing;
   not applicable: frozen, rebuilt, levels

The open items are the routing check's layer bar, as for every release, and run test=atip of the
chip's locked testbench with the three checks that need it to pass (coverage, the mutant draw and the
run's two gate-level items). The record check compared 17 figures with the rows of
``runs/signoff.csv`` from the record run at 44496d2, whose layout lacked the two last noise repairs,
and passed.

==========================================  ===================  ===================
figure                                      release 2.0          release 2.1
==========================================  ===================  ===================
setup, worst mode (slow)                    +1.3034 ns           +1.3969 ns
hold, worst mode (fast)                     +0.0889 ns           +0.0832 ns
power at the peak workload                  34.175 mW            34.773 mW
core power (goal at most 26.0 mW)           22.732 mW            23.333 mW
static drop (VSS)                           0.166%               0.160%
signal wire                                 1,790,309 um         1,878,009 um
cells after synthesis                       31,473               33,729
standard cells, cell area                   38,913, 680,825 um2  41,072, 717,575 um2
exceptions, excepted endpoints              17, 1,300            17, 1,292
chip testbench runs, gate-level items       12 of 12, 24 of 24   11 of 12, 22 of 24
coverage, mutants                           98.3%, 29 and 15     open (test=atip)
planted faults                              11 of 11             13 of 13
DRC markers, LVS                            0, clean             0, clean
==========================================  ===================  ===================

The core power by class (``scripts/power_classes.py``) is 12.09 mW in the registers, 6.80 mW in the
clock tree, 0.94 mW in the 490 gates, 2.51 mW in the SRAMs and 1.00 mW in the other logic, against
11.75, 6.62, 0.87, 2.51 and 0.98 mW in release 2.0. The added registers and gates are the mend's. The
worst setup path is now the wobble input of channel 1 to its pin register.

Own checks
----------

Every own check and planted test of ``make signoff`` passed on the release layout:

=======================================  ==========================================================
check                                    result
=======================================  ==========================================================
gate report                              PASS, no excepted register behind a gate, 489 gates
scan shift, MBIST, four-state            PASS, PASS, PASS
signal layers, TopMetal2 spacing         PASS, PASS
clocks                                   PASS
stricter antenna deck                    PASS, no marker
spare reach                              PASS, worst 145.1 um within 150 um
current density at 1.25 x peak           PASS, worst 11.6% of the limit (Metal1), 24.31 mA a net
crosstalk delay bound                    PASS, setup +1.3800 ns, hold +0.0545 ns under the bound
crosstalk noise bound, sign-off's SPEF   PASS, 15, 18 and 20 nets a corner over the linear bound,
                                         all under in ngspice, worst 93% (``noise_split7010``, fast)
coupling stage's noise bound             PASS by comparison: 19 net-corners over after ngspice,
                                         against release 1.2's 27
``crc_good`` of channel 0, routed        EQUIVALENT; with the planted fault no answer, the planted
                                         cell among the suspects
clock-gate report                        enable setup +4.199 ns, hold +0.211 ns; test enable setup
                                         +23.778 ns, hold +0.523 ns, worst over modes and corners
planted tests of the checks              PASS, every one
=======================================  ==========================================================

The two last noise repairs took the coupling stage's bound from 23 net-corners over to 19, and the
noise bound on sign-off's parasitics from three net-corners over their threshold in ngspice to none.
The tree reaches a gate 0.110 to 0.370 ns before its registers over the corners, against 0.260 to
0.437 ns at slow in release 2.0, so the enable budget is narrower than before and still met.

Not run: ``signoff run --release`` (above), ``make signoff-1.3`` and release 1.3's hash check, which
run at the commit tagged ``release-2.0``, and ``make lp-function-without-atip`` and
``make wobble-step-sweep``, which ran in the working build (``runs/wobble_1.rst``).

Full testbench
--------------

The chip's testbench was replaced by the locked file in which run test=atip gives channel 2 ATIP
frames 5, 6 and 7 of 100, 100 and 97 EFM frames, wobble steps of 2% and 3% within the FM deviation.
The RTL, constraints and layout are the release commit's, and the pending rows of run test=atip,
coverage, mutants and the run's gate-level items were removed in every configuration.

In the working build at 5a56901, sign-off's function groups on ``signoff/berneray_lp.toml``
(``--only lock,design,bench,coverage,mutants,faults`` and ``--only gatesim``, each with its own
``--out``) all passed: bench 16 of 16 items, coverage 98.3% of lines (1,908 of 1,941) and 97.6% of
branches (935 of 958), mutants 29 of 30 (three more proved equivalent) and 15 of 20 in control
logic, planted faults 13 of 13, gatesim 24 of 24 items.

Then commit 096424c was cloned afresh, with an empty build folder, a bare environment and the locked
limits beside it, and ``make signoff`` ran from 08:37 to 10:21 UTC on 28 December (6,342 s, exit 0).
The bench check noted 50 s for the twelve runs together.
The routed DEF came out as the release run's (sha256 1c7b96150fe7423f...).

::

   SIGNOFF OPEN berneray_lp (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt,
   levels

==========================================  ===================  ===================
figure                                      release run          full testbench
==========================================  ===================  ===================
chip testbench runs, gate-level items       11 of 12, 22 of 24   12 of 12, 24 of 24
coverage, lines and branches                open (test=atip)     98.3%, 97.6%
mutants caught, all and control             open (test=atip)     29 of 30, 15 of 20
setup, hold, worst mode                     +1.3969, +0.0832 ns  +1.3969, +0.0832 ns
core power                                  23.333 mW            23.333 mW
record (17 figures)                         PASS                 PASS
==========================================  ===================  ===================

The routing check's layer bar is the one open item, on its pending row. The mutant draw's six
survivors are those of the Revision B RTL: 8 (the C2 search's timing) and 93 (the front end's
reset), proved to change no output (``make formal-mutants``), and 95, 97, 99 and 109 (the SRAM
wrapper's read enable, two in the ATIP cell sum, the deinterleaver's whole-frame flag), which unit
benches catch as planted faults. Every own check and planted test passed, with the release run's
figures (noise worst 93% in ngspice, coupling stage 19 net-corners against 27, crosstalk delay
+1.3800 ns and +0.0545 ns, current density 11.6%).

Not run: ``signoff run --release``, whose bars take no pending row and would fail on the routing
check's layer bar, and ``make signoff-1.3``, which runs at the commit tagged ``release-2.0``.
