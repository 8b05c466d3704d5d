Low-power layout (release 2.0): clock gates from synthesis
==========================================================

Release 2.0 is a new layout of Revision C's RTL, the patched copy that ``make revc-src`` writes, with
clock gates that synthesis puts in from the register enables. ``make LOW_POWER=1`` runs release 1.2's
stages on it in ``build/lp``, with release 1.0's outline, pad ring, pad order and floorplan and release
1.2's spare grid. Its own settings (``flow/settings_lp.tcl``) reach the shared scripts through
``FLOW_SETTINGS``, which release 1.2 and Revision C leave unset. The figures below are from the working
build at commits 37527f3 to e344342 and the runs named with them.

First gated synthesis
---------------------

With release 1.2's functional constraints, synthesis gated 44 bits (the output multiplexer's ``middle_*``
registers) and kept every other enable as a multiplexer. Units synthesized alone, with every input
timed, gated normally (the decoder 892 bits, the deinterleaver 317), so we cut the chip's constraints
down until the gates came back. Two things stopped them. Synthesis gates an enable only where the
registers' asynchronous clear is timed, and the core's clears come from the reset synchronizers, whose
``rst_n`` inputs carry the 20 ns bound (a path exception), and from ``test_mode`` through their test
multiplexers, which has no input delay. With the bound cut and ``test_mode`` given a delay, 3,189 bits
got gates; with only one of the two, still 44.

Synthesis of the new layout therefore reads one more file after the functional constraints,
``constraints/low_power_synthesis.sdc``. It replaces the reset bound by a plain path of one period from
``rst_n`` and gives ``test_mode`` an input delay, and it sets a clock-gating setup margin of 0.6 ns, the
plan's budget for enable paths. The file changes only what synthesis times. The layout stages and
sign-off read release 1.2's files, where the resets keep their bound and ``test_mode`` its case
analysis. The margin did not bind: the netlist came out byte for byte the same with and without it.

======================  ===============================================================================
mode                    register enables alone, no power weight and no activity file
cell                    ``sg13g2_slgcp_1``, the kit's latch gate with test enable, allowed in this
                        synthesis and layout only
bits a gate             at least 4; at most 8, the kit's fanout limit, so that no gate needs a tree of
                        its own (with no upper limit the first run also put at most 8 behind a gate)
gates                   457, for 3,189 of the 5,526 register bits
bits per gate           4 bits: 34 gates, 5: 21, 6: 60, 7: 148, 8: 194
gated bits by unit      deinterleavers 1,144, decoder 912, wobble and ATIP 672, EFM front ends 340,
                        output multiplexer 91, decoder arbiter 20, slot timer 10
