Design review
=============

The plan was reviewed against the requirements before design work began, and
again after the first fixes. Each row below is a fault that the review could
show with a worked case. The fix is part of the specification, and the last
two columns name the test or run that must cover the case and whether it
exists yet. "Unit bench passes" means that a testbench of the unit alone
drives the case and passed, and "top-level run passes" that the named run
of the chip's testbench passed in both simulators on the integrated design.
"Planned" means that the covering test or run has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 24 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The SPI logic had a reset synchronizer clocked by ``spi_sclk``. SCLK
       idles low after ``rst_n``, so the first two edges of the first
       transfer only clocked the synchronizer and two MOSI bits were lost. A
       read of 0x85 decoded as a write of 0x14.
     - high
     - The SPI shift logic is reset asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high and is released by ``spi_cs_n`` falling, timed as
       a recovery check to the first SCLK rise. No synchronizer stands in the
       SPI domain. The lead from ``rst_n`` to ``spi_cs_n`` is stated.
     - Testbench SPI run: a read and a write in the first transfer after
       ``rst_n`` at the 100 ns lead, and transfers right after a channel
       release and a soft reset, at 20 MHz.
     - top-level run passes
   * - R2
     - A write completed on the last SCLK edge reached ``clk`` 10 to 30 ns
       later, but ``spi_cs_n`` could rise 25 ns after that edge and clear the
       data first. An acknowledge could never return with SCLK stopped.
     - high
     - Write address and data go into holding registers that only ``rst_n``
       clears, and a one-way toggle request crosses into ``clk``. The write
       latency and the minimum ``spi_cs_n`` high time are stated.
     - Testbench SPI run: 48 back-to-back writes at 20 MHz at random
       ``clk`` phases, ``spi_cs_n`` rising 1 to 50 ns after the 16th edge
       and high for 60 ns, each read back.
     - top-level run passes
   * - R3
     - Delay lines sized to the bare delays (1,552 words). A frame waits up
       to a round for its slot while the next frame overwrites its odd lanes,
       and a C2 line written before it is read returns the symbol just
       written, so every C1 word mixed two frames.
     - high
     - Input ring of 80 words, C2 lines one entry longer than their delay
       (1,540 words), final delay of 48 words. Every line is read before it
       is written in the same slot.
     - Testbench clean run: error-free run at 16x, past the fill and over
       more than 16 rounds, so that every arrival phase against the round
       occurs, with no C1 or C2 correction. Data path unit bench: arrival
       phases 0, 300, 411 and 555.
     - top-level run passes
   * - R4
     - The CIRC steps (parity inversion, lane delays, output order) were not
       written down. A specification, model and testbench written from the
       plan could agree on a decoder that fails every C1 word of a real disc.
     - high
     - The specification states each decoding step with the standard's title
       and section, and the testbench's encoder is written from those
       sections.
     - Testbench clean run: all-zero frames and typed known-answer bytes
       decode with no C1 or C2 correction, and the testbench reads and
       decodes the chip's own input independently. Reference model tests:
       lane map and 8-to-14 known answers.
     - top-level run passes
   * - R5
     - ``irq`` and the scan ports fell under the general 10 ns port budget.
       ``irq`` launched on ``clk`` into 10 pF missed setup by about 5.4 ns,
       and the scan ports in func missed by 1.7 to 5 ns through the scan
       flops' unconditioned SI check.
     - high
     - ``irq`` is registered on ``clk_io`` at its pad and timed against
       ``clk_io_out``. The eight scan ports are gated by ``test_mode`` and
       are constant outside shift.
     - Timing of the routed layout at both corners in func and mbist shows
       no failing port path on ``irq`` or ``scan_*``.
     - passes in the first whole sign-off run
   * - R6
     - The ATIP tag was read at output time. With a latency of 112 frames
       (98 + 14), 14 of every 98 frames were booked one ATIP frame late, a
       byte-wise read of a live time tore 00:10:74 into 00:10:00, and there
       was no valid bit before ATIP lock.
     - medium
     - Time, index and valid bit are latched at each EFM sync. The header
       carries the tag and C1 result of the C1 word decoded in the same slot,
       the constant latency L is stated, and the header is copied in one
       cycle.
     - Testbench ATIP run: every tag predicted from the rules, at most one
       frame from the true position. Testbench atip_window run: every ATIP
       boundary next to a frame start, each tag held to the rules for one
       order or the other. Unit bench of the tag latch and header copy: nine
       kinds of ATIP update at every cycle from 3 before to 3 after a frame
       start, and over output-slot cycles 0 to 13 of the header copy. Unit
       bench of the wobble path: one disc at 16x and at 1x, 949 frames, the
       same tag at both speeds.
     - top-level runs pass at 12x to 17x; unit benches pass at 1x and over
       the whole window. At the top level the atip_window run reached only
       offsets -1, +1 and +3 from a frame start, and 1x is not run there.
       The testbench's window in which either order is accepted (120
       channel bits before a frame start, 40 after) comes from the boundary
       lag measured in RTL runs, not from a bound in the specification
   * - R7
     - The delay lines were never cleared. After a reset, soft reset, mbist
       or scan the first 111 or so frames reported false C2 errors, and the
       unknown SRAM words reached ``host_data`` and ``irq`` in the four-state
       simulation.
     - medium
     - A per-channel fill counter makes every lane not yet written read as
       an erasure with data 0, and frames decoded during the fill carry the
       filling bit.
     - Four-state simulation from reset on a clean disc with no unknown
       control output, seen to fail on two planted fill faults. Testbench:
       first valid frame at the stated index and no C2 error after the
       fill. Data path unit bench checks the fill masks.
     - top-level run and four-state check pass
   * - R8
     - mbist could be entered during traffic. A functional access in the
       cycle next to an ``A_BIST_EN`` change, which the SRAM datasheet
       forbids, happened in about 40% of starts.
     - medium
     - mbist starts only while all four channels are in soft reset. Each
       wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low for a cycle on each
       side of the change, and ``A_CLK`` and ``A_BIST_CLK`` share one net.
     - Assertion in the SRAM wrapper, seen to fire on a copy without the
       guard cycles. Testbench: an mbist start requested in mid-traffic is
       refused.
     - top-level run passes
   * - R9
     - Host-output hold against ``clk_io_out``. With equal clock branches
       the falling data edge through the 30 mA pad beats the rising
       ``clk_io_out`` edge by about 0.5 ns at the fast corner (0.34 ns at
       slow).
     - medium
     - A placed delay in each east output path, derived in the
       specification under Port budgets. It came to two delay cells per
       path (0.49 to 0.71 ns at the fast corner).
     - Sign-off output hold at the fast and slow corners in func.
     - passes in the first whole sign-off run
   * - R10
     - ``RS_SYMBOLS_PER_CYCLE`` of 3 or 4 adds lanes that two one-symbol
       SRAMs never feed, and choosing it to reach a cell count adds idle
       logic.
     - medium
     - The legal range is 1 or 2. A size gap corrects the estimate.
     - Elaboration check on the parameter. First-synthesis run record
       with the cell count at both widths.
     - check and run record exist
   * - R11
     - Throughput defined as the frame interval while every slot is busy is
       200 cycles by construction, even for a design that drops frames. The
       true average at exactly 16x is 212.6.
     - medium
     - A separate sustained run at 17x over at least 300 frames per channel
       after the fill checks every frame once and in order and prints the
       true average as ``FIGURE frame_cycles``.
     - Testbench run at 17x, goal ``bench_frame_cycles`` at most 212.
     - top-level run passes, ``FIGURE frame_cycles 200.00``
   * - R12
     - A frame lost to overrun without advancing the delay-line frame counter
       misaligned the C2 words for the next 108 frames.
     - medium
     - On overrun the channel still advances its frame counter and writes an
       all-erasure frame, and sets its overrun bit.
     - Testbench: an over-speed stretch above 17x, then back to 16x, with
       the overrun bit, flagged bytes and correct decoding once the speed is
       back. Data path unit bench: 30 frames at 640 cycles, 6 dropped.
     - top-level run passes
   * - R13
     - The divider was reset asynchronously. ``rst_n`` falling 3 ns into a
       high phase put a 3 ns runt pulse on ``clk_io_out``, the board clock
       of the front ends and the host.
     - low
     - The divider is cleared synchronously on ``clk``, so ``clk_io_out``
       stops low at a normal edge and stays low in reset.
     - Testbench: every ``clk_io_out`` high and low phase at least 9.5 ns
       through ``rst_n`` at random phases. Clock unit bench: 300 pulses,
       shortest phase 10.0 ns.
     - top-level run passes
   * - R14
     - The SRAM rows did not fit. Four macros of 236.8 um with halos and the
       centre gap need 1,057 to 1,097 um, against 1,035 um between 240 um
       and 190 um side columns.
     - low
     - Side columns narrowed to about 215 um (west) and 170 um (east),
       redone from the first synthesis.
     - Floorplan check in CI: macros inside the core, halos clear, pins
       facing the band, seen to fail on four planted faults.
     - check passes on the placed design
   * - R15
     - The input FIFO depth was unstated, and a channel's output reads could
       fall in its own decoder slot on the single-port pair.
     - low
     - FIFO of at least 10 entries (8.6 symbols arrive during a slot at
       17x). Channel c's output slot lies in decoder slot c+1.
     - Assertion on FIFO overflow, seen to fire with a FIFO of two
       entries. Testbench throughput run at 17x, every frame once and in
       order.
     - top-level run passes
   * - R16
     - The ATIP time in each tag was that of the previous ATIP frame,
       because an ATIP frame's time is known only once its last bit and CRC
       have arrived, 98 EFM frames after it began.
     - medium
     - The tag carries the current position, which is the last CRC-good time
       advanced by one ATIP frame at every index wrap.
     - Testbench ATIP run: every tag compared with the encoder's true
       position. Wobble unit bench: tag within 3 EFM frames of the disc
       position.
     - top-level run passes
   * - R17
     - No timing mode covered scan capture. Shift timed only the chains with
       ``scan_en`` at 1, so capture paths through the test clock muxes at
       25 MHz were never timed.
     - medium
     - Capture is timed in the shift mode, as described in the specification
       under Clocks and modes.
     - Sign-off setup and hold in shift at both corners, with ``scan_en``
       left free in the shift constraints.
     - passes in the first whole sign-off run
   * - R18
     - An ATIP frame can hold 97 or 99 EFM syncs, since wobble and EFM are
       locked only on average, but the index counted exactly 98 per ATIP
       frame and drifted away from the ATIP sync.
     - medium
     - The index advances on every EFM frame modulo 98 and is realigned to
       the ATIP sync when they differ by more than the stated tolerance,
       which sets the sticky ``atip_realigned`` bit when the tag was
       valid.
     - Testbench: ATIP frames of 97 and 99 EFM frames, and a jump beyond
       the tolerance. Wobble unit bench: both, with exactly one
       realignment.
     - top-level run passes
   * - R19
     - After an overrun, stale bytes left in the final delay were delivered
       two frames later with their flags clear, so wrong data looked good.
     - high
     - A lost frame also writes 24 flagged symbols into its final-delay
       entry.
     - Testbench: the R12 over-speed run checks that every output byte is
       either correct or flagged. Data path unit bench: every byte and flag
       through 6 drops.
     - top-level run passes
   * - R20
     - A reset during an SPI transfer released the SPI logic while
       ``spi_cs_n`` was still low, and the remaining SCLK edges were decoded
       as a new command from mid-byte.
     - high
     - After any reset the SPI logic stays in reset until ``spi_cs_n`` has
       been seen high, so only a new ``spi_cs_n`` fall starts a command.
     - Testbench SPI run: ``rst_n`` pulsed at edges 3, 9 and 15 of a write
       and 4, 13 and 22 of a read with ``spi_cs_n`` held low, and no
       register changed by the later edges. SPI unit bench: 12 such resets,
       seen to fail on a copy without the fix.
     - top-level run passes
   * - R21
     - A channel could leave soft reset while mbist still used its SRAMs, so
       functional accesses met the BIST port.
     - medium
     - From an accepted mbist start until done, which comes three cycles
       after ``A_BIST_EN`` has returned to 0, all four channels are held in
       soft reset whatever ``CHANNEL_RESET`` holds.
     - Testbench: ``CHANNEL_RESET`` cleared during mbist, with the channels
       held, mbist passing and the wrapper assertion silent. mbist unit
       bench: the same, seen to fail on a copy without the fix.
     - top-level run passes

