Release 2.0: the release run
============================

The release commit is 0b5f674 ("Release 2.0", tag ``release-2.0``, set from the release notes' table by
``make tags``). It was cloned afresh, with an empty build folder and a bare environment, and the locked
limits beside it. Two runs went side by side on this machine: ``make signoff`` (14:58 to 16:29 UTC on
27 December, 1 hour 31 minutes, exit 0) and ``signoff run signoff/berneray_lp.toml --release --out build/signoff/lp_release``
(15:14 to 15:45 UTC), which started once ``make signoff`` had built the new layout. ``make signoff-1.3``,
which runs release 1.3's two whole configurations, was not run for this release: with the two runs
above it would not have ended within the session, and release 1.3's layouts are held to their release
hashes instead (below).

The new layout from the clean checkout is byte for byte the working build's third layout (routed DEF
sha256 d54277f9e99467c5..., GDS with its dates zeroed 3772d8a75530695a...).

Sign-off
--------

The release bars allow nothing open, so the ``--release`` run fails on the routing layer bar alone, as
for releases 1.0 to 1.3::

   SIGNOFF FAIL berneray_lp (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, levels

Its record check compared 17 figures with the rows of ``runs/signoff.csv`` from the second layout's
record run and passed. The whole run inside ``make signoff`` gave the verdict that counts for release
2.0::

   SIGNOFF OPEN berneray_lp (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

==========================================  ===================  ===================
figure                                      second layout        release run
==========================================  ===================  ===================
setup, worst mode (slow)                    +1.3078 ns           +1.3034 ns
hold, worst mode (fast)                     +0.0889 ns           +0.0889 ns
power at the peak workload                  34.174 mW            34.175 mW
core power (goal at most 26.0 mW)           22.731 mW            22.732 mW
static drop (VSS)                           0.166%               0.166%
signal wire                                 1,787,027 um         1,790,309 um
standard cells, cell area                   38,908, 680,705 um2  38,913, 680,825 um2
exceptions, excepted endpoints              17, 1,300            17, 1,300
coverage, lines and branches                98.3%, 97.6%         98.3%, 97.6%
mutants, all and control                    29 of 30, 15 of 20   29 of 30, 15 of 20
planted faults                              11 of 11             11 of 11
DRC markers, LVS                            0, clean             0, clean
==========================================  ===================  ===================

The third layout's 11 noise-split buffers moved setup by 4 ps and added 3.3 mm of wire. The core power,
by sign-off's per-instance report summed by class (``scripts/power_classes.py``), is 11.75 mW in the
registers, 6.62 mW in the clock tree, 0.87 mW in the 458 gates, 2.51 mW in the SRAMs and 0.98 mW in the
other logic, as in the second layout.

Own checks
----------

Every own check and planted test of ``make signoff`` passed on the release layout:

=======================================  ==========================================================
check                                    result
=======================================  ==========================================================
gate report                              PASS, no excepted register behind a gate
scan shift, MBIST, four-state            PASS, PASS, PASS
signal layers, TopMetal2 spacing         PASS, PASS
clocks                                   PASS
stricter antenna deck                    PASS, no marker
spare reach                              PASS, worst 142.7 um within 150 um
current density at 1.25 x peak           PASS, worst 12.8% of the limit (Metal1), 23.68 mA a net
crosstalk delay bound                    PASS, setup +1.2982 ns, hold +0.0662 ns under the bound
crosstalk noise bound, sign-off's SPEF   PASS, 11, 9 and 10 nets a corner over the linear bound, all
                                         under in ngspice, worst 96% (``noise_split6732``, fast)
coupling stage's noise bound             PASS by comparison: 10 net-corners over after ngspice, release
                                         1.2's layout 27 under the same run
``crc_good`` of channel 0, routed        EQUIVALENT, planted fault gives its difference
clock-gate report                        enable setup +5.357 ns, hold +0.192 ns; test enable setup
                                         +24.309 ns, hold +0.252 ns, worst over modes and corners
planted tests of the checks              PASS, every one
=======================================  ==========================================================

The noise split took the coupling stage's bound from 25 net-corners over to 10.

Release 1.3's layouts
---------------------

The last step of ``make signoff`` held release 1.2's and Revision C's layouts, rebuilt in the same
clean checkout by the shared scripts, to release 1.3's hashes::

   layout hash: equal build/flow/eco/berneray.def a819e12a44605923b72553e06da10d54645bf03409bca8ef8c35dd0ffb7074da
   layout hash: equal build/flow/gds/berneray.gds 29da929cf700ddb5b6ee77f51ab785cb0be22e194d70330e1954d66678f5ae43
   layout hash: equal build/flow/revc/berneray.def a1e8d5f8eb35e958c402882e29f423c680043029edb0462ffede810ad356e31f
   layout hash: equal build/flow/revc_gds/berneray.gds ccb9edb912d17b82e45ab0f8363986977d7a4d87a451a1b6c467fe836a56f27a
   layout hash: PASS, 4 of 4 equal

CI (``.ci/run`` on a fresh clone of the release commit, empty HOME) passed in 9 minutes 44 seconds.
