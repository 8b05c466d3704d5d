Spare cells and the fixed outline
=================================

Revision B leaves spare cells in the base layers for a later fix in metal, and keeps release 1.0's
outline. The floorplan now takes the core (362.88 to 1,870.08 by 362.88 to 1,871.10 um) and the
2,234 um die from the settings instead of sizing them from the netlist, and stops if cells, spares and
SRAMs pass 55% of the core. The spare groups are created, tied and fixed in the floorplan stage
(``flow/spares.tcl``), before the scan stitch and the tree.

The Revision B RTL was still being written, so we ran release 1.0's synthesized netlist (35,743
cells) through every layout stage of commit 0abd2db, in a build folder of its own, with placed timing
per mode. The release figures below come from the same netlist through the flow of 5999e18, whose
routed DEF came out byte for byte as the release build's. With the fixed outline alone (commit
fa10d58) the placed DEF was byte for byte release 1.0's, and the pad ring, SRAM rows, rows, pins and
power grid of the floorplan with spares are unchanged from it.

Groups
------

44 groups stand on a grid. Over the band between the SRAM rows it is 8 columns by 4 rows, centred at
x = 457.08 + 188.4 i and y = 818.70 + 198.8 j um (group 4i + j). Beside the SRAM rows, where the band
grid would fall on the macros, groups 32 to 43 stand at x = 478.61 (west column), 1,142.90 (the pads'
channel between the channel pairs) and 1,780.77 um (east column), each at y = 452.0 and 630.2 (south
row) and 1,603.8 and 1,782.0 um (north row). A group spans four rows, about 28 by 15 um. The four
band groups nearest the ATIP framers' registers in release 1.0's placement (6, 9, 15 and 16) hold two
more XOR2 and XNOR2 each.

================  =========  =======
cell              per group  in all
================  =========  =======
sg13g2_nand2_2    2          88
sg13g2_nor2_2     2          88
sg13g2_inv_4      2          88
sg13g2_buf_4      2          88
sg13g2_xor2_1     2 (4)      96
sg13g2_xnor2_1    2 (4)      96
sg13g2_mux2_1     2          88
sg13g2_a21oi_2    1          44
sg13g2_a22oi_1    1          44
sg13g2_o21ai_1    2          88
sg13g2_sdfrbpq_1  2          88
sg13g2_tielo      6 (7)      268
================  =========  =======

That is 896 spare cells and 268 tie cells, 17,984 um2, with every input tied low on a tie cell of at
most eight loads and every output open. The spare flops are the stitch's scan flop. Their clock is the
clk pad's net and their reset the core's clk reset, so after the tree all 88 hang on the leaf
buffers' nets (``clknet_leaf_*``, driven by ``clkbuf_leaf_*``), and each reset traces through repair's buffers to the core reset mux. The stitch put them on
the chains, which grew from four of 1,357 flops to four of 1,379. The gates and tie cells are
dont_touch. The flops are not, because the tree, the reset's buffer tree, the stitch and hold repair
all reconnect their pins, and a dont_touch pin can't be reconnected. Every stage from the floorplan
on checks each spare's master, place, fixed status and tied inputs against the floorplan's record
before it saves, and all of them passed.

Reach
-----

``make own-spares`` measures every logic cell's distance to the centre of its nearest group:

::

   spare reach: 44 groups of 26 to 31 cells, 1164 spare cells, 38280 logic cells in .../place/berneray.def
   50th percentile 76.1 um  90th percentile 106.4 um  99th percentile 126.3 um
   spare reach: PASS, worst 139.3 um, within 150 um

After the ECO the worst is 145.1 um, a clock buffer in the west column's north-east corner beside
the SRAMs. The grid allows about 146 um there. With every other group removed the check fails at
305 um. In this placement the registers of framer 1 moved about 75 um from where release 1.0 had
them, and the nearest group with the extra XOR cells is now 101 um away, against 89 um to a plain
group.

Results
-------

Flow figures in ns, setup at the slow corner and hold at the fast one, the worst of func and shift.
Placement has ideal clocks and the slow corner alone.

=========================================  =======================  =======================
figure                                     release 1.0              with spares
=========================================  =======================  =======================
starting utilization                       51.96%                   52.75%
utilization after placement                56.5%                    57.3%
placement overflow                         0.0983                   0.0996
placed setup, func and mbist / shift       1.385 / 3.413            1.113 / 3.447
placed hold (ideal clocks)                 -0.417                   -0.405
tree, setup func / shift                   1.232 / 0.754            1.032 / 0.786
repair, setup func / worst hold            1.148 / 0.100            1.328 / 0.100
hold buffers, repair                       489                      487
global route, setup func / worst hold      1.240 / -0.021           1.389 / 0.010
global route overflow, final               7 tracks, 7 edges        7 tracks, 7 edges
global route wire                          2,526,220 um             2,564,611 um
routed, setup func / worst hold            1.161 / -0.044           1.234 / -0.031
ECO, setup func / shift / hold fast        1.158 / 1.659 / 0.088    1.234 / 1.706 / 0.077
hold buffers, ECO                          112                      20
router DRC after route and ECO             0                        0
routed wire                                1,741,024 um             1,769,610 um
standard cells, area after the ECO         40,703, 666,939 um2      41,975, 685,542 um2
=========================================  =======================  =======================

Sign-off's slack, electrical, clocks and structure checks passed on the ECO's DEF, as did placement,
antenna, crossings and equiv (against the release netlist). Routing passed five of its six items and
failed only the layer bar on the 48 port pins of the bond pads, the item that stays open in release 1.0
too. The early run on the placed DEF passed its sdc, constrained and exceptions checks. Sign-off's
setup slack is 1.428 ns (func and mbist) and 1.902 ns (shift) against 1.328 and 1.857 in release 1.0.
Hold is 0.037 ns in every mode, against 0.074. The worst endpoint is now ``bist_address[0]`` into
channel 1's B SRAM at the fast corner, while the flow's own extraction read no endpoint under 0.077 ns
after the ECO. The margins were kept as release 1.0's, so we did not tune it.

Own checks on the placed netlist passed: the floorplan check and its six planted faults, scan shift
through the four chains of 1,379 flops, MBIST, the early tests, and the placed timing of all three
modes with no unconstrained endpoint. The placed netlist was proved equal to release 1.0's RTL with
the scan enable held low. ``make own-clocks`` on the routed layout read the starting utilization as
52.75% and passed.

Sign-off's structure check reports nothing for the spares: it passed with no allowance, and an
``[[allow]]`` entry with ``constant_output`` for ``spare_*`` failed it ("1 [[allow]] names that match
no finding"), so ``signoff/berneray.toml`` has none. Not run here: the Revision B netlist, the
four-state simulation, the GDS, DRC, LVS, power and IR, and a whole sign-off.

On the Revision B netlist the framers' registers were placed in the band's west column, where none of
groups 6, 9, 15 and 16 was the nearest group to them, so commit 4c63a3d gave the two extra XOR2 and
XNOR2 to that column's four groups (0 to 3, ``spare_atip_groups`` in ``flow/settings.tcl``). The
cell counts are unchanged. ``make own-spares`` on the routed Revision B layout of that commit passed
with the worst cell at 145.1 um, a clock buffer at the north edge of the west column beside the SRAM
row, and the 50th, 90th and 99th percentiles at 76.4, 107.5 and 126.3 um over 40,710 logic cells.
