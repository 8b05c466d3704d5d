Worst paths of the final layout
===============================

The three worst setup paths of each mode at the slow corner and the three worst hold paths at the fast
corner, from sign-off's own path reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of the
Revision B record run (``runs/signoff_6.rst``), and below them the three worst register-to-register
paths on ``clk`` alone. The first table was made by::

   python3 scripts/worst_paths.py build/signoff/berneray --csv build/worstpaths/worst_paths.csv

which keeps three distinct endpoints per report, sorted by slack. Sign-off writes five paths per path
group, and the groups follow in a fixed order, so the script sorts them itself. The mbist reports are
the same as the func ones at both corners, since ``A_BIST_EN`` changes none of these paths. Times are
in ns. Skew is the capture clock's arrival less the launch clock's, each from its own edge.

=====  =====  ========  =======  =========================================  =========================================  ======  ======
row    mode   check     slack    startpoint (clock)                         endpoint (clock)                           stages  skew
=====  =====  ========  =======  =========================================  =========================================  ======  ======
S1     func   setup     1.442    ``efm_data[3]`` (clk_io_out)               ``u_frontend_1.pin_data[1]`` D (clk_io)    4       -4.523
S2     func   setup     1.443    ``efm_data[2]`` (clk_io_out)               ``u_frontend_1.pin_data[0]`` D (clk_io)    4       -4.524
S3     func   setup     1.445    ``efm_valid[2]`` (clk_io_out)              ``u_frontend_2.pin_valid`` D (clk_io)      4       -4.527
S4     shift  output    1.814    ``spi_miso`` register (clk falling)        ``spi_miso`` (clk)                         5       -2.637
S5     shift  setup     6.696    ``scan_en`` (clk)                          ``spi_miso`` register SCE (clk falling)    11      2.375
S6     shift  recovery  8.846    ``rst_n`` (clk)                            ``spi_miso`` register RESET_B              9       2.375
S7-S9  mbist  setup     as func  as S1 to S3                                as S1 to S3
H1     every  hold      0.075    ``u_mbist.bist_write_data[12]``            ``u_deinterleave_2.u_sram_a`` A_BIST_DIN   2       0.043
H2     every  hold      0.082    ``u_mbist.bist_write_data[15]``            ``u_deinterleave_2.u_sram_a`` A_BIST_DIN   2       0.043
H3     func   hold      0.084    ``u_deinterleave_2.sram_write_data[0]``    ``u_deinterleave_2.u_sram_a`` A_DIN        2       0.043
H3     shift  hold      0.082    ``u_output_mux.host_frame``                ``u_c1.u_buffer.stage[8]`` SCD             1       0.208
=====  =====  ========  =======  =========================================  =========================================  ======  ======

What limits each, and what we would try next:

- S1 to S3, the west inputs. A west input gets one clk_io period counted from the ``clk_io_out`` pin,
  and the forwarded clock reaches that pin 6.28 ns after the clk edge, most of it in the 30 mA pad
  driving the board's 10 pF. After the 10 ns input delay come the input pad (1.29 ns, the largest
  single delay) and a chain of three delay cells (1.95 ns) against a capture register clocked 1.75 ns
  after its edge. The chains are for shift mode, which times the same inputs against clk at its pad
  with no minimum input delay. Nothing is needed for the target. More margin would come only from the
  shift-mode hold requirement on these inputs, which is a constraint decision. The worst of them gained
  0.11 ns on release 1.0's worst (``efm_valid[3]``): its pad drives one load where that one drove two
  (0.06 ns less), and its delay chain is 0.04 ns shorter.
- S4, ``spi_miso`` in shift. The SPI output register is a falling-edge register, so in test mode the path
  gets half of the 40 ns period. The 16 mA pad into 10 pF takes 4.49 ns. It lost 43 ps against release
  1.0: the register's clock comes 62 ps later, and repair left the register at its smaller size, which
  saves 0.13 ns of its own delay but hands the pad a slower edge that costs 0.11 ns. If the margin
  shrank, the register would be sized up and placed nearer its north pad.
- S5 and S6 have seven and nine ns to spare through the scan-enable tree and the reset buffers. Nothing
  is needed.
- H1 to H3, the SRAM inputs, now the BIST write data of channel 2's A SRAM before the write
  registers that led in release 1.0. Their hold times (0.23 to 0.26 ns at fast) are the largest in the
  design, and the SRAM clock pins arrive 43 ps after the registers that drive them. The ECO stage
  repairs hold with a 0.05 ns margin on its own extracted parasitics, and sign-off reads these paths
  about 0.01 to 0.02 ns worse than the ECO did. Next would be a larger margin on the SRAM input pins
  alone, or clocking each SRAM from the same leaf as its write registers. In shift the third worst is
  a scan link into the C1 buffer, one stage with 0.21 ns of clock skew against it.

Register-to-register paths on ``clk``
-------------------------------------

The port paths above hide the core's own paths. ``make register-paths`` times the final layout with
sign-off's slow parasitics in a session of its own for each mode (``flow/register_paths.tcl``) and
keeps the three worst setup paths from a register or SRAM clocked by ``clk`` to one clocked by
``clk``, leaving out the bounds of the crossings and the recovery checks. Its worst func slack of
1.608 ns is sign-off's margin for the core logic once the ports are set aside.

=====  =====  ======  ===================================================  ==========================================  ======
row    mode   slack   startpoint                                           endpoint                                    stages
=====  =====  ======  ===================================================  ==========================================  ======
R1     func   1.608   ``u_slot_timer.round_cycle[4]``                      ``u_deinterleave_0.sram_address[19]`` D     37
R2     func   1.665   ``u_slot_timer.round_cycle[1]``                      ``u_deinterleave_1.sram_address[18]`` D     37
R3     func   1.683   ``u_slot_timer.round_cycle[4]``                      ``u_deinterleave_0.sram_address[18]`` D     37
R4     shift  17.002  ``u_spi_slave.spi_miso`` (falling edge)              ``spare_32_sdfrbpq_1`` SCD                  1
R5     shift  19.093  ``u_spi_slave.bit_count[1]``                         ``u_spi_slave.spi_miso`` D (falling edge)   6
R6     shift  31.608  as R1                                                as R1
R7-R9  mbist  as func as R1 to R3                                          as R1 to R3
=====  =====  ======  ===================================================  ==========================================  ======

- R1 to R3 run from the slot timer's cycle count through the deinterleaver's choice of access and its
  address arithmetic into the SRAM address registers, about 37 cells and 7.3 ns of logic. They limit
  the core's clock. On release 1.0's layout the same script gave 1.571 ns on the same kind of path,
  so Revision B did not touch them. If the core clock had to rise, the first thing to try would be to
  compute the address a cycle ahead from the next cycle count.
- R4 and R5 are the SPI output register's half cycle in shift mode, where the scan chain leaves the
  falling-edge register into a spare flop and the bit counter feeds it. Both have over 17 ns.

The paths that moved with the divider (``runs/clock_structure.rst``) are the crossings between clk and
clk_io, none of which is among these. Not read: the typical corner, hold at slow and setup at fast,
and register-to-register hold, which the hold table above already covers.