Revision B
----------

Revision B (the programmable ATIP check and the spare cells) was reviewed in
the same way before its RTL and layout work. The ATIP check itself showed no
fault: the parallel check equations are long division by the assumed
generator with the first time bit first, so a serial register fed as the
bits arrive gives the same remainder, and both settings decide at the
frame's last cell. The faults were in the budgets and in the test
structure.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 24 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The floorplan stage sized the core from each netlist at 52%. The
       Revision B cells would have moved the core past 1,508 um and the die
       to 2,238 um square (5,008,644 um\ :sup:`2`), over the die-area goal,
       with the pad ring moved.
     - high
     - The outline is fixed at release 1.0's core (1,507.20 x
       1,508.22 um) and 2,234 um die, and the starting utilization rises to
       53.27% inside it. The floorplan stage stops above 55%.
     - Sign-off's goals (``die_area_um2`` at 4,990,756 um\ :sup:`2`) on
       the Revision B layout, and the CI floorplan check, which holds core
       and die to the outline; its test plants a moved core and a full one.
     - run passes
   * - B2
     - Spare scan flops with no clock and on no chain: placed timing stops
       on unclocked endpoints, and the stitch puts every scan flop on a
       chain, so the scan and floorplan checks fail them either way.
     - high
     - The 88 spare flops are ordinary scan flops on ``clk`` and the core
       reset, with D tied low. The tree makes them leaves and the stitch
       puts them on the chains.
     - CI placed timing with no unclocked endpoint, the floorplan and scan
       check, and the scan shift simulation on the final netlist with
       chains of 1,402, 1,402, 1,402 and 1,403 flops.
     - run passes
   * - B3
     - 20 to 25 groups on the logic area give a pitch of 247 to 276 um, so
       cells lie up to 195 um from a group, against the planned 150 um.
     - medium
     - 44 groups, 8 by 4 at a pitch of 188.4 by 198.8 um over the band and
       12 beside the SRAM rows, 896 spare cells.
     - ``make own-spares`` measures every logic cell against its nearest
       group and fails beyond 150 um. Its test sees it fail at 305 um with
       every other group removed.
     - run passes
   * - B4
     - The register and check logic was budgeted at 300 cells, and 93
       flops with their gates come to about 560 cells and 10,000
       um\ :sup:`2`.
     - medium
     - The budget is about 600 cells and 10,000 um\ :sup:`2`, and the
       utilization step follows from it and the spares.
     - The first Revision B synthesis record: 776 cells and 11,716
       um\ :sup:`2` of new logic, so the budget in the specification is
       corrected to the measured figures.
     - record written
   * - B5
     - The new register bits fall under the existing 10 ns bound from
       ``spi_sclk`` into the register file without a word: that
       exception's count rises from 189 a mode, the excepted endpoints from
       1,108, and sign-off's record check fails on the first run.
     - low
     - The existing bound and its crossing entry cover the new bits with
       the same reason, and the counts and the record are brought to the
       Revision B run.
     - The counts in the constraints and the specification's exception
       table (226 a mode, 1,288 excepted endpoints) equal sign-off's on the
       Revision B layout, and the record check passes after a recorded run.
     - run passes (record check 16 of 16 in ``runs/release_1_1.rst``)

