First Revision B synthesis
==========================

Revision B adds the programmable ATIP check (a serial CRC register and its compare in each of the four
framers) and five registers in ``spi_regs``, and the layout adds spare cells. We synthesized the
Revision B RTL (commit 487c282) with ``make synth`` at the slow corner and the functional constraints,
and put the release 1.0 RTL (5999e18) through the same synthesis in the same session. The spares are
not in the netlist: the floorplan stage places them (``runs/spares_1.rst``), so their figures come from
that stage's log on the Revision B netlist at commit 4c63a3d.

New logic
---------

=====================================  ==============  ==============  ==========  ============
synthesis log, slow corner             release 1.0     Revision B      difference  budget
=====================================  ==============  ==============  ==========  ============
instances (66 pads, 66 bond pads and   35,743          36,519          776
8 SRAMs included)
logic cells                            35,603          36,379          776         about 600
registers                              5,428           5,521           93          93
standard-cell area                     543,648 um2     555,363 um2     11,716 um2  10,000 um2
slack estimate                         -1.55 ns        -1.37 ns
=====================================  ==============  ==============  ==========  ============

The registers are exactly the planned 93 (56 in the four CRC registers, 37 in the new registers). The
cells come out 29% and the area 17% over the budget. Synthesized alone, a framer grows by 143 cells and
``spi_regs`` by 295, most of it the read multiplexer's seven new entries and 24 register bits that
reset to 1 and are held in their complement behind inverters. The specification's budget is corrected
to these figures, and nothing was cut to meet it. The slack estimate is the synthesis tool's, on the
``spi_cs_n`` path into the SPI reset as before, which the layout meets; none of the new logic is on it.

Sign-off counts the same netlist differently (``synth_cells`` 36,427, against 35,651 for release
1.0, and 34,703 logic cells with buffers and ties aside, against a bar of 93,000 and the 62,000
planned).

Spares
------

44 groups of 26 to 31 cells: 896 spare cells and 268 tie cells, 1,164 cells and 17,984 um2 in all,
against about 800 spare cells planned. Four groups more than the planned 40 were needed to reach the
cells beside the SRAM rows, and every gate input has its own share of a tie cell.

=====================================  ==================  ==================
floorplan stage                        release 1.0         Revision B
=====================================  ==================  ==================
cells, spares and SRAMs                1,181,200 um2       1,210,905 um2
of which spares                        none                17,984 um2
core                                   1,507.20 x 1,508.22 um, the same outline
starting utilization                   51.96%              53.27%
=====================================  ==================  ==================

The architecture's estimate of about 53% holds. With the synthesis netlist and the spares, the chip
has 37,683 instances before the layout's buffers, well under the ceiling of 62,000 cells, and 42,885
standard cells after the ECO.