not gated               129 bits in sets of under 4, 152 bits whose enable lies on a timing exception
cells                   31,565 (release 1.2's ungated synthesis of Revision B: 36,519)
worst slack             -1.338 ns by synthesis's estimate (release 1.2: -1.371 ns)
======================  ===============================================================================

We chose enables alone over a power weight so that the gates follow from the RTL and the constraints,
and the same sources give the same gates without a simulation in the build. A power weight would
also gate counters on their carries and registers whose data equal what they hold (design review, row
D4). The register file is not gated: a write's enable comes from the SPI holding registers, whose paths
into the register file lie under the 10 ns ``spi_sclk`` bound, and synthesis keeps the multiplexer of an
enable on an exception path. Release 1.2's bound on ``u_core.u_spi_regs.*/D`` therefore still covers the
whole crossing, and no constraint was added for the gates (row D1).

The exceptions are named in the gating script (``tools/clock_gating.tcl``), and ``make lp-gates`` lists
the registers that each one matches and fails if one of them sits behind a gate. It passed, and it
failed as it should on a list that also excepted the slot timer (10 registers behind a gate). The cell
wrappers under ``rtl/cells`` instance their cells, which synthesis does not gate.

=====================================  =========  ============================================
exception                              registers  reason
=====================================  =========  ============================================
``u_core.u_spi_regs.u_spi_slave.*``    45         the ``spi_sclk`` domain
``u_core.u_clock_reset.*``             16         clk/2 divider, its clear synchronizer, the
                                                  reset and chip-select synchronizers
``u_core.u_spi_regs.u_write_sync.*``   2          request synchronizer
``u_core.u_spi_regs.u_read_sync.*``    2          request synchronizer
``u_core.u_frontend_*.pin_*``          16         ``clk_io`` pin registers at the west pads
``u_core.u_wobble_*.wobble_pin``       4          ``clk_io`` pin registers at the west pads
``u_core.u_output_mux.host_*``         14         ``clk_io`` host registers at the east pads
``u_core.u_spi_regs.irq``              1          ``clk_io`` register at its pad
``u_core.u_mbist.*``                   64         already behind the MBIST gate
=====================================  =========  ============================================

Checks before the layout
------------------------

Sign-off's rtl and equiv checks on the gated synthesis passed (``signoff run signoff/berneray_lp.toml
--only rtl,equiv``, 7 of 7 and 6 of 6 items, the rtl check in 439 s). The rtl check proved every
register's next state, clock and reset but one, ``u_core.u_wobble_0.u_framer.crc_good``, which rests on
20,000 random cycles. On release 1.2 the one left was channel 2's, so the project's cut proof of
``crc_good`` takes channel 0 on this layout (``CRC_CHANNEL=0``). The cut now takes in the clock gates of
the framer's registers (an integrated gate is no boundary of the cut), and the checker reads them as
enables. On the placed netlist it proved channel 0's framer register by register, and the planted XOR
in ``crc_good``'s cone gave a difference at ``crc_good``.

The equivalence checker proved the placed, stitched netlist equal to the patched RTL with the gates read
as enables, as synthesis's hints ask (``make lp-equivalence``, 27 s, EQUIVALENT, exit 0). Scan shift on
the placed netlist passed with every gate's test enable on ``scan_en`` (``make lp-ci-own``), which a
gate left tied low would fail, since its registers would hold in shift.

Clock-gate activity on the peak workload, and the power it predicts
--------------------------------------------------------------------

Before any layout we measured how often each clock gate of the gated synthesis is closed on the peak
workload, and derived the core power that this predicts (design review, row D3). The netlist is the
gated synthesis of ``make lp-synth`` (sha256 ``eb9f516bac2748bb``), with 457 ``clockgate$_N`` gates and
3,189 register bits behind them. The MBIST gate is not counted. ``make lp-power-estimate`` runs
``scripts/gate_activity.py`` and ``scripts/gate_power.py`` in about 25 s and writes ``build/lp_activity``.
The figures here come from that run, made on the working tree at commit 37527f3.

The locked testbench's ``workload`` test drives the netlist as it drives the RTL
(``+test=workload +period_ns=10``). The netlist runs at zero delay with cell models read from the
typical Liberty, in the simulator of ``tools/tools.mk``. The bench passes on the netlist and prints the
same channel report as on the RTL. A probe module beside the bench reads every gate's GATE pin at each
rising edge of ``clk``, before that edge's register updates land. This is the value that the gate's
latch holds. A gate is idle at an edge where GATE is low. A second run of the RTL counts, for each
gate's registers, the edges at which none of them changes. That share is an upper bound on the idle
fraction, because an enabled register may load its own value.

We count three windows, each ending at the end of the bench (1,702,725 ns):

=========  =======  ============================================================  ============
window     edges    starts at                                                     idle (bits)
=========  =======  ============================================================  ============
run        170,272  time 0. This is sign-off's power window, since the             0.895
                    configuration sets none, so the prediction uses it.
active     169,913  the edge after the bench has released all four channels       0.896
steady      70,597  the edge after every channel has sent its first frame         0.895
                    without the filling bit
=========  =======  ============================================================  ============