Revision C
----------

Revision C (the interrupt cause mask, built from release 1.2's spare cells
with changes in metal only) brought four faults in its plan, in the masks,
the constraints, the noise of the new nets and one hold fix. Each row gives
the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 24 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The GDS stage draws Activ and GatPoly fill around every instance's
       box, vias included. A via that the ECO moves in an SRAM halo or
       between core and pad ring, as the BIST address fix at deinterleaver
       1's SRAM pins would, shifts front-end fill tiles. The revision then
       needs new front-end masks, while the frozen check of the database,
       which compares cells and fillers, still passes.
     - high
     - The revision's GDS takes release 1.2's Activ and GatPoly fill as it
       is and draws only the metal fill again. Every datatype of every
       layer below Metal1, contacts included, must equal release 1.2's.
     - ``make own-masks`` compares the GDS with release 1.2's layer by
       layer and fails on any difference below Metal1, and ``make
       own-masks-test`` must see it fail on a planted front-end change.
       The integration notes list the masks that change.
     - run passes (``make own-masks``: no layer below Metal1 differs;
       ``make own-masks-test`` 14 of 14)
   * - C2
     - A write to 0x0E. The mask bits sit in spare flops at the top of the
       hierarchy, outside the pin list ``u_core.u_spi_regs.*/D`` of the
       bound into the register file, so the path from an ``spi_sclk``
       holding register to a mask flop is timed as a plain path between
       unrelated clocks, hold included. About a flop, a mux and a short
       wire stand against up to 0.685 ns of ``clk`` insertion at the fast
       corner (release 1.0's tree in ``runs/clock_structure.rst``), so hold
       fails, and no hold buffer may be added.
     - high
     - Revision C's func and mbist modes read one added constraints file
       (``constraints/revision_c.sdc``) that puts exactly the five mask
       flops' D pins under the same 10 ns bound and hold cut, with the
       same reason. The exception widens by five endpoints, and the
       specification's counts say so.
     - Sign-off's constrained, crossings and slack checks on the
       revision's configuration (``signoff/berneray_c.toml``). The
       specification's exception table and counts (231 a mode, 19
       exceptions over 1,308 excepted endpoints) equal sign-off's on that
       run.
     - run passes (sign-off's constrained, crossings, exceptions and slack
       checks on the revision, ``runs/revision_c_1.rst``)
   * - C3
     - A rule that gives a strong driver only to new nets over 300 um
       leaves one-unit spare gates on 14 to 21 fF of new coupled wire
       (about 0.05 to 0.07 fF/um in the band), inside the 10 to 50 fF at
       which one-unit drivers failed release 1.1's noise bound
       (``runs/crosstalk_1.rst``). A mask flop's output, which reaches the
       four channels and the read multiplexer, is such a net. The router
       also moves untouched neighbours, and release 1.2's resets and
       ``scan_en`` stay only 0.2% and 0.3% under their noise thresholds.
     - medium
     - A driver is chosen by the coupling that its new net will carry,
       with a spare ``buf_4`` or ``inv_4`` above about 10 fF. Only the
       changed nets are routed, and every other net's wiring is held and
       spliced back afterwards. The noise and crosstalk delay bounds run
       on the ECO layout before sign-off.
     - The coupling stage's noise bound, ``make own-crosstalk-noise`` and
       ``make own-crosstalk-delay`` on the ECO layout. The frozen check's
       count of rerouted nets is recorded against the list of changed
       nets.
     - run passes: on the third layout the coupling stage's bound lists
       the same 103 nets as release 1.2's layout and no rerouted one,
       ``make own-crosstalk-noise`` and ``own-crosstalk-delay`` pass, and
       frozen counts 177 nets rerouted against 178 routed by the stage
       (``runs/revision_c_1.rst``)
   * - C4
     - Deinterleaver 1's two SRAM ``A_BIST_ADDR[0]`` hold ends were
       estimated at -0.044 ns under an early factor of -1
       (``runs/crosstalk_1.rst``). About two thirds of a band net's
       capacitance is coupling, so a detour or wider spacing adds wire
       that speeds the early edge further at that factor, and the ECO
       would have to be respun.
     - medium
     - Both ends are first refined with their neighbours' real slews. An
       end still below zero gets a spare ``buf_4`` from the nearest band
       group ahead of the two SRAM pins, timed under the refined factor.
     - The refinement of both ends with their neighbours' real slews
       (``runs/revision_c_1.rst``), and ``make own-crosstalk-delay`` on
       the ECO layout with both ends listed.
     - run passes (refined +0.1715 and +0.1767 ns, no ``buf_4`` needed)

