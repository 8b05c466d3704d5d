RTL freeze and the floorplan it fixes
=====================================

The RTL was first frozen at commit 052823c. One later change, with its reason from a sign-off report,
moved the freeze to 0ee8d7f: the chip top now instantiates the 66 bond pads that the layout places on
its pads, because sign-off found them only in the final netlist ("macros: only in the final netlist:
IO_BOND_u_pad_clk (bondpad_70x70) ... and 61 more"). At 052823c all ten
testbench runs passed on the RTL and, from three random starts and from all ones, on the synthesized
and routed netlists; sign-off's coverage check passed (90% of lines and branches) and its mutant check
passed (both draws). Later RTL changes need a reason from a report, a review or a failing test.

The outline is fixed from the frozen synthesis (``make synth`` at 0ee8d7f, slow corner; the bond pads
are left out of the core area):

=================================  =====================
figure                             value
=================================  =====================
cells with pads and SRAMs          35,791
logic cells                        35,651
registers                          5,428
logic cell area                    544,133 um2
SRAM area                          637,390 um2
starting utilization target        52%
core                               1,507.68 x 1,508.22 um (2,273,913 um2)
starting utilization               51.96%
die                                2,234.00 x 2,234.00 um (4,990,756 um2)
edge from die to core              362.88 um (363.44 um on the east)
=================================  =====================

The core width above is the floorplan's request. The layout's rows end at 1,507.20 um (2,273,189 um2),
363.92 um from the east edge, as the floorplan stage's log and sign-off read it; the starting
utilization of 51.96% is that of the rows.

The core is near square and sized from the logic and SRAM area at 52%. The die adds 362.88 um on each
side: 70 um of seal-ring offset, the 70 um bond pad, the 180 um pad and about 43 um to the core ring.
Between the corner cells each edge has 1,594 um for its pads (2,234 um less the seal-ring offset, the bond pad and the 180 um corner at each end), against the 1,440 um that the 18 pads
of the west or east edge take, so the die is set by the core, not by the pads.