The counts are checked gate by gate in the active and steady windows. The gated clock's pulses equal
the edges with GATE high, and no enable is unknown (18 unknown gate edges fall in the run window before
the channels are released). For every gate, its registers hold at as many edges in the netlist run as
in the RTL run. This checks that the runs agree and that each register is read as its RTL bit. No gate
is closed at more edges than its registers hold. The counting fails on a netlist without the gates. On
release 1.2's synthesis it stops with ``FAIL no clock gate of synthesis (clockgate$_N) in the netlist``.

=====================  =====  =====  ===========  ===========
unit                   gates  bits   idle         RTL hold
=====================  =====  =====  ===========  ===========
RS decoder               122    912  0.861        0.931
deinterleavers (4)       160  1,144  0.996        0.996
wobble and ATIP (4)      104    672  0.920        0.957
EFM front ends (4)        52    340  0.675        0.697
output multiplexer        13     91  0.749        0.977
decoder arbiter            4     20  0.871        0.871
slot timer                 2     10  0.000        0.484
all                      457  3,189  0.896        0.934
=====================  =====  =====  ===========  ===========

Idle fractions are for the active window, weighted by bits. Gates hold 4 to 8 bits (34, 21, 60, 148 and
194 gates of 4, 5, 6, 7 and 8 bits). The median gate is idle at 0.995 of the edges, and 348 gates (2,408
bits) at 0.9 or more. Ten gates (62 bits) never close. These are the two halves of each wobble PLL's
``half_count`` and of the slot timer's ``round_cycle``, counters that step every cycle, although their
upper bits hold at 0.97 to 0.99 of the edges. The output multiplexer's ``middle_*`` registers are open
at every second edge while their values hold at 0.96 to 0.98 of them.

Power model. We start from release 1.3's sign-off power of the same workload, per instance, and change
only what gating changes. The rest (SRAMs, ungated registers, upper tree levels) is taken as it was.

- Registers. Each gated flop saves its clock power while its gate is closed. We take a flop's clock
  power as its internal power less its data toggles, fitted over release 1.3's 5,447 flops on a running
  ``clk`` (4.16 uW less 1.48 uW times the share of time Q is high, plus 41 fJ a Q toggle and 20 fJ a
  scan-data toggle, 0.27 uW rms residual). The 3.25 uW floor understates it, because sign-off gives a
  flop that never changes 4.29 uW. The gated flops hold 11.89 mW of clock power (3.72 uW median). Behind
  a gate their clock slew is 0.117 ns against 0.046 ns at a leaf, which the Liberty prices at 0.983 times
  the energy. Their D pins now follow their data while the clock is held, at 133 toggles a cycle against
  84 (0.10 mW).
- Clock tree. The 789 leaf buffers take 6.47 mW of the tree's 8.40 mW. Each leaf's load (31.2 fF median,
  from its switching power) loses the gated flops' clock pins and wire and gains the gates' clock pins.
  The total goes from 24.67 to 13.61 pF, and each leaf's power is scaled by its new load.
- Gates. The typical Liberty at 100 MHz with the measured activity gives 0.68 mW in the 457 clock pins,
  which toggle at every edge. The gated clocks add 0.28 mW (30.5 fF a net) and the enables 0.05 mW. We
  checked this reading against the static timer on one gate with eight flops, and it comes out 3% low.
- Logic. The cells that the gated synthesis no longer has, priced at release 1.3's mean power per cell,
  give -0.11 mW. The hold multiplexers were in front of mostly idle registers, so they drew little power.
  Of the 4,954 fewer cells, the main changes are 2,049 ``a22oi`` and 2,318 ``inv_1``. Buffers are left out,
  because layout replaces synthesis's buffers with its own.

=============  ============  =========  ==============
part (mW)      release 1.3   predicted  range
=============  ============  =========  ==============
registers            22.15      11.58   11.58 to 12.95
clock tree            8.40       5.48    4.64 to 6.81
clock gates           0.00       1.02    0.98 to 1.05
logic                 1.41       1.32    1.26 to 1.37
SRAMs                 2.51       2.51
core                 34.47      21.91   20.97 to 24.69
output pads          11.44      11.44
=============  ============  =========  ==============