Release 2.0
-----------

Release 2.0 (Revision C's RTL laid out anew with clock gates from
synthesis, in release 1.0's outline and pad ring) was reviewed in the same
way before its layout work. The enable paths showed no fault, since their
budget closes against release 1.3's +1.444 ns of setup slack. The faults
were in the constraints, the make structure, the power estimate and the
synthesis mode.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 24 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The new modes read Revision C's added constraints file, whose five
       spare-flop D pins are unused in the new layout, where the mask bits
       are flops inside ``spi_regs``. Sign-off's sdc and exceptions items
       then fail on a constraint that matches no path. Gating the register
       file would also move part of the ``spi_sclk`` crossing onto the
       gates' enable pins (a write's enable is the synchronized strobe and
       the held address), outside the pin list ``u_core.u_spi_regs.*/D``
       of the register file's bound, so that path would be timed between
       unrelated clocks, hold included.
     - high
     - The new modes read release 1.2's constraints files alone. The
       register file stays ungated, because synthesis keeps the
       multiplexer of an enable that lies on an exception path, so release
       1.2's bound still covers the whole crossing and no constraint is
       added. The exception counts are set from sign-off on the new layout.
     - The first gated synthesis record (``runs/low_power_1.rst``).
       Sign-off's sdc, constrained, crossings and exceptions checks on the
       release 2.0 configuration (``signoff/berneray_lp.toml``), and the
       specification's exception table and counts against sign-off's.
     - run passes: register file left ungated by synthesis, no constraint
       added; sdc, constrained, crossings and exceptions checks pass on
       both layouts' sign-off (17 exceptions, 1,300 excepted endpoints,
       record run at commit 109691d), as the specification's table gives
   * - D2
     - With ``make signoff`` running only the new configuration, a shared
       script changed behind a variable could move a via in release 1.2's
       rebuilt DEF, and neither ``make signoff`` nor CI would see it. CI
       would also run the same bench twice and leave out the gated
       synthesis, its equivalence and the early sign-off.
     - medium
     - ``make signoff`` builds release 2.0 and runs its configuration and
       own checks, then rebuilds release 1.2's and Revision C's routed DEFs
       and GDS and fails unless each equals its hash from release 1.3 (the
       GDS with its dates zeroed). ``make signoff-1.3`` runs release 1.3's
       two whole configurations. CI runs the bench once, on release 2.0's
       configuration, and adds the gate report, the new layout's flow
       through global placement with its floorplan check, equivalence of
       the gated netlist, the early sign-off and the own checks on the
       placed netlist.
     - ``make release-1.3-layouts``, part of ``make signoff``, against
       ``flow/release_1_3.sha256``. CI's log.
     - the working build's rebuild after the shared scripts changed gave
       4 of 4 layouts equal (``make release-1.3-layouts``)
   * - D3
     - The plan's estimate of 20 to 24 mW had no basis. Only a flop's
       clock power is saved while it is gated (about 13.6 mW of the enable
       flops' 16.5 mW at release 1.3's 3.25 uW floor, where the kit's
       passive clock energy alone gives 9.1 mW), and at most the leaf share
       of the tree's 8.40 mW. The 26 mW goal needs gated registers idle in
       about 60% of cycles on the busiest workload, which nobody had
       measured.
     - medium
     - The estimate is corrected from the measured floor. Sign-off gives a
       flop that never changes 4.29 uW, and 3.25 uW is the tenth
       percentile of the enable flops, which toggle. Each gate's idle
       fraction is measured on the peak workload before any layout, and
       the core power is predicted from it and release 1.3's power per
       instance.
     - ``make lp-power-estimate`` and its record (``runs/low_power_1.rst``).
       Sign-off's power figure and the core power goal (26.0 mW) on the
       release 2.0 configuration.
     - run passes: idle at 0.895 of the edges by bits, 21.9 mW predicted
       (20.97 to 24.69 mW); sign-off measured 22.73 mW of core power on
       the new layout (34.17 mW with the pads), and the goal item passed
       (record run at commit 109691d, ``runs/low_power_1.rst``)
   * - D4
     - Under a power weight synthesis does not hold the planned 4 to 32
       bits a gate. It may put larger sets behind one gate with a tree,
       merge small sets, and gate counters on their carries and registers
       whose data equal what they hold, which reaches synchronizer stages
       unless they are excepted. A 32-bit group at the fanout limit of 8 is
       a gate and four ``buf_4`` (about 0.5 ns at slow), not 0.2 to 0.4 ns.
       The gate cell is also on the kit's and the project's lists of cells
       not to use, so naming it is an error until the new layout lifts that.
     - low
     - Synthesis gates register enables alone, with no power weight, and
       4 to 8 bits a gate, so no gate needs a tree of its own. The
       ``spi_sclk`` domain, the clock and reset unit, the request
       synchronizers, the ``clk_io`` pad registers and the MBIST registers
       are named exceptions, and the cell wrappers instance cells that are
       not gated. Enable paths are timed with a 0.6 ns clock-gating margin.
       The gate cell is allowed in the new layout's own settings only.
     - The first gated synthesis record with mode, options, gates, bits per
       gate and exceptions (``runs/low_power_1.rst``). ``make lp-gates``
       lists each exception's registers and fails if one sits behind a
       gate. ``make lp-clock-gates`` reports the enable budget and the
       enable paths' timing on the routed layout (``flow/clock_gates.tcl``).
     - run passes: 457 gates of 4 to 8 bits, ``make lp-gates`` passes and
       fails on a list that excepts the slot timer; on the routed layout
       the tree reaches a gate 0.260 to 0.437 ns before its registers at
       slow, and enable setup and hold keep +5.357 and +0.192 ns at worst
   * - D5
     - The plan gave 53.27% as release 1.0's starting utilization. Release
       1.0 started at 51.96%, and 53.27% is that of releases 1.1 to 1.3,
       with the spares.
     - low
     - The figure is given to releases 1.1 to 1.3, and release 2.0's
       utilization is recorded against it.
     - The floorplan stage of the new layout (``make lp-layout``), against
       release 1.3's.
     - 51.85% against 53.27%; the plan's estimate of about 50.6% is
       corrected to it in the specification

