Crosstalk delay and noise
=========================

Sign-off's timing reads each net's extracted coupling capacitance as if it were tied to ground. A
neighbour that switches the other way slows an edge, and one that switches the same way speeds it up
or, on a quiet net, throws a glitch. We bounded both effects on the release 1.1 layout (71cabc1), fixed
what failed in the ECO, and checked the result again on the layout of the release 1.2 commit
(8069da3). Both checks read sign-off's own SPEF of each corner, which keeps the couplings as pairs.

Delay
-----

``make own-crosstalk-delay`` (``scripts/crosstalk_delay.py`` with ``flow/crosstalk_timing.tcl``) times
the routed database with the committed SDC of each mode. The timer reads each corner's SPEF twice,
once for late edges with every coupling capacitance multiplied by the late factor, and once for early
edges with the early factor. Setup is timed at the slow corner and hold at the fast one, so a setup
check sees a slow launch and data path against an early capture clock, and a hold check the reverse.
Common clock pessimism is removed as in sign-off. No timing windows are used: every neighbour is taken
to switch at the worst moment.

==============  =======  ============================================================================
edge            factor   basis
==============  =======  ============================================================================
late            2        a neighbour with the victim's slew switching the other way doubles the
                         charge that the coupling takes
early           0        a neighbour with the victim's slew switching the same way takes none
==============  =======  ============================================================================