The range adds each part's bounds, so it does not combine errors as independent. For the registers the
bounds are the 3.25 uW floor against the fit. For the tree they are scaling only the leaves' switching
power, or the whole tree. The gated clocks' wire is taken at half and one and a half times its estimate,
and the removed logic's power the same way. The goal of at most 26.0 mW core power is predicted to be
met, at 21.9 mW, and over the whole range. With everything else as predicted, the goal holds while the
gates are idle in at least 0.61 of the edges, against 0.895 measured.

Only the idle fractions, the RTL hold shares and the toggle counts of the gated netlist are measured
here, and those at zero delay. Every power figure is an estimate from release 1.3's layout and activity
at the typical corner. Nothing of the new layout was run. Not modelled are the new tree's balancing of
gated and ungated leaves (delay buffers), new hold buffers, other placement and wiring, and sign-off's
state-dependent flop clock energy at the open edges. If the tree kept all of its 8.40 mW, the prediction
would be 24.8 mW, and with the register floor as well 26.2 mW. The gates were chosen by synthesis from
the RTL alone, with no activity file, and are measured on the same workload that gives the power figure.

The layout
----------

The stages are release 1.2's, in ``build/lp``. The floorplan put 1,178,680 um2 of cells and SRAMs, with
17,984 um2 of spares, into release 1.0's core of 1507.20 x 1508.22 um: a starting utilization of 51.85%,
against 53.27% for releases 1.1 to 1.3 (release 1.0 started at 51.96%, design review row D5). The hold
logic of the gated registers went and 457 gates of 30.8 um2 came in, so the synthesized netlist has
4,954 fewer cells. The stitch put 5,614 scan flops in chains of 1,403 and 1,404 and joined the 457
gates' test enables to ``scan_en``.

Each stage's worst slack at the slow corner (setup, func) and fast corner (hold, func), against
release 1.2's layout, which Revision C shares (placement parasitics up to the clock tree's repair, then
the router's estimate and extraction):

==========  ===================  ===================  ===========================
stage       setup, release 1.2   setup, release 2.0   standard cells, area (um2)
==========  ===================  ===================  ===========================
placement   -                    +1.504 (ideal)       -
tree        +1.351               +1.417               36,813, 661,782
repair      +1.359               +1.208               37,657, 670,994
route       +1.244               +1.126               38,402, 675,049
ECO         +1.244               +1.126               38,908, 680,705 (1.2: 43,195, 702,793)
==========  ===================  ===================  ===========================

Hold after the ECO is +0.099 ns at the fast corner (release 1.2: +0.096 ns). The tree builder took
5,632 sinks through the gates and made 1,037 clock buffers (release 1.2: 954). Every gate, the MBIST
gate among them, drives its registers through one buffer that the builder put behind it, so about 580
buffers make the ungated part of the tree. Its wire grew from 111,865 to 133,827 um. The clk to
``clk_io`` balance of release 1.0 holds: at the crossing registers ``clk_io`` follows ``clk`` by 0.477 ns
at the slow corner after the tree (release 1.2: 0.412 ns), and the divider's clock passes the same three
buffers.

``make lp-clock-gates`` times the enable and test-enable pins of the 457 gates in every mode and corner
on the router's extraction of the final database. The worst enable setup slack is +5.357 ns and hold
+0.192 ns (func, fast corner); in shift mode the test enables meet setup by +24.309 ns and hold by
+0.252 ns. The tree reaches a gate 0.26 to 0.44 ns before its registers at the slow corner (median
0.30 ns), inside the 0.5 to 0.7 ns that the plan budgeted, because no gate carries more than 8 bits. The
farthest register of a gate lies 36.7 um from it at the median, 66.8 um at the 90th percentile and
357.7 um at worst.