Release 2.1
-----------

Release 2.1 mends two faults of the wobble unit that every earlier release
carries, in one change of the RTL, and lays the low-power layout out again
from it. The faults came from cases worked through the unit at its ports.
The review of the change found the third row, in the chip's testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 24 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - E1
     - The wobble pin stands still for 0.8 to 2 ATIP frames at 16x while
       ATIP is locked. No edge closes a half period, so the cells run free
       on the centre. The centre's step rounded towards minus infinity and
       the cell length was truncated, so the cells ran 3 to 4 cycles short
       each, and the framer missed the syncs after the dropout. Even when
       rounded, the centre ripples by about 0.2% with the FM data, which
       drifts a cell in two ATIP frames.
     - high
     - The centre's step is rounded to the nearest 1/128 cycle, the cell
       length keeps 1/128 cycle by carrying its fraction, and a slow centre
       (1/1024 a step) gives the cell length while the half period in
       progress is over twice the centre (specification, ATIP).
     - ``make unit-wobble_atip_dropout``: 16 dropouts over one sync and 8
       over two at 16x, lock held and only the covered frames failing
       their CRC (``runs/wobble_1.rst``).
     - unit bench passes; on the previous RTL lock fell in 4 of 16 and 5
       of 8
   * - E2
     - A boundary kept a near index (0, 1, 2, 96 or 97) also where the
       index had never been aligned: at the first boundary after ATIP
       lock, after an EFM relock that missed frame starts, and where a
       frame started inside the boundary's own delay after the ATIP frame's
       end. Every later tag then stayed one or two frames off.
     - high
     - A boundary sets the index to 0, or to 1 after a frame start within
       one centre half period before it, and keeps a near index only while
       the tag is valid. The valid bit also needs the EFM front end's lock
       (specification, Position tag).
     - ``make unit-wobble_atip_dropout``: 16 channel releases at 17x, 7 EFM
       relocks at 17x and 3 frame offsets inside the delay at 5x, every
       valid tag against the disc position.
     - unit bench passes; on the previous RTL 11 of 16 releases, 7 of 7
       relocks and 3 of 3 offsets left tags off
   * - E3
     - The chip's testbench held channel 2 of run test=atip to ATIP lock
       with no CRC error through ATIP frames of 103 and then 97 EFM frames,
       which its disc makes by wobble steps of 4.9% and 6.2%. Those are
       larger than the FM deviation, where the specification says lock can
       be lost. With E1's rounding the run failed, and coverage and the
       mutant draw, which need every run to pass, could not run.
     - medium
     - No change of the design. The testbench, which is locked, gives
       channel 2 ATIP frames of 100, 100 and 97 EFM frames, steps of 2% and
       3% within the FM deviation, and still checks one realignment and a
       frame of 97 after it.
     - Sign-off's bench, coverage, mutant and gate-level checks of the
       low-power configuration (``runs/release_2_1.rst``, Full testbench).
     - closed: 12 of 12 runs and 24 of 24 gate-level items pass; 98.3% of
       lines, 97.6% of branches; mutants 29 of 30, and 15 of 20 in control
       logic