A faster neighbour pushes both further. For a step against a ramp the switch factor of an RC line
reaches 3 on late edges and -1 on early ones (Kahng, Muddu and Sarto, "On switch factor based
analysis of coupled RC interconnects", DAC 2000). We timed late factor 3 once by hand on the final
layout: setup fell to 0.698 ns in func and 1.808 ns in shift, and hold stayed at 0.069 ns. The timer
refuses a factor below 0, so for -1 we extrapolated each hold end linearly from factors 1 and 0, with
the late side at 2. That estimate gives -0.044 ns at the ``A_BIST_ADDR[0]`` inputs of deinterleaver 1's
two SRAMs, whose address net loses 0.195 ns between factors 1 and 0, and no other end below zero. It
is an estimate, not a bound, and those two ends were not refined with their neighbours' real slews.
On the layout of the crosstalk round alone the same estimate gave 0.030 ns.

The check also times each mode with both factors at 1 and compares that with sign-off's slack of the
same layout. It fails if they differ by more than 10 ps, so that it cannot judge other parasitics
than sign-off's. They agree within 0.2 ps in func and mbist. In shift the timer here reads the SPI
clock mux's output 12 ps sharper than sign-off does (0.090 against 0.102 ns), which puts the shift
setup figure 6.7 ps higher. The change that the factors make is therefore also laid on sign-off's
own figure, and the worse of the two is judged.

On the release 1.1 layout (``build/signoff/berneray`` parasitics of 71cabc1):

======  =====  ===============  ========  ==========  =======  ========
mode    check  corner           sign-off  bound here  change   judged
======  =====  ===============  ========  ==========  =======  ========
func    setup  slow_1p08V_125C  1.4420    1.2077      -0.2344  1.2076
func    hold   fast_1p32V_m40C  0.0746    -0.0147     -0.0894  -0.0148
shift   setup  slow_1p08V_125C  1.8142    1.8143      -0.0067  1.8076
shift   hold   fast_1p32V_m40C  0.0746    -0.0147     -0.0894  -0.0148
mbist   setup  slow_1p08V_125C  1.4420    1.2077      -0.2344  1.2076
mbist   hold   fast_1p32V_m40C  0.0746    -0.0147     -0.0894  -0.0148
======  =====  ===============  ========  ==========  =======  ========

Setup keeps 1.208 ns. One hold end failed, in every mode: SRAM ``A_DIN[0]`` of deinterleaver 2's
SRAM A, from ``u_core.u_deinterleave_2.sram_write_data[0]``. That register's net runs 41.8 of its
62.2 fF beside neighbours, 13.5 fF of it beside ``net2353`` (MBIST write data) and 11.4 fF beside
``net6962``. The next end had 0.022 ns.

We tried a tighter analysis on that path before a fix. Its victim switches 0.81 to 0.91 ns after the
clock edge with a 0.15 to 0.18 ns slew, ``net2353`` 0.93 to 1.07 ns with 0.29 to 0.36 ns, and
``net6962`` 0.98 to 1.11 ns with 0.06 ns. The transitions overlap, so timing windows give no credit,
and ``net6962`` is faster than the victim, so its real early factor lies below 0. The path was fixed
at the layout instead.

The fix
~~~~~~~

The ECO has a crosstalk round after its hold repair. It reads the router's extraction of the routed
nets with their couplings at the fast corner's capacitance, defines func at the fast corner under the
same factors as a further timing scene, and repairs hold there to a margin of 0. The router's own
extraction puts about 1.7 times sign-off's share of the capacitance into couplings (63 against 36 pF),
so the round pads more ends than sign-off's parasitics would ask for. The layout tool stops on a
sixth scene, so shift and the slow corner get no scene of their own. Shift's hold ends are those of
func plus the scan paths, and the check above covers every mode.

On the layout with the crosstalk round alone (commit 7297c17):

======  =====  ===============  ========  ==========  =======  ========
mode    check  corner           sign-off  bound here  change   judged
======  =====  ===============  ========  ==========  =======  ========
func    setup  slow_1p08V_125C  1.4420    1.2077      -0.2344  1.2076
func    hold   fast_1p32V_m40C  0.0917    0.0696      -0.0222  0.0695
shift   setup  slow_1p08V_125C  1.8142    1.8143      -0.0066  1.8076
shift   hold   fast_1p32V_m40C  0.0821    0.0696      -0.0135  0.0685
mbist   setup  slow_1p08V_125C  1.4420    1.2077      -0.2344  1.2076
mbist   hold   fast_1p32V_m40C  0.0917    0.0696      -0.0222  0.0695
======  =====  ===============  ========  ==========  =======  ========

The round added 102 cells, and sign-off's own hold slack rose from 0.0746 to 0.0821 ns.

On the final layout (release 1.2, sign-off's parasitics of a part run on it):

======  =====  ===============  ========  ==========  =======  ========
mode    check  corner           sign-off  bound here  change   judged
======  =====  ===============  ========  ==========  =======  ========
func    setup  slow_1p08V_125C  1.4421    1.2072      -0.2350  1.2071
func    hold   fast_1p32V_m40C  0.0917    0.0696      -0.0222  0.0695
shift   setup  slow_1p08V_125C  1.8142    1.8143      -0.0066  1.8076
shift   hold   fast_1p32V_m40C  0.0820    0.0696      -0.0135  0.0685
mbist   setup  slow_1p08V_125C  1.4421    1.2072      -0.2350  1.2071
mbist   hold   fast_1p32V_m40C  0.0917    0.0696      -0.0222  0.0695
======  =====  ===============  ========  ==========  =======  ========

The worst hold end under the bound is now ``A_DIN[9]`` of deinterleaver 1's SRAM B, and the worst
setup path runs from the slot timer to deinterleaver 1's SRAM address register, with 7.3 of the
81.5 fF of the clock net ``clknet_6_7_0__00225_`` in couplings. The report lists the three nets with
the most coupling on each of the ten worst paths of every mode and side.

Noise
-----

``make own-crosstalk-noise`` (``scripts/crosstalk_noise.py`` with ``scripts/crosstalk_spice.py`` and
``flow/crosstalk_slews.tcl``) takes every net of the SPEF as a victim, at the slow, typical and fast
corners in turn. Its driver holds it at 0 or at VDD, and every net coupled to it is an aggressor that
switches the other way at its fastest slew, all at once. The bound at each receiver pin is the
smallest of three upper bounds for a linear RC network:

- Devgan's metric, the steady state of the network under the constant currents C\ :sub:`c` dV/dt.
- Charge sharing, the largest ratio of each aggressor's coupling to a node's whole capacitance times
  VDD, summed over the aggressors.
- For a net still over its threshold, the peak of the network's exact response to a full-swing ramp
  at each aggressor's steepest slope, each at its worst time. The impulse responses of an RC tree are
  positive and unimodal, so no waveform of the same slope and swing gives more.

==================  ====================================================================================
factor              source and basis
==================  ====================================================================================
capacitance,        sign-off's SPEF of the corner, scaled by its capacitance unit (1.12, 1 and 0.88). Each
resistance          coupling is counted once, and every node must reach the driver through resistors
holding resistance  Liberty of the corner: the steepest rise of delay (over ln 2) or of transition with
                    load at the smallest input slew, over the arcs into the pin. The kit's transistors in
                    ngspice gave 0.34 to 0.75 of it for all 70 driver pins, so Liberty's is used. Tie
                    cells have no arcs and take the ngspice figure
aggressor slope     the timer's smallest driver slew over func, shift and mbist at the corner, widened to
                    a full swing and steepened by the ratio of peak to 20-80% slope that ngspice gives
                    for inv_1, buf_4 and buf_16 (1.33 to 1.35). Nets that no mode lets switch take the
                    fastest transition in their driver's Liberty tables
threshold           the DC transfer of each receiving pin's first stage in ngspice with the kit's models
                    at the corner's supply and temperature: the distance from the rail to the first point
                    of unity gain. A first stage reaches unity gain before the cell's output does, so this
                    is at or below the cell's own noise margin. Where a latch does not flip in the sweep
                    (the flops' ``RESET_B``), the stage is swept alone, which gives 0.27 V at slow
==================  ====================================================================================

The glitch at a receiver is compared with that receiver's threshold at the same corner. Nets still
over after the bounds are simulated in ngspice, worst first and up to ten a corner (five in the
release 1.1 run below): the victim's extracted network, its driver's output stage in its weakest
holding state, the receivers' pin capacitances, and every aggressor as an ideal ramp behind its
couplings, aligned at their starts, middles and ends. A net beyond the last one simulated stays
failed.

On the release 1.1 layout (41,488 nets a corner):

======  ======================  ================  ======  ==========================================
corner  over after the bounds   cleared in SPICE  failed  worst net
======  ======================  ================  ======  ==========================================
slow    13                      5                 8       ``sram_write_data[0]`` of deinterleaver 2,
                                                          0.510 V against 0.468 V
typ     11                      4                 7       ``_10977_``, 0.388 V in SPICE against 0.368 V
fast    27                      4                 23      ``_10977_``, 0.409 V in SPICE against 0.339 V
======  ======================  ================  ======  ==========================================

Most failing nets are driven by one-unit gates (nand2_1, o21ai_1, a22oi_1, nor4_1) with 10 to 50 fF
of coupling against less to ground, and feed a nor4 or nand4 input, whose stacked first stage has the
lowest threshold. The clock nets (1,019) reach at most 0.37 of their threshold. The resets (1,006 nets)
and ``scan_en`` (1,034) stay under it, but by 0.2% and 0.3% at worst, the resets because
``RESET_B``'s threshold comes from the isolated-stage sweep. ``test_mode`` (5 nets) reaches 0.90. Of the 65 SRAM control nets,
the ``bist_enable`` nets of deinterleaver 0 and 2, SRAM A, were over at fast (1.05 and 1.04).

The fix
~~~~~~~

The cause is a weak driver holding a long coupled run, so the fix is a stronger one. A new flow stage
(``coupling``, ``flow/coupling.tcl``) extracts the routed database with its couplings, writes a SPEF a
corner, and runs the same noise check on them with no SPICE refinement. Its list of failing nets goes
to the ECO's noise round, which puts an ``sg13g2_buf_4`` after each such net's driver. The buffer
stands beside the driver and takes over the net, whose holding resistance falls to about a quarter.
On the router's extraction, with more coupling than sign-off's and no refinement, the stage listed
213 nets.

Two nets were still over on sign-off's parasitics of that layout after SPICE: ``_29296_`` at slow
(0.486 V against 0.479 V) and ``net2355`` at fast (0.620 V against 0.568 V). The first had a one-unit
nor2b driver, which the ECO's last repairs make a two-unit one. The second was already held by a
noise buffer, but runs 1,412 um from it to four inverters spread over 800 um, so the wire's own
1.5 kohm held it as much as the driver. Twice the spacing on it changed its coupling only from 101 to
96 fF, so the last repairs put a second ``buf_4`` at the middle of its loads. The repairs are listed
in the layout settings, and the ECO stops if a listed net is no longer driven by the measured cell.

==========================  ======  ==========================  ==========================  =========
fix                         corner  before, in SPICE            after                       threshold
==========================  ======  ==========================  ==========================  =========
noise round, 213 nets       all     38 net-corners failed       2 failed (with ten refined  -
                                    (five refined a corner)     a corner)
``_29296_``, nor2b_2        slow    0.486 V                     0.357 V                     0.479 V
``_29296_``, nor2b_2        typ     0.529 V                     0.395 V                     0.536 V
``net2355``, split          fast    0.620 V                     trunk 0.103 V (bound),      0.541 V,
                                                                loads 0.481 V               0.568 V
==========================  ======  ==========================  ==========================  =========

On the final layout (41,798 nets a corner, SPICE for the worst ten a corner):

======  ======================  ================  ======  ==========================================
corner  over after the bounds   cleared in SPICE  failed  worst in SPICE
======  ======================  ================  ======  ==========================================
slow    5                       5                 0       ``_29268_``, 0.443 V against 0.461 V
typ     5                       5                 0       ``_29268_``, 0.489 V against 0.508 V
fast    5                       5                 0       ``_29268_``, 0.522 V against 0.537 V
======  ======================  ================  ======  ==========================================

The worst net, ``_29268_`` (an a22oi_1 into a nand4 input), reaches 97% of its threshold at fast.
No clock, reset, ``scan_en``, ``test_mode`` or SRAM control net is over its threshold at any corner,
and the two ``bist_enable`` nets that were over on release 1.1 are among the buffered ones. The worst
bounds of each class, over the three corners, are 0.37 of the threshold for the clock nets (1,019),
0.998 for the resets (1,010), 0.997 for ``scan_en`` (1,035), 0.91 for ``test_mode`` (5) and 0.986 for
the SRAM control nets (65), all before SPICE and none simulated, because none was over. The resets
keep so little because of ``RESET_B``'s isolated-stage threshold. The two ``scan_en`` nets nearest
their thresholds feed a spare flop's ``SCE`` pin and a buffer of the tree.

Layout before and after
-----------------------

Release 1.1 is its release run (``runs/release_1_1.rst``) at 71cabc1, and the final layout is the
release 1.2 release run (``runs/release_1_2.rst``) at 8069da3, both whole sign-off runs. Setup is at
the slow corner and hold at the fast one.

==========================================  ======================  ==============================
figure                                      release 1.1             after the rounds
==========================================  ======================  ==============================
standard cells after the ECO                42,885                  43,195
hold buffers / noise buffers                559 / 0                 655 / 214
cell area                                   698,907 um2             702,793 um2
setup slack func / shift / mbist            1.442 / 1.814 / 1.442   1.442 / 1.814 / 1.442 ns
hold slack, worst mode                      0.0746 ns               0.0820 ns
power at the peak workload (typical)        45.90 mW                45.91 mW
static drop, VDD / VSS                      0.198 / 0.236%          0.198 / 0.236%
signal wire                                 1,838 mm                1,842 mm
excepted endpoints                          1,288                   1,288
==========================================  ======================  ==============================

The worse figures all come from the 310 new cells (96 hold buffers of the crosstalk round and 214
noise buffers): 3,886 um2 of area, 0.01 mW and 4.7 mm (0.26%) of wire, mostly the stubs from each
weak driver to its buffer. Setup did not move by 0.1 ps in any mode, so none of the new cells lies
on the worst setup paths. No timing margin of release 1.1 shrank, and no path was excepted for
crosstalk.

Planted faults
--------------

``tests/own/test_crosstalk_delay.py`` turns every grounded capacitance of the worst hold path's nets,
data and clock, into a coupling to one neighbour, which leaves the timing with both factors at 1
unchanged. The check must then fail on that end under the bound, and not on its comparison with
sign-off. On the final layout the planted pair took func hold to -0.028 ns and the check failed.

``tests/own/test_crosstalk_noise.py`` writes a small SPEF of two coupled nets and runs the noise check
at the slow corner without the layout tool, in about 20 s. A quiet pair (0.5 fF against 10 fF to
ground) passes at 0.051 V against 0.472 V. A long parallel pair (60 fF against 10 fF) fails, with the
victim at 0.834 V in ngspice, and so does a weak driver behind 100 kohm of wire with 30 fF of
coupling (0.569 V). A capacitance line without its value, a receiver with no kit netlist and a missing
SPEF each fail the check because it cannot run. CI runs this test.

Neither check runs in CI on the placed layout, because a placed layout has no wires and so no
couplings.

Not analyzed
------------

- Timing windows in the delay bound, and in the noise bound, where every aggressor switches at its
  own worst moment.
- Noise that passes through a receiving gate and adds to the next net's own glitch.
- Pulse-width rejection: a glitch is compared with the receiver's DC threshold however short it is.
- The typical corner in the delay bound.
- Inductive coupling, coupling from the power grid and from inside the SRAM macros.
- The pad ring and the 48 port nets on the pads' side, which sign-off's SPEF leaves out.
- Couplings under sign-off's extraction threshold of 0.1 fF, which the SPEF grounds.
- Resistor loops: the ramp bound holds for RC trees, and the nets were not checked for loops.
- The timer's conversion of slews between the standard-cell, I/O and SRAM libraries' thresholds.

Runtime
-------

The delay check takes about 10 s (twelve timing sessions, three at a time on four threads each).
The noise check takes about 8 minutes on four threads, most of it the threshold sweeps, and the flow's
``coupling`` stage about as long.