The first layout's sign-off (at commit 836407f, 48 minutes) failed on one more item than
the routing layer bar: the slew of nine pins on the fan-out of ``test_mode``, 2.57 ns against the limit
of 2.507 ns at the slow corner. Synthesis, which timed ``test_mode`` for the gating, had built an
``inv_1`` behind the pad that drove 0.35 pF of routed wire to the scan gates, the clock muxes and the
MBIST gate's test enable. ``test_mode`` is held at 0 in func and mbist and at 1 in shift, so none of the
stages' modes times that fan-out, and the placement estimate gives a constant net no wire. The ECO stage
now takes a rule from the layout's settings: the fan-out of each static test input it names
(``test_mode``) gets one slew repair on the extracted wires with the input free and a 20% margin.
Release 1.2 names none, and its ECO DEF came out byte for byte as before. On the second layout the
inverter became an ``inv_4`` and every electrical item passed. No noise repair names a net: release
1.2's two named repairs are left out of this layout's settings.

The second layout's own crosstalk noise check on sign-off's parasitics then failed: 6 net-corners
stayed over their thresholds after ngspice, on four victims that the noise round had buffered. All four
are among the longest victims (1,150 to 1,450 um of routed wire, the SRAMs' BIST nets across the band),
where one ``buf_4`` at the driver still leaves the whole run to couple. The noise round now takes a
second rule from the settings: a victim whose routed wire is longer than 1,000 um also gets a buffer at
the middle of its loads, as release 1.2's one named split did. On the third layout that split 11 nets,
and the rest of the layout is the second's (setup +1.124 ns, hold +0.099 ns at the ECO, 38,913 cells).
The same run showed that the own checks' variables for the new layout had expanded before the
equivalence keys were defined, so the ``crc_good`` proof on the routed netlist ran without reading the
gates as enables and ended INCONCLUSIVE (exit 2); with the keys it is EQUIVALENT and the planted fault
gives its difference at ``crc_good``.

On the third layout's parasitics from sign-off (``signoff run --only parasitics``, commit 2f4cbde) the
noise check then had 11, 9 and 10 nets a corner over its linear bound, and every one it ran in ngspice
stayed under its threshold, the worst at 96% (``noise_split6732`` at the fast corner). Its default of 10
nets a corner in ngspice left the eleventh at the slow corner, at 1.002 times the bound, unrun, which
counts as a failure; that net stays under its threshold in ngspice at the other two corners. The new
layout's check therefore runs up to 30 nets a corner in ngspice, and with that it passed (112,545
net-corners). The third layout's whole sign-off and its other own checks are those of the release
run.

Sign-off of the second layout
-----------------------------

The second layout, at commit 109691d, differs from the first only in the ECO stage's slew repair. Its
whole sign-off ran with ``--record`` in 48 minutes and wrote the configuration's rows of
``runs/signoff.csv``::

   SIGNOFF OPEN berneray_lp (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
   figures: ... power_mw=34.174 period_ns=10 setup_slack_ns=1.3078 hold_slack_ns=0.088874 ... core_power_mw=22.731

The routing layer bar is the one open item, with its pending row (reason 'tool:'): signoff 1.6d again
counts the 48 signal port pins on the bond pads' TopMetal2 as nets above Metal5, as on releases 1.0 to
1.3. The goal item passed at 22.731 mW of core power (at most 26.0), beside the frame cycles and the die
area. Every bench, gate-level, coverage, mutant and fault item passed as on Revision C, on the same RTL
and testbench, the gate-level runs now on the gated netlists.

The project's own checks on the second layout:

=======================================  ==========================================================
check                                    result
=======================================  ==========================================================
gate report (``make lp-gates``)          PASS, no excepted register behind a gate
scan shift                               PASS, 5,614 flops in 4 chains loaded and unloaded at 40 ns
MBIST, four-state                        PASS, PASS
signal layers, spare reach               PASS, worst 142.7 um within 150 um
stricter antenna deck                    PASS, no marker
TopMetal2 spacing, clocks                PASS, PASS
current density at 1.25 x peak           PASS, worst 12.8% of the limit (Metal1), 23.68 mA a net
crosstalk delay bound                    PASS, setup +1.3044 ns, hold +0.0677 ns under the bound
crosstalk noise bound, sign-off's SPEF   FAIL, 6 net-corners over their threshold after ngspice (above)
coupling stage's noise bound             PASS by comparison: 25 net-corners over after ngspice, release
                                         1.2's layout 27 (105 nets over before refinement, 103)
``crc_good`` of channel 0                INCONCLUSIVE (exit 2), run without the gate key (above)
clock-gate report                        every mode and corner met (above)
planted tests of the checks              PASS, every one (scan, MBIST, four-state, current, TopMetal2,
                                         layers, antenna, spares, noise, clocks, crosstalk delay)
=======================================  ==========================================================

The coupling stage's bound is the ECO noise round's own measure. Run on the final layout with every net
over it refined in ngspice, it keeps 25 net-corners over their thresholds, mostly the repair chains on
the BIST inputs of deinterleaver 2's first SRAM. Release 1.2's signed-off layout, read back from its DEF,
keeps 27 under the same run, and sign-off's parasitics clear both, so the check passes when the new
layout keeps no more than release 1.2's (``scripts/noise_count_compare.py``). It does not pass as an
absolute bound on either layout.

Release 2.0 against release 1.3
-------------------------------

Release 1.3's figures are those of Revision C from its release run (``runs/release_1_3.rst``); its power
by class is summed from release 1.2's power per instance of the same run, whose layout Revision C keeps
(``scripts/power_classes.py``, with the same rules for both columns).

=======================================  =====================  =====================
figure                                   release 1.3            release 2.0
=======================================  =====================  =====================
clock gates                              0.00 mW (MBIST)        0.87 mW (458)
registers                                22.15 mW               11.75 mW
clock tree                               8.69 mW (1,012)        6.62 mW (1,087)
logic and other buffers                  1.12 mW                0.98 mW
SRAMs                                    2.51 mW                2.51 mW
core                                     34.47 mW               22.73 mW
output and input pads                    11.44 mW               11.44 mW
total                                    45.91 mW               34.17 mW
standard cells                           43,195                 38,908
cell area (sign-off)                     702,793 um2            680,705 um2
starting utilization                     53.27%                 51.85%
setup, worst mode (slow)                 +1.4437 ns             +1.3078 ns
hold, worst mode (fast)                  +0.0818 ns             +0.0889 ns
clock-gate enable, setup / hold          -                      +5.357 / +0.192 ns
crosstalk delay bound, setup / hold      +1.208 / +0.0685 ns    +1.304 / +0.0677 ns
signal wire                              1,863 mm               1,787 mm
static drop (VSS)                        0.236%                 0.166%
exceptions, excepted endpoints           19, 1,308              17, 1,300
=======================================  =====================  =====================

The core power fell by 11.74 mW, 34%, to 22.73 mW, against the 21.9 mW predicted before the layout.
The registers' share halved (11.75 mW, 11.58 mW predicted). The gates take 0.87 mW (1.02 mW predicted).
The tree takes 6.62 mW by this table's rules, where the prediction, which counted release 1.3's tree
at 8.40 mW, gave 5.48 mW. The tree has more buffers than release 1.3's, not fewer (1,037 from the tree
builder against 954), because the builder put one behind each gate; those switch only while their gate
is open. The worst setup path is a west input into its pin register (``efm_valid[1]`` to channel 1's
``pin_valid``), no clock-gate path, and it is 0.136 ns worse than release 1.3's worst on the new
placement. Hold is 7 ps better. The cell area is 3% smaller, since the hold logic of the gated
registers went. The exceptions are release 1.2's 17, as the modes read its files. The excepted
endpoints, 1,300, are 4 x (304 + 21), so the new stitch makes 21 scan links across the SPI and core
registers against Revision C's 23.

Not run or not checked
----------------------

- The gates' idle fractions were measured at zero delay on the workload that gives the power figure;
  no other workload was run.
- The clock-gate report uses the router's extraction of the final database, not sign-off's parasitics.
  Sign-off's slack check times the same pins (as the gates' setup and hold checks) and passed, but it
  does not report them apart.
- The coupling stage's bound is passed by comparison with release 1.2's layout only (above).
