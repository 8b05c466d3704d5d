Berneray-CIRC specification
===========================

Berneray-CIRC decodes four CD-R/RW discs at once for an inline media tester.
Each channel takes the sliced EFM channel bits and the sliced wobble from its
own analog front end, recovers the 24 data bytes of every frame through the
CIRC decoder of the compact disc standard, and tags them with the ATIP disc
time read from the wobble. One Reed-Solomon decoder serves the four channels
in fixed time slots, and one byte-wide bus carries the decoded frames, with
their C1 and C2 results, to the tester's host. The tester uses the tags to
map every C1 and C2 error to a disc position.

The chip is one flat level in IHP SG13G2 with its own ring of 66 pads. The
core runs at 100 MHz, and the board side runs at 50 MHz on a clock that the
chip forwards. What is seen at the ports and registers is given in the
Berneray-CIRC interface, and the findings of the plan review in the
Berneray-CIRC design review.

Releases 1.1 and 1.2 are Revision B of the chip, and release 1.3 is
Revision C, which adds a mask of interrupt causes made in metal alone.
Release 2.0 is the low-power layout of Revision C, the same RTL laid out
anew with clock gates that synthesis puts on the register enables (Release
2.0 implementation). The specification covers all of them, and wherever
they differ the text names the revision or release that a statement holds
for (Revisions, at the end).

Data flow
---------

Data flows from west to east. A channel's front end (``efm_frontend``)
samples the 2-bit channel-bit word on ``clk_io``, finds the frame sync,
demodulates each 14-bit word to a byte and flags every invalid word as an
erasure. Its wobble unit (``wobble_atip``) recovers the ATIP time. Both hand
the channel's delay-line unit (``circ_deinterleave``) a frame start, 32
symbols and the current disc position. The delay-line unit keeps the CIRC
delays in its own pair of SRAMs and feeds the shared decoder (``rs_decoder``)
in its channel's slot. The output multiplexer (``output_mux``) reads the
finished frames back from the delay lines in each channel's output slot and
sends them east to the host bus.

::

   efm_data, efm_valid --> efm_frontend --+
                                          +--> circ_deinterleave <==> SRAM A, SRAM B
   wobble ---------------> wobble_atip ---+         |       |
                                                    |       +--> output_mux --> host_*
                                                    |
                                         decoder_arbiter <==> rs_decoder

   (four channels of front end, wobble unit, deinterleaver and SRAM pair,
   and one arbiter, decoder and output multiplexer)

``spi_regs`` holds the register file behind the SPI port and raises ``irq``.
``mbist`` tests the eight SRAMs through their BIST ports. ``clock_reset``
divides the core clock, selects the test clocks and synchronizes the resets.

Rates
-----

The 1x figures are 4.3218 Mbit/s of channel bits, 7,350 frames a second and a
22.05 kHz wobble. The chip is built for 16x and accepts up to 17x. At 17x no
frame is dropped while ``efm_valid`` comes at an even rate. Bursts can bring
two frames into one round, and the older is then dropped (Overrun). Cycles
are core cycles at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 16x
     - 17x
   * - Channel bit rate (the pins carry 100 Mbit/s)
     - 69.15 Mbit/s
     - 73.47 Mbit/s
   * - EFM frame period, one channel
     - 850.3 cycles
     - 800.3 cycles
   * - EFM frame period, four channels
     - 212.6 cycles
     - 200.1 cycles
   * - Symbols arriving during one 200-cycle slot
     - 8.1
     - 8.6
   * - Wobble period
     - 283.4 cycles (352.8 kHz)
     - 266.8 cycles (374.9 kHz)
   * - ATIP bit (7 wobble periods)
     - 1,984 cycles
     - 1,867 cycles
   * - ATIP frame (42 bits, 98 EFM frames)
     - 83,333 cycles
     - 78,431 cycles
   * - Decoder round of 800 cycles against one frame period
     - 94.1% busy
     - 99.96% busy

An EFM frame is 588 channel bits: a 24-bit sync with its 3 merging bits, and
33 symbols of 14 bits, each followed by 3 merging bits. Symbol 0 is the
subcode byte, which goes to ``CH_SUBCODE`` and never to the delay lines.
Symbols 1 to 32 are lanes 0 to 31 of the C1 word.

Throughput is measured in a sustained run with all four channels at 17x,
the most that the round accepts, over at least 300 frames per channel after
the fill. Every input frame must come out once and in order with no overrun,
and the run prints ``FIGURE frame_cycles N``, the average number of core
cycles per decoded frame of the four channels together. N must be at most
212, the interval at which four channels at 16x bring a frame. Because a
frame waits up to one round for its slot, the count can move by one frame
per channel at each end of the run, which is well inside the margin between
about 200 and 212. The peak workload run (see Power grid) does not print it.
The testbench's throughput run on the integrated RTL printed
``FIGURE frame_cycles 200.00`` over 1,200 frames (239,800 cycles). At 17x a
channel skips a round only about once in 2,667 rounds, so that window held
no skipped round.

Units and sizes
---------------

The planned cell counts were estimated before any RTL existed, at the
planned decoder width. The last column holds each unit synthesized alone
with the slow library, logic cells only, at a 10 ns clock except for
``spi_regs``, ``mbist`` and ``clock_reset``, which were built for area
without constraints. None of these runs used the chip flow's
register-keeping policy, which adds about 5%. The estimates are corrected
from these figures, never met by padding or cutting function.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
     - Planned cells each
     - Unit synthesis, cells each
   * - ``efm_frontend``
     - 4
     - input registers on ``clk_io``, sync search with flywheel, 14-to-8
       demodulation, erasure flag, subcode byte
     - 1,300
     - 693
   * - ``wobble_atip``
     - 4
     - wobble sampling, digital PLL scaled by ``CH_SPEED``, FM discriminator,
       biphase decode, ATIP sync flywheel, CRC-14, position tag
     - 2,000
     - 1,909
   * - ``circ_deinterleave``
     - 4
     - delay-line addresses, SRAM access schedule, input FIFO, fill counter,
       with its two SRAM wrappers
     - 1,120
     - 2,370
   * - ``rs_decoder``
     - 1
     - C1 (32,28) and C2 (28,24) over GF(256)
     - 7,000
     - 8,107
   * - ``decoder_arbiter``
     - 1
     - channel slots onto the decoder and back
     - (in output_mux)
     - 571
   * - ``output_mux``
     - 1
     - host bus slots, frame header, output registers
     - 1,500
     - 426
   * - ``slot_timer``
     - 1
     - round counter
     - (in output_mux)
     - 39
   * - ``spi_regs``
     - 1
     - SPI slave, crossing into ``clk``, register file, counters, interrupt
     - 1,500
     - 1,926
   * - ``mbist``
     - 1
     - March C- on the eight SRAMs, compare per SRAM
     - 1,800
     - 353
   * - ``clock_reset``
     - 1
     - divider, test clock muxes, reset synchronizers
     - 200
     - 37

The units add up to about 31,350 logic cells with the decoder at two
symbols a cycle, against 29,800 planned. The deinterleavers are 5,000 cells
over their estimate (a 150-bit input FIFO, four 33-bit tag registers and the
address generation for seven kinds of access), the decoder 1,100 over, and
mbist 1,450 under, because one address and data generator serves all eight
SRAMs. The decoder's figure is at two symbols a cycle, and it comes to 7,708
cells at one.

The sizing parameter is ``RS_SYMBOLS_PER_CYCLE`` in ``berneray_pkg``. It
sets how many symbols the decoder's syndrome and correction logic take per
cycle. Only 1 and 2 are legal, because a channel's two one-symbol SRAMs
deliver at most two symbols a cycle, and an elaboration check refuses other
values. The plan put it at 2, with the rule that the first chip synthesis
picks the width that comes nearer the planned size while the slot still
closes in 200 cycles.

.. list-table::
   :header-rows: 1

   * - First chip synthesis, slow corner, functional constraints
     - S = 2
     - S = 1
   * - instances, with 66 pads and 8 SRAMs
     - 35,993
     - 35,638
   * - registers
     - 5,551
     - 5,424
   * - standard-cell area
     - 0.553 mm\ :sup:`2`
     - 0.543 mm\ :sup:`2`
   * - slot cycles used
     - 104 of 200
     - 146 of 200

``RS_SYMBOLS_PER_CYCLE`` is therefore set to 1. Neither width reaches the
planned 31,000 instances, so the estimate is corrected to the count of the
frozen RTL (commit 0ee8d7f): 35,791 instances with pads, bond pads and SRAMs,
35,651 of them logic cells, 5,428 registers and 0.544 mm\ :sup:`2` of logic, 15% over
the plan. No function was added or removed for the count.

Revision B adds the programmable ATIP check: a 14-bit serial CRC register
and its compare in each of the four framers (56 registers) and the ATIP
registers in ``spi_regs`` (37 registers). Their budget was about 600 cells
and 10,000 um\ :sup:`2`. The layout adds about 800 spare cells, and the
ceiling of 62,000 cells stays. The first Revision B synthesis (``make
synth`` at commit 487c282, slow corner, functional constraints) is compared
below with the release 1.0 RTL (commit 5999e18) put through the same
synthesis in the same session. The table counts cells as the synthesis log
does. The 35,651 above is sign-off's count of the same release 1.0 netlist
(its ``synth_cells`` figure), which counts differently, and the two are not
mixed below.

.. list-table::
   :header-rows: 1

   * - Chip synthesis, slow corner
     - Release 1.0 RTL
     - Revision B RTL
     - Difference
   * - instances, with 66 pads, 66 bond pads and 8 SRAMs
     - 35,743
     - 36,519
     - 776
   * - logic cells
     - 35,603
     - 36,379
     - 776
   * - registers
     - 5,428
     - 5,521
     - 93
   * - standard-cell area
     - 543,648 um\ :sup:`2`
     - 555,363 um\ :sup:`2`
     - 11,716 um\ :sup:`2`

The new logic comes to 776 cells and 11,716 um\ :sup:`2`, 29% and 17% over
the budget, with exactly the 93 planned registers. Synthesized alone for
area in the same session, a framer grows by 143 cells (2,112
um\ :sup:`2`) and ``spi_regs`` by 295 cells (3,859 um\ :sup:`2`). The
``spi_regs`` figure holds the read multiplexer's seven new entries and 24
new register bits that reset to 1, which the synthesis reports as held in
their complement by the kit's reset-to-0 flip-flops. The budget is
corrected to these figures, and no function was cut to meet it. In the
outline of release 1.0 (2,273,189 um\ :sup:`2` of core) the logic and SRAM
area give a starting utilization of 52.47% before scan and spare cells,
against 51.96% at the freeze.

Revision C adds no cell. Its mask is built from release 1.2's spare cells,
as described under Interrupt, so the cell count, area and utilization of
release 1.2 stay as they are.

Release 2.1's mend of the wobble unit adds a slow centre with its
difference, the carried cell fraction and the frame-start counter of the
position tag to each copy. Synthesized alone at a 10 ns
clock with the slow library, in one session for both, the unit comes to
2,613 cells with 387 registers against 2,053 with 320 for release 2.0's, so
its estimate is corrected from 2,000 to about 2,600 a copy. The chip's gated
synthesis gives 33,729 cells (sign-off's count) against 31,473 for release
2.0, within the ceiling of 62,000.

Front end
---------

The EFM front end takes the two bits of a word one per ``clk`` cycle, the
earlier bit first. A pin-stage toggle on ``clk_io`` marks each new word, so
every word is used exactly once whichever ``clk`` phase sees it first. A
24-bit window is compared with the sync on every channel bit. Symbol s
(0 to 32) ends 17(s+1) bits after the sync's last bit, and its 14 bits are
demodulated without reading the merging bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Rule
   * - hunting
     - Any sync starts verification and aligns the counters there.
   * - verification
     - A sync exactly 588 bits after the last one counts, and a sync
       elsewhere restarts the count there. No sync at the expected place
       returns to hunting.
   * - lock
     - At the third sync in a row 588 bits apart. That frame is the first
       one handed on.
   * - locked
     - Only the expected position is looked at. A missing sync gives a frame
       start with ``frame_inserted`` at 1 and symbols at the flywheel
       positions.
   * - loss
     - The fourth missing sync in a row gives no frame start. The front end
       pulses ``efm_sync_lost``, drops ``efm_locked`` and hunts from the next
       bit, so at most 3 frames are inserted in a row.

Every frame start is followed by exactly 32 symbols, lanes 0 to 31 in
order, at least 17 channel bits apart. A bit slip is not followed while
locked. It costs three inserted frames, the loss and three syncs to relock.

CIRC decoding
-------------

The decoder undoes the CIRC encoder of "Data interchange on read-only 120 mm
optical data disks (CD-ROM)" (ECMA-130), whose clauses "F1-Frames",
"F2-Frames" and "F3-Frames" define the encoder and whose clause "Recording
of the F3-Frames on the disk" (with its parts "Encoding", "Sync Header" and
"Merging bits") and annex D define the channel code. IEC 60908 states the
same code for audio discs. The testbench's encoder is written from the same
clauses, so an error here cannot hide behind an agreeing model.

We number the symbols of a word by lanes in the order they are read from the
disc, lane 0 first. An F1-frame holds 24 bytes b = 0 to 23 in user order.
Writing b = 4w + 2c + h (sample pair w = 0 to 5, word c = 0 or 1, byte h = 0
or 1), byte b sits in lane q(b) = 16(w mod 2) + 6c + 2(w div 2) + h of the
C2 word. For b = 0 to 23 that gives the lanes 0, 1, 6, 7, 16, 17, 22, 23, 2,
3, 8, 9, 18, 19, 24, 25, 4, 5, 10, 11, 20, 21, 26, 27.

The decoding steps, in the standard's terms and in the order the chip
applies them, are:

1. Frame sync and demodulation ("Sync Header", "Encoding", "Merging bits"
   and annex D). The merging bits are dropped unread. A 14-bit word that is
   not in the 8-to-14 table gives data 0 with its erasure flag set.
2. Parity inversion ("F2-Frames"). Every bit of lanes 12 to 15 and 28 to 31
   was inverted by the encoder and is inverted back before C1. The decoder
   does this at its input.
3. One-frame delay of the odd lanes ("F2-Frames"). The encoder delays the
   even lanes by one frame, so the decoder delays the odd lanes. The C1 word
   of frame n takes its even lanes from frame n and its odd lanes from frame
   n-1. The erasure flags travel with their symbols.
4. C1 decoding, (32,28) ("F2-Frames"). Lanes 28 to 31 are the P parity.
   Lanes 0 to 27 go on with one C1 flag for the word.
5. Unequal delays ("F1-Frames"). The encoder delays C2 lane j by 4j frames,
   so the decoder delays lane j by 4(27-j) frames.
6. C2 decoding, (28,24) ("F1-Frames"). Lanes 12 to 15 are the Q parity, in
   the middle of the word. Lanes 0 to 11 and 16 to 27 go on, each with its
   C2 flag.
7. Two-frame delay of the odd sample pairs ("F1-Frames"). The encoder delays
   the even sample pairs by two frames, so the decoder delays C2 lanes 16 to
   27 (bytes 4 to 7, 12 to 15 and 20 to 23) by two frames.
8. Output order ("F1-Frames"). Byte b of the output frame is taken from C2
   lane q(b), and the bytes leave in the order b = 0 to 23.

Both codes are over GF(256) with the primitive polynomial x^8 + x^4 + x^3 +
x^2 + 1 and alpha = x, and have the four roots alpha^0 to alpha^3. Lane k of
a word of length N is the coefficient of x^(N-1-k), so the syndromes are

.. math::

   S_i = \sum_{k=0}^{N-1} r_k \, \alpha^{i(N-1-k)}, \qquad i = 0 \ldots 3

and an error in lane k has the locator alpha^(N-1-k). The syndromes are taken
after the parity inversion has been undone. With the bare delays of the
standard, the output at frame n is F1-frame n-111. The chip's own delays are
one frame longer, as the section on latency explains.

Decoder rules
-------------

The decoder holds two word decoders of one design, one for C1 and one for
C2, each on a fixed schedule counted from its first input beat. A C2 word
may start in the cycle after the last C1 beat while the C1 word is still
being solved. Results are coded 0 clean, 1 corrected and 2 failed, and
they, the flags and the symbols are held on every output beat of a word and
are 0 between words. The number of cycles never depends on the data.

.. list-table::
   :header-rows: 1

   * - ``RS_SYMBOLS_PER_CYCLE``
     - C1 latency
     - C2 latency
     - C1 output beats
     - C2 output beats
   * - 2
     - 44
     - 42
     - 14
     - 12
   * - 1
     - 60
     - 56
     - 28
     - 24

A latency counts from the cycle carrying the first input beat to the cycle
carrying the first output beat. It is the number of input beats plus 28.

C1 rule, in this order:

1. All four syndromes zero: clean, data unchanged, even with flagged lanes.
2. One to four lanes carry the demodulation erasure flag and the erasure
   solution is consistent (with e flags, the other 4 - e syndrome equations
   hold): corrected at the flagged lanes.
3. Otherwise (no flags, five or more, or an inconsistent solution) one or
   two errors are corrected without erasures, when every error lies in
   lanes 0 to 31: corrected.
4. Otherwise failed. The symbols pass through uncorrected (lanes 12 to 15
   un-inverted) and every one carries the C1 flag.

C2 rule, with f the number of lanes whose C1 flag is set:

1. All four syndromes zero: clean, whatever f is.
2. f = 0: a single error is corrected when it lies in lanes 0 to 27, and
   the word fails otherwise.
3. f = 1 to 4: the flagged lanes are erasure-decoded and the result
   accepted when consistent. Otherwise the word fails, with no single-error
   attempt.
4. f above 4: the word fails, with no correction attempt.

A failed C2 word passes its symbols through uncorrected with the C2 flag set
on every one. The C2 rule never tries a single error once lanes are
flagged, because during the fill a C2 word can hold a single genuine lane
among 27 fill erasures, and the single-error step would take that lane for
the error and clear it. A corrected value can be 0 when a flagged symbol was
right. A word beyond the code's power can be miscorrected (for example four
flags plus an unflagged error, or three unflagged errors in C1), and is then
reported as corrected, which is inherent in the code. The erasure values
come from a loop that does one GF(256) multiply and add with feedback per
cycle, three cycles a lane.

Delay lines
-----------

Each channel owns two ``RM_IHPSG13_1P_1024x16_c2_bm_bist`` macros. SRAM A
holds the even lanes and SRAM B the odd lanes, so a channel moves two
symbols a cycle. A word holds one symbol and its flags.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - symbol
   * - 8
     - demodulation erasure flag
   * - 9
     - C1 flag
   * - 10
     - C2 flag
   * - 15:11
     - 0

A frame can wait up to a whole round for its slot while the next frame
arrives, and every line is read before it is written in the same slot, so
each line holds one entry more than its delay.

.. list-table::
   :header-rows: 1

   * - Region
     - SRAM A (even lanes)
     - SRAM B (odd lanes)
   * - Input ring, two frames in A and three in B, address 16 x position +
       lane / 2
     - 0 to 31
     - 0 to 47
   * - C2 lines, lane j holding 4(27-j) + 1 entries, seven regions
     - 32 to 829 (7 x 114)
     - 48 to 789 (7 x 106)
   * - Final delay, one entry for each of lanes 0 to 11 and three for each
       of lanes 16 to 27
     - 830 to 853
     - 790 to 813
   * - Words used of 1,024
     - 854
     - 814

The odd lanes take the one-frame delay, so B keeps three frames in its ring
(the frame before, the frame being decoded and the one arriving), and the
ring position is the frame's arrival count modulo 2 (A) or 3 (B). Rather
than keep 28 pointers, we pair two lanes of one SRAM whose sizes add up to
a constant, j and 26-j in A (109 + 5 = 114) and j and 28-j in B (105 + 1 =
106). Region r holds lanes 2r and 26-2r in A, or 2r+1 and 27-2r in B, and
both lanes of every region share one pointer per SRAM, which counts frames
modulo 114 or 106. With N the lane's entries and M the region size:

.. list-table::
   :header-rows: 1

   * - Lane of the pair
     - Read address
     - Write address
   * - longer (j below 13 in A, below 14 in B)
     - base + (p + M - N) mod M
     - base + p
   * - shorter
     - base + p
     - base + (p + N) mod M

Each lane reads the entry that the other lane of its pair writes, so all
reads of a region come before its writes in every frame. The final delay
sits at base + lane / 2 for lanes 0 to 11 and at base + 6 + 3(lane / 2 - 8)
+ (frame mod 3) for lanes 16 to 27. One frame counter drives pointer A,
pointer B, the final-delay position and the fill count.

Each macro sits behind the wrapper ``sram_1024x16``, which takes
``A_DOUT`` straight into a register. A read on either port in cycle t gives
its word on ``read_data`` in cycle t+2. A write reads nothing (``A_REN`` or
``A_BIST_REN`` is 0, so the macro does not write through), and
``read_data`` keeps the last word read until the next read's word arrives.

Slot schedule
-------------

A free-running counter ``round_cycle`` counts 0 to 799 on ``clk``. After
reset it stays at 0 until the second ``io_strobe``, which is round cycle 1,
so ``io_strobe`` is 1 in the odd round cycles from then on. Every unit schedules from
``round_cycle`` alone, so no access ever waits on another channel. Decoder
slot c covers round cycles 200c to 200c + 199, and channel c's output slot
lies inside decoder slot (c + 1) mod 4, so a channel's output reads never
meet its own decoder accesses on its pair.

At offset 0 of its slot the channel picks the newest complete frame. A frame
is complete when its 32nd symbol has been written, and it waits from then up
to one round for its slot. The steps below are offsets within the slot at
which the channel issues the access. The SRAM sees it one cycle later, the
read data is registered three cycles after issue, and the decoder sees it
five cycles after issue. A decoder result reaches the SRAM write one cycle
after the decoder emits it.

.. list-table::
   :header-rows: 1

   * - Step in the channel's own slot
     - S = 2
     - S = 1
   * - decide which frame, and whether one is dropped
     - 0
     - 0
   * - drop only: erased C1 result into the C2 lines
     - 1 to 14
     - 1 to 14
   * - drop only: flagged bytes into the final delay
     - 15 to 26
     - 15 to 26
   * - drop only: frame counter advances for the dropped frame
     - 27
     - 27
   * - C1 word read from the ring
     - 28 to 43
     - 28 to 59
   * - C2 word read from the lines
     - 44 to 57
     - 60 to 87
   * - C1 result written into the C2 lines
     - 78 to 91
     - 94 to 121
   * - C2 result written into the final delay
     - 92 to 103
     - 122 to 145
   * - frame counter advances, output armed
     - 104
     - 146

The whole C2 word is read before the C1 result is written, which is what
makes every C2 line one entry longer than its delay. The slot has 96 cycles
to spare at S = 2 and 54 at S = 1, the chip's setting, and an elaboration
check fails if the schedule stops fitting.

.. list-table::
   :header-rows: 1

   * - Step in channel c's output slot
     - Offset in slot (c + 1) mod 4
   * - header copied into ``output_mux``
     - 2
   * - host register takes byte b (b = 0 to 28)
     - end of 3 + 2b
   * - SRAM read issued for data byte k (k = 0 to 23)
     - 9 + 2k

A data byte goes from the SRAM access through the wrapper's read-data
register, a mid-die register in ``output_mux`` and the channel multiplexer
into the host register at the pad, which takes it at the end of the fourth
cycle counted from the access. Incoming symbols wait in a FIFO of 10 entries
and are written in the cycles that the slot leaves free. The decoder slot
keeps the SRAMs busy for at most 57 cycles without a break, and the output
reads take one SRAM every second cycle, so at one symbol per 17 cycles the
FIFO holds at most 4 symbols and a frame marker. Frame starts must be at
least 588 cycles apart, which the front end's lock rule gives. A third frame
completing before the channel's slot would misalign the lines, and an
assertion catches it.

Fill rule
---------

After ``rst_n``, a channel soft reset, mbist or scan, the delay lines hold
stale or unknown words. With f the number of frames processed since the
channel left reset (dropped frames included), a read returns data 0 with a
flag set instead of the SRAM word in these cases:

.. list-table::
   :header-rows: 1

   * - Read
     - Masked when
     - Flag set
   * - C1 word, lanes of the frame itself
     - that frame is not whole
     - erasure
   * - C1 word, odd lanes of the frame before
     - the frame before is not whole or was never received
     - erasure
   * - C2 word, lane j
     - f < 4(27-j) + 1
     - C1
   * - output byte from lanes 16 to 27
     - f < 2
     - C1 and C2

A frame is whole when lanes 0 to 31 came in order. A frame cut short by the
next frame start completes then, as not whole, and symbols before the first
frame start after reset are dropped. Every frame with f < 112 carries the
filling bit, and its data must not be used. The first frame with the
filling bit clear holds the first disc frame received after the reset.
Frames with the filling bit count in neither ``CH_C1_COUNT`` nor
``CH_C2_COUNT`` and do not set the sticky ``c2_failed`` bit, so the error
counters start clean. The masking also keeps the host bus
known in a four-state simulation, where the SRAM model starts unknown.

The fill does not restart when the front end loses EFM lock. The frames lost
while unlocked are not counted, so the C2 words that span the gap mix frames
from both sides, and most of them fail.

Overrun
-------

A channel whose frames come faster than the round allows (above 17x) finds
two complete frames at the start of its slot. The older one is dropped. Its
C2 line entries get data 0 with the C1 flag, its 24 final-delay entries get
data 0 with both flags, and the frame counter advances for it before the
newer frame is decoded, so the C2 words after it stay aligned and no stale
bytes leave the chip marked good. The dropped frame has no output frame.
The newer frame's header carries the overrun bit, and the channel sets its
sticky ``overrun`` bit in ``CH_STATUS``. With one frame dropped, the only
damage is the output frame two slots later, whose 12 bytes from C2 lanes 16
to 27 carry the C2 flag. Every other frame stays exact, because each C2
word sees a single erasure.

Latency
-------

The header of a decoded frame carries the position tag of the C1 word
decoded in the same slot, with that word's C1 result. Its data bytes and C2
result belong to the frame whose C1 word was decoded L frames earlier.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - L, from the tagged C1 word to the output data
     - 112 frames, the same for every channel and error load

Take disc frame n to be the frame whose frame start latched the tag, so the
C1 word decoded in its slot holds frame n's even lanes and frame n-1's odd
lanes. The output frame of that slot then carries the 24 bytes of F1-frame
n-112. That is one frame more than the 111 frames of the bare standard
delays, because every C2 line is read before it is written and so delays
lane j by 4(27-j) + 1 frames. The input ring gives exactly the one-frame
delay of step 3, and the final delay, written in the decoder slot and read
in the following output slot before its next write, gives exactly 0 and 2
frames. L does not depend on where after reset decoding starts. Only the
filling bit does.

In cycles the latency is not constant. A frame waits up to one round for
its slot, so at a constant disc speed the time from the end of a frame (the
next sync) to the header that carries its tag varies by up to 800 cycles,
and it moves with the disc speed.

The tester finds the disc position of an output frame's data in the header
of the same channel's output frame 112 frames earlier, counting one for
every output frame and one more for every overrun bit, since at most one
frame is dropped before any output frame. While no frame is dropped and
EFM lock holds, that is the current tag less 112 frames (one ATIP frame and
14 EFM frames).

ATIP
----

The wobble carries the ATIP frames as defined in "Recordable Compact Disc
Systems CD-R Multi-Speed" (ECMA-394), clause "Pre-groove modulation, ATIP"
with its parts "FM modulation", "Frame format", "Frame synchronization" and
"Data format". The wobble level must hold for four ``clk`` samples before an
edge counts, and each edge closes a half period counted in ``clk`` cycles.
A digital PLL keeps the centre half period, starting at 2,267.57 / speed
cycles (141.72 at 16x) from ``CH_SPEED``, and moves 1/128 of the way towards
every measured half period that lies between half and twice the centre.
The centre is kept to 1/128 cycle, and each step is rounded to the nearest
1/128 cycle, so the centre settles on the mean half period. A half period
shorter than the centre is FM level 1. A change of ``CH_SPEED`` reloads the
centre in the next cycle. The loop follows slow changes of the disc speed.
A step of the wobble frequency larger than the FM deviation (about 4.5%)
makes both FM levels read alike until the loop has caught up. The cells run
free meanwhile and can slip, so ATIP lock can be lost, and it is regained as
after any loss. A change of ``CH_SPEED`` by one step while the disc keeps its
speed is such a step.

The FM level is summed over each biphase cell of seven centre half periods
(992 cycles at 16x), and the sign gives the cell. The cell length keeps the
centre's 1/128 cycle: a cell lasts the whole cycles of seven centre half
periods, and the fractions are carried from cell to cell, so a cell is one
cycle longer whenever they pass a whole cycle. Each level change moves the
cell phase a quarter of the way to the nearest cell boundary. In
biphase-mark code every data bit cell starts with a level change, and a 1
has a second change in its middle, so a bit is the XOR of its two cells.

When the wobble stands still, for example over a damaged pre-groove, no
edge closes a half period, so the centre keeps its value and the cells run
free. They must then keep the disc's cell length to about 0.1% for a
dropout over two syncs to be bridged. The centre itself ripples by about
0.2% with the FM data, because every half period pulls it 1/128 of the way
and a level can last three cells. We therefore keep a slow centre as well,
which moves 1/1024 of the way towards the same half periods, with the same
rounding, and is reloaded with the centre. From the cycle in which the half
period in progress reaches twice the centre until the next edge, the cells
take their length from the slow centre, rounded to 1/128 cycle. Lock is then
held through a dropout over one or two syncs, and only the ATIP frames that
the dropout covers fail their CRC.

The sum starts from zero in every cell, the first cell after a channel soft
reset included, and takes the level once in every ``clk`` cycle of the
cell, adding one for a 1 and subtracting one for a 0. A cell's cycles run
from the cycle in which ``cell_valid`` presents the cell before it, or from
the first cycle after the soft reset is released, up to the cycle before
its own ``cell_valid``. The cell is 1 when the level was 1 in at least as
many of those cycles as it was 0, so a tie gives 1.

An ATIP frame is 84 cells, that is 8 sync cells and 38 bits (24 time bits
d23 first, then 14 check bits c13 first). The time is minute, second and
frame as BCD bytes, most significant bit first. The sync breaks the biphase
rule, so data cannot imitate it. With the fixed check we take the sync as
the last 8 cells reading 11101000 or 00010111. After a soft reset the cells
not yet received read as 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Rule
   * - lock
     - At the second sync 84 cells after the first.
   * - locked
     - A missing sync is bridged. The third missing sync in a row drops
       lock.
   * - frame boundary
     - At the last cell of every frame while locked.
   * - CRC error
     - One ``atip_crc_error`` pulse per locked frame whose check fails.
   * - time frame
     - CRC good and the top bits of second and frame at 0 (d15 = d7 = 0).
       Other CRC-good frames carry special information and do not load the
       time.

The CRC-14 is checked in one cycle. Each check bit is the XOR of the data
bits whose weight-1 data vector gives that check bit a 1, the method of "Design
of Self-Checking Digital Devices Based on Cyclic Redundancy Check Codes with
Self-Duality and Self-Quasiduality of Control Functions", section 2.2
"Special CRC code classes". The data bits are numbered d23 (first sent, bit 7
of the minute) to d0, and the check bits c13 (first sent) to c0. We use the
generator x^14 + x^12 + x^10 + x^7 + x^4 + x^2 + 1 with a register starting
at zero, and the disc carries the complement of each check bit. A frame is
CRC-good when the recomputed bits equal the complement of the received ones.
The table follows from the generator, and the reference model's tests check
it against a bit-serial CRC.

.. list-table::
   :header-rows: 1

   * - Check bit
     - XOR of data bits
   * - c13
     - d22 d21 d20 d18 d17 d10 d9 d7 d6 d5 d1
   * - c12
     - d21 d20 d19 d17 d16 d9 d8 d6 d5 d4 d0
   * - c11
     - d22 d21 d19 d17 d16 d15 d10 d9 d8 d6 d4 d3 d1
   * - c10
     - d23 d21 d20 d18 d16 d15 d14 d9 d8 d7 d5 d3 d2 d0
   * - c9
     - d21 d19 d18 d15 d14 d13 d10 d9 d8 d5 d4 d2
   * - c8
     - d20 d18 d17 d14 d13 d12 d9 d8 d7 d4 d3 d1
   * - c7
     - d19 d17 d16 d13 d12 d11 d8 d7 d6 d3 d2 d0
   * - c6
     - d22 d21 d20 d17 d16 d15 d12 d11 d9 d2
   * - c5
     - d21 d20 d19 d16 d15 d14 d11 d10 d8 d1
   * - c4
     - d23 d20 d19 d18 d15 d14 d13 d10 d9 d7 d0
   * - c3
     - d23 d21 d20 d19 d14 d13 d12 d10 d8 d7 d5 d1
   * - c2
     - d22 d20 d19 d18 d13 d12 d11 d9 d7 d6 d4 d0
   * - c1
     - d23 d22 d20 d19 d12 d11 d9 d8 d7 d3 d1
   * - c0
     - d23 d22 d21 d19 d18 d11 d10 d8 d7 d6 d2 d0

The generator, the inversion and the sync pattern were not found in any
stored source of the CD-R standard and must be checked against its clause
"Frame format" before tape-out. The reference model keeps all three in one place, so a
correction changes one line there and the table above. Revision B lets
software correct all three on the chip, as described below.

Programmable check
~~~~~~~~~~~~~~~~~~

``ATIP_CONTROL`` selects the check. With ``custom`` at 0 (the reset value)
each framer uses the fixed sync patterns and the parallel check above,
exactly as in release 1.0, and the other ATIP registers have no effect.
With ``custom`` at 1 three things change in every channel's framer:

- The sync is found where the last 8 cells equal ``ATIP_SYNC`` or its
  complement, in either polarity as with the fixed patterns.
- A bit-serial CRC register (``atip_crc_serial``) replaces the parallel
  equations. It is cleared at every frame alignment and by a channel soft
  reset, and it takes each of the 24 time bits in the cycle in which the
  framer shifts that bit in, d23 first. For each bit the feedback is
  bit 13 of the register XOR the data bit, the register moves up by one
  place with a 0 into bit 0, and the generator is XORed onto it when the
  feedback is 1. The check bits that follow the time do not enter it.
- At the end of the frame the 14 received check bits are XORed with
  ``ATIP_CHECK_MASK`` and compared with the register. The frame is CRC-good
  when they are equal.

``crc_good`` is registered at the frame's last cell in both settings, in
the same cycle, so ATIP lock, the time updates and the position tags fall
on the same cycles whichever check is selected. With the reset values of
the registers (generator 0x1495, mask 0x3FFF, sync 0xE8) the programmable
check gives the same verdict as the fixed one for every frame, because the
parallel equations are the same division with the first time bit first.
The register only shifts while ``custom`` is 1, so it stays still in the
fixed setting.

The mask is what the disc carries on top of the plain remainder. An
inverted check is a mask of 0x3FFF and a plain one a mask of 0. Because the
message is always 24 bits long, a register that starts from a non-zero
value S only adds a constant to the remainder, namely the remainder that S
leaves after 24 zero bits, so such a code is also checked by folding that
constant into the mask. The reference model's tests show this for one
start value and generator.

A generator of 0x0000 makes the CRC x^14. The register then stays at 0, and
a frame passes exactly when its received check bits equal the mask, whatever
its time bits are. This is a legal setting with no protection of the time.

The programmable check does not cover a different bit order, frame length
or field layout of the ATIP frame. Those remain a risk of the integration
notes.

Position tag
------------

Every EFM frame start latches the channel's tag: the ATIP time, the frame's
index within its ATIP frame (0 to 97) and the valid bit. The tag is the
current disc position, not the time of the last ATIP frame read, which has
already ended when its CRC is checked. The wobble unit keeps a next index
and a next time, which always describe the EFM frame whose start comes next.

1. At a frame start, ``CH_ATIP_TIME`` takes the next time, and the next
   index goes up by one. From 97 it goes to 0, and the next time advances by
   one ATIP frame in BCD (75 frames a second, 60 seconds a minute, minute 99
   to 00).
2. At an ATIP frame boundary the index is set to 0, or to 1 when a frame
   start came within one centre half period before the boundary. While the
   tag is valid, the index is instead kept when it is near, that is 0, 1, 2,
   96 or 97 (within two EFM frames of the boundary), and when it is not near
   ``atip_realigned`` is also set. So the first boundary after ATIP lock or
   after an EFM relock aligns the index, and does so while the valid bit is
   0, without ``atip_realigned``. A boundary in the same cycle as a frame
   start is applied after it.
3. If the ATIP frame just ended was a time frame with time T, the next time
   becomes T + 1 when the index is now below 49 and T otherwise, since the
   wrap is still to come. Without a time frame, a move of the index from 49
   or more to 0 or 1 advances the next time by one ATIP frame, and otherwise
   the time is kept.
4. The valid bit is 1 while ATIP is locked, the EFM front end is locked and
   a time frame has been applied at a boundary since both were last gained.
   Loss of either lock or a soft reset clears it. After reset the index is 0
   and the time 00:00:00.

The boundary comes once the last cell has been summed, which is about one
centre half period after the ATIP frame's end on the disc, because a level
change is seen only when the half period after it closes and the cells
follow the level changes. In the wobble unit's dropout bench it came 111 to
176 cycles after the end at 17x, 124 to 168 at 16x and 304 to 491 at 5x,
that is at most 1.32 centre half periods. A frame start inside that delay belongs to
the ATIP frame that begins at the boundary, which is why rule 2 gives the
next frame index 1. The frame itself keeps the tag latched at its start.
The delay moves with the cell phase by
about 0.3 centre half periods either way, so a frame start that close to the
end on the disc can be counted on either side. The tags then stay one frame
off, because rule 2 keeps a near index, until a loss of lock or an EFM relock
lets a boundary align the index again.

Between an EFM relock and the next boundary with a time frame, the front
end hands frames on again but their tags carry the valid bit 0. Their index
counts on from where it stood, so it lags the disc by the frames that were
not handed on, and the time may lag with it.

Wobble and EFM are locked only on average, so an ATIP frame can hold 97 or
99 EFM frames. Such a frame leaves the index at 97 or 1 at the boundary, so
nothing is realigned and the time stays continuous. Counting the position as
98 times the time in ATIP frames plus the index, a valid tag goes up by
exactly one at every frame start unless ``atip_realigned`` was set in
between.

Interrupt
---------

Each channel has five sticky bits in its ``CH_STATUS`` register
(``overrun``, ``efm_sync_lost``, ``atip_crc_error``, ``c2_failed`` and
``atip_realigned``, bits 2 to 6), and mbist has its done bit. ``IRQ_STATUS``
bit n is set while any sticky bit of channel n is set, and bit 4 once mbist
has finished. ``IRQ_ENABLE`` has a bit for each of these five sources, the
four channels and mbist, and selects which of them may raise ``irq``. The
interface gives the registers and how their bits are cleared.

In Revision B, ``irq`` is the OR of the ``IRQ_STATUS`` bits whose
``IRQ_ENABLE`` bit is set, so every sticky bit of an enabled channel raises
it. Revision C adds a global mask of causes, ``IRQ_CAUSE_ENABLE``, with one
bit for each sticky bit in that bit's ``CH_STATUS`` position. Channel n
then requests the interrupt while one of its sticky bits is set whose bit in
``IRQ_CAUSE_ENABLE`` is also set, and ``irq`` is the OR of the four
channels' requests and mbist done, each under its ``IRQ_ENABLE`` bit. A
tester that only wants to hear of C2 failures and overruns, for example,
writes 0x24 and is no longer woken by every ATIP CRC error of a worn disc.

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 45

   * - Address
     - Register
     - Revision B
     - Revision C
   * - 0x0D
     - ``REVISION``
     - reads 0x02
     - reads 0x03, in releases 1.3 and 2.0
   * - 0x0E
     - ``IRQ_CAUSE_ENABLE``
     - unused, reads 0 and ignores writes
     - RW, reset 0x7C. Bits 6 to 2 enable the causes in their
       ``CH_STATUS`` positions (``overrun`` 2, ``efm_sync_lost`` 3,
       ``atip_crc_error`` 4, ``c2_failed`` 5, ``atip_realigned`` 6). Bits
       7, 1 and 0 read 0 and ignore writes

The mask acts on ``irq`` alone. ``IRQ_STATUS`` bits 3 to 0 keep their
Revision B meaning, the unmasked OR of the channel's sticky bits, and
writing 1 to one of them still clears all five sticky bits of that channel,
masked or not. A host that polls therefore sees every cause whatever the
mask. The mask takes a write at any time, unlike the ATIP registers,
because it changes no channel's decoding, only whether ``irq`` rises. A
cause that was set while masked raises ``irq`` as soon as it is unmasked.
The mask is reset by ``rst_n`` alone, and a channel soft reset or mbist
leaves it as it is. At its reset value every cause is enabled, and
Revision C then behaves as release 1.2 apart from the two registers in the
table.

Release 2.0 reads ``REVISION`` as 0x03 too, because every register behaves
as in Revision C. Its clock gates change when a register is clocked, not
what it holds, so software sees no difference from release 1.3, and the
two parts are told apart by their marking (Revisions).

``irq`` is registered on ``clk_io``. A sticky bit that is set at a ``clk``
edge raises ``irq`` at the next rising edge of ``clk_io`` after that edge,
one or two ``clk`` cycles (10 or 20 ns) later on the chip, provided that
its channel is enabled and, in Revision C, its cause. A zero-delay
simulation can show ``irq`` one ``clk_io`` cycle sooner, as explained under
Clocks and modes. The same latency runs from the ``clk`` edge at which a
register write takes effect. In Revision C a cause that is unmasked while
its sticky bit is set therefore raises ``irq`` one or two ``clk`` cycles
after the write to ``IRQ_CAUSE_ENABLE`` takes effect, and since a write
takes effect within 8 ``clk`` cycles after its 16th rising SCLK edge (the
interface, SPI port), that is at most 10 ``clk`` cycles after that edge.
``irq`` falls with the same latency once a clear, or a write to either
enable register, leaves no enabled request.

Revision C implementation
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision C is a metal-only change of release 1.2's layout. No cell is
added, removed, moved or resized, and no filler is swapped. The new logic
is built from the spare cells that Revision B left in the base layers and
joined in metal, so wafers held before the first metal can be finished as
Revision C with new metal and via masks only. The RTL of release 1.2 stays
as it is, and the change is a patch that make applies to a copy of the
sources. That copy is synthesized as the equivalence reference of the
revision's layout.

The five mask bits are held in five of the 88 spare scan flops
(``sg13g2_sdfrbpq_1``), which are clocked by ``clk``, reset by the core
reset and stitched into the scan chains like every spare flop. Their reset
clears them, while the mask bits reset to 1, so each flop holds its bit
inverted, as synthesis does for such registers, and the gates that read it
take the complement. The flops sit at the top of the hierarchy under their
spare names. Writes reach them from the SPI holding registers in the same
way as the register file's, on a request that crosses from ``spi_sclk``.
The chains keep their order and length, so the five flops load and unload
in scan as before. The masking gates of the four channels, the write
select and the read multiplexer's new entry were budgeted at about 40 to 70
of the 808 spare gates, from the groups nearest the register file and the
``irq`` register. The mapping took 71, of them 10 ``buf_4`` that drive long
new nets, in 8 band groups (``runs/revision_c_mapping.rst``).

A driver is chosen by the coupling that its new net will carry, not by the
net's length. A one-unit spare gate or a spare flop that would drive more
than about 10 fF of new wire (about 150 um in the band) drives it through a
spare ``sg13g2_buf_4`` or ``sg13g2_inv_4``, because on release 1.1's layout
the crosstalk record (``runs/crosstalk_1.rst``) found one-unit drivers over
their noise bound with 10 to 50 fF of coupling. A mask flop's output, which
reaches the masking gates of all four channels and the read multiplexer, is
such a net. Only the changed nets are routed, and every other net keeps its
wiring, because the resets and ``scan_en`` of release 1.2 are close to their
noise thresholds and the router would otherwise move neighbours too. The
flow's own repair, hold, noise and crosstalk rounds add cells, so they do
not run on Revision C, and the noise and crosstalk delay bounds are run on
its layout as checks instead. A fix that the new nets need is made in
routing or with further spare cells. In the layout as built, the changed
nets keep twice the spacing above Metal1, four of them four times, and two
held nets that the new wiring had put over the coupling stage's noise
bound are routed again at double spacing (``runs/revision_c_1.rst``).

The GDS of Revision C takes release 1.2's Activ and GatPoly fill as it is
and draws only the metal fill again. The GDS stage draws front-end fill
around every instance's box, vias included, so a via that the change moves
outside the rows could otherwise move front-end fill, which the database's
frozen check does not see. Every layer below Metal1, contacts included,
must be identical to release 1.2's in every datatype, and the integration
notes must list the masks that change. The timing of the change is under
Timing exceptions.

Release 2.0 implementation
--------------------------

Release 2.0 lays out Revision C's RTL anew, with clock gates that synthesis
puts on the register enables. The RTL is Revision C's as it stands, that is
release 1.2's sources with the patch of ``eco/`` applied to a copy, and the
testbench is Revision C's, unchanged. The layout takes release 1.0's
outline, pad ring, pad order and floorplan, and release 1.2's spare grid of
44 groups, none of whose cells is used. It is a new layout, not an ECO, so
every mask changes.

The reason is power. In release 1.3's peak-workload run the core took
34.47 mW, of which 22.15 mW went to the flops and 8.40 mW to the clock tree
(``runs/low_power_1.rst``). The MBIST gate was the only clock gate of the
chip, so a flop with an enable in the RTL was clocked on every edge and
held its value through the logic in front of its D pin. A gate stops the
clock of a group of registers at every edge where their enable is off.
That saves the registers' clock power and part of the tree's, and the hold
logic in front of D goes.

Clock gates
~~~~~~~~~~~

Every gate is an ``sg13g2_slgcp_1``, the kit's latch-based integrated clock
gate with a test enable (30.8 um\ :sup:`2`). The kit and release 1.2's
settings list it as a cell not to use, and only the MBIST gate's wrapper
instances it there. Release 2.0 lifts that bar for this one cell in its own
synthesis and layout settings, and release 1.2's lists stay as they are.
Synthesis ties each gate's test enable low, and the scan stitch joins it to
``scan_en``. With ``scan_en`` at 1 every gate is open, so every gated
register shifts in shift mode and the chains behave as in an ungated
design. In capture, with ``scan_en`` at 0, a gated register loads only
while its enable is on, as in the RTL, so scan still exercises the enable
logic.

Synthesis gates the register enables alone, with no power weight and no
activity file. We chose that mode so that the gates follow from the RTL and
the constraints, and the same sources give the same gates without a
simulation in the build. Under a power weight synthesis would also gate
counters on their carries and registers whose data equal what they hold,
which could reach synchronizer stages (the Berneray-CIRC design review,
row D4).

A gate serves at least 4 and at most 8 register bits that share one
enable. The upper limit is the fanout limit of 8 in the constraints, so
that a gate drives its registers with no tree of its own. The first gated
synthesis, run with no upper limit, also put at most 8 bits behind a gate.
The clock tree builder still puts one buffer behind each gate. In the final
netlist of release 2.0's layout (``make lp-views``) each of the 458
gates, the MBIST gate among them, drives exactly one buffer (``buf_2`` to
``buf_16``), and that buffer drives the gate's registers.

Synthesis made 457 gates for 3,189 of the 5,526 register bits
(``make lp-synth``, ``runs/low_power_1.rst``). Of the gates, 34 hold 4
bits, 21 hold 5, 60 hold 6, 148 hold 7 and 194 hold 8.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated bits
   * - ``rs_decoder``
     - 122
     - 912
   * - ``circ_deinterleave`` (4)
     - 160
     - 1,144
   * - ``wobble_atip`` (4)
     - 104
     - 672
   * - ``efm_frontend`` (4)
     - 52
     - 340
   * - ``output_mux``
     - 13
     - 91
   * - ``decoder_arbiter``
     - 4
     - 20
   * - ``slot_timer``
     - 2
     - 10
   * - all
     - 457
     - 3,189

Synthesis left 129 bits ungated because fewer than 4 of them share an
enable, and 152 bits because their enable lies on a timing exception.

Exceptions to the gating
~~~~~~~~~~~~~~~~~~~~~~~~

Some registers must never sit behind a gate, and the gating script names
them as exceptions. ``make lp-gates`` lists the registers that each
exception matches in the synthesized netlist and fails if one of them sits
behind a gate. It passed on the gated synthesis, and it failed as it should
on a list that also excepted the slot timer, whose 10 registers sit behind
gates (``runs/low_power_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Exception
     - Registers
     - Reason
   * - ``u_core.u_spi_regs.u_spi_slave.*``
     - 45
     - the ``spi_sclk`` domain
   * - ``u_core.u_clock_reset.*``
     - 16
     - the clock and reset unit: the clk/2 divider, its clear
       synchronizer, and the reset and chip-select synchronizers
   * - ``u_core.u_spi_regs.u_write_sync.*``,
       ``u_core.u_spi_regs.u_read_sync.*``
     - 4
     - the request synchronizers
   * - ``u_core.u_frontend_*.pin_*``, ``u_core.u_wobble_*.wobble_pin``
     - 20
     - ``clk_io`` pin registers at the west pads, whose timing is budgeted
       to the board
   * - ``u_core.u_output_mux.host_*``, ``u_core.u_spi_regs.irq``
     - 15
     - ``clk_io`` registers at the east and north pads, as above
   * - ``u_core.u_mbist.*``
     - 64
     - already behind the MBIST unit's own gate

The cell wrappers under ``rtl/cells`` (the synchronizers and reset
synchronizers, the clock gate, buffer and multiplexer, and the scan gates)
instance their cells, and synthesis does not gate an instanced cell, so
they need no entry.

The register file is not gated either. A write's enable comes from the SPI
holding registers, whose paths into the register file lie under the 10 ns
bound from ``spi_sclk`` (Timing exceptions), and synthesis keeps the
multiplexer of an enable that lies on an exception path. Release 1.2's bound
on the register file's D pins therefore still covers the whole crossing,
and no constraint is added for the gates (the Berneray-CIRC design review,
row D1). Had the register file been gated, part of the crossing would have
moved onto the gates' enable pins, outside that bound's pin list.

Constraints
~~~~~~~~~~~

Synthesis of release 2.0 reads one file more than release 1.2's, after the
functional constraints (``constraints/low_power_synthesis.sdc``). Synthesis
gates an enable only where the registers' asynchronous clear is timed. The
core's clears come from the reset synchronizers, whose ``rst_n`` inputs
carry the 20 ns reset bound, a path exception, and from ``test_mode``
through the synchronizers' test multiplexers, which has no input delay.
With release 1.2's constraints alone synthesis gated only the 44 bits of
the output multiplexer's ``middle_*`` registers, and with one of the two
causes removed it still gated 44. The file therefore replaces the reset
bound by a plain path of one period from ``rst_n`` and gives ``test_mode``
an input delay, and with both changes synthesis gated 3,189 bits. The file
changes only what synthesis times. The layout stages and sign-off read
release 1.2's files, where the resets keep their bound and ``test_mode``
its case analysis.

A gate's clock pin sits above its registers in the tree, so the clock
reaches the gate earlier than the registers behind it. An enable path is
checked at the gate and therefore gets that much less time than a D path
into the same registers. Synthesis timed the enable paths with a
clock-gating setup margin of 0.6 ns, within the 0.5 to 0.7 ns that the plan
budgeted for a gate and the buffers behind it at the slow corner. The
margin did not bind, since the netlist came out the same with and without
it. On release 2.0's layout the tree reached each gate 0.260 to
0.437 ns before its registers at the slow corner, and the worst enable
path kept +5.357 ns of setup (``make lp-clock-gates``). The integration
notes (Release 2.0) give the checks in every mode and corner.

Release 2.0's three modes (func, shift and mbist) read release 1.2's
constraints files, and not the file that Revision C adds. That file names
the D pins of the five spare flops that hold the mask bits in Revision C's
layout. In release 2.0 the mask bits are ordinary flops inside
``spi_regs``, which release 1.2's bound into the register file already
names, and the spare flops stay unused, so the file would match no path.

Synthesis writes hints with which the equivalence checker reads each gate
as an enable of its registers, and the checker proved the placed, stitched
netlist equal to the patched RTL. Sign-off's rtl check on the gated
synthesis proved every register's next state, clock and reset except
channel 0's ``crc_good``, which it leaves to random runs, so on this layout
the project's proof of ``crc_good`` on its framer takes channel 0
(``runs/low_power_1.rst``).

Size and power
~~~~~~~~~~~~~~

The gated synthesis has 31,565 cells, against 36,519 in release 1.2's
synthesis of Revision B counted the same way (``runs/low_power_1.rst``).
The largest changes among the 4,954 cells that went are 2,049 fewer
``a22oi`` and 2,318 fewer ``inv_1``. In release 1.0's outline the cells and
SRAMs, the 17,984 um\ :sup:`2` of spares included, come to
1,178,680 um\ :sup:`2`, a starting utilization of 51.85%, against 53.27% in
releases 1.1 to 1.3 and 51.96% in release 1.0 (the floorplan stage of each
layout). The plan expected about 50.6%, and the estimate is corrected to
the 51.85% measured. The outline is not set again, because it was fixed at
the RTL freeze.

Before any layout we measured how often each gate is closed on the peak
workload, with the gated synthesis run at zero delay in the locked
testbench's workload run, and derived the core power from release 1.3's
sign-off power per instance (``make lp-power-estimate``,
``runs/low_power_1.rst``). Weighted by bits, the gated registers are idle
at 0.895 of the clock edges over the whole run, which is sign-off's power
window. Only clock power is saved while a gate is closed. The model takes
a flop's clock power from a fit over release 1.3's flops, because sign-off
gives a flop that never changes 4.29 uW, more than the 3.25 uW that the
plan took from the tenth percentile of the enable flops.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.3
     - Predicted
     - Range
   * - registers
     - 22.15
     - 11.58
     - 11.58 to 12.95
   * - clock tree
     - 8.40
     - 5.48
     - 4.64 to 6.81
   * - clock gates
     - 0.00
     - 1.02
     - 0.98 to 1.05
   * - logic
     - 1.41
     - 1.32
     - 1.26 to 1.37
   * - SRAMs
     - 2.51
     - 2.51
     -
   * - core
     - 34.47
     - 21.91
     - 20.97 to 24.69

The core's power at the peak workload, without the output pads' own, must
be at most 26.0 mW, a goal of release 2.0's sign-off configuration. The
prediction meets it over its whole range, and with everything else as
predicted the goal holds while the gates are idle at 0.61 of the edges or
more. The prediction leaves out the new tree's balancing of gated and
ungated leaves, new hold buffers and other wiring, so sign-off's figure on
the new layout decides. Sign-off's record run of the second layout (commit
109691d) measured 22.73 mW of core power, 34.17 mW with the pads: 11.75 mW
in the registers, 6.62 mW in the clock tree, 0.87 mW in the gates, 2.51 mW
in the SRAMs and 0.98 mW in the other logic.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (hold / setup)
     - Registers
   * - ``clk``
     - pad ``clk``
     - 10 ns (func, mbist), 40 ns (shift)
     - 0.05 / 0.3 ns
     - all not listed below
   * - ``clk_io``
     - ``clk`` divided by 2 (register ``divider_q``, test mux, buffer
       ``u_io_clock_buffer``), defined at the buffer output
     - 20 ns
     - 0.05 / 0.6 ns
     - west input registers, east host registers, ``irq``
   * - ``clk_io_out``
     - ``clk_io`` forwarded to pad ``clk_io_out``
     - 20 ns
     - 0.05 / 0.6 ns
     - none (board reference)
   * - ``spi_sclk``
     - pad ``spi_sclk``, asynchronous
     - 50 ns (20 MHz)
     - 0.05 / 0.3 ns
     - SPI shift logic

``clk`` and ``clk_io`` are related and timed together. ``io_strobe`` is 1
in the ``clk`` cycle that ends on a ``clk_io`` rising edge. Every ``clk``
register that feeds the host registers changes only in cycles without
``io_strobe``, that is on the ``clk`` edges where ``clk_io`` falls, so it
holds still across the ``clk_io`` rising edge and is sampled exactly once.
The host bus therefore behaves the same in a zero-delay simulation and on
the chip. The one exception is ``irq``, whose ``clk`` inputs may change on
any edge. The clock for ``clk_io`` is made by a register on ``clk``, so in a
zero-delay simulation a ``clk_io`` register sees ``clk`` data that changed
at the same ``clk`` edge, where the chip sees the old value, and ``irq``
can rise one ``clk_io`` cycle earlier in simulation than on the chip. A
testbench must not depend on that cycle.

``spi_sclk`` runs only while ``spi_cs_n`` is low. A request crosses from it
into ``clk`` as a toggle through a 2-flop synchronizer. Its address and data
wait in holding registers that stay unchanged for 16 SCLK periods after the
toggle, so they are taken over without synchronizing each bit, and the read
data waits in a ``clk`` register that is sampled by the SPI logic seven and
a half SCLK periods after the request. Both paths are bounded to one core
period (10 ns) in the constraints, with that reason.

The read request's synchronizer gives the toggle two whole ``clk`` periods
to settle, one in each of its flops, before the edge detector acts on it.
When the 8th rising SCLK edge lies between two rising ``clk`` edges, the
register is therefore read at the third rising ``clk`` edge after it, and
the read returns the value that the register held just before that edge.
For example, with the SCLK edge 4 ns after a ``clk`` edge at 0 ns, the
toggle is taken at 10 ns and 20 ns, and the register is read at 30 ns.
The interface's bound of 5 ``clk`` cycles leaves room for the cycle that a
synchronizer loses when the SCLK edge comes too close to a ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - What is timed
   * - func
     - 0
     - 0
     - ``clk`` 10 ns, ``clk_io``, ``clk_io_out``, ``spi_sclk``
     - everything, with ``A_BIST_EN`` at 0
   * - shift
     - 1
     - 0 or 1
     - ``clk`` 40 ns only, with ``clk_io`` and SPI registers on ``clk``
       through the test muxes
     - scan chains and scan ports, and the capture paths
   * - mbist
     - 0
     - 0
     - as func
     - BIST ports at 100 MHz, with ``A_BIST_EN`` at 1

Scan capture runs at the shift clock of 25 MHz with ``test_mode`` at 1 and
``scan_en`` at 0. The shift mode leaves ``scan_en`` unconstrained, so both
the shift paths and the functional capture paths are timed there at 40 ns.
In ``test_mode`` every asynchronous reset comes straight from ``rst_n``.

Timing exceptions
-----------------

Every path of the chip is timed in each mode, apart from the settings and
path exceptions below, and each of them has its reason in a comment above it
in the constraints. A path exception bounds a crossing or an asynchronous
input with ``set_max_delay -ignore_clock_latency`` and cuts its hold check, so
no path between clocks goes untimed. Each one names the registers or pins
that its reason covers rather than a whole clock. A crossing that the design
does not plan for, such as a scan link that a new stitch adds between the SPI
and core registers, is then timed as an ordinary path and shows up in the
timing reports instead of falling under an older exception. The shift mode
has no path exception.

The func and mbist modes read the same functional constraints, in Revision C
with one added file and in release 2.0 without it (below), and have the
same counts. The count of a path
exception is the number of endpoints that it matches, from the exceptions
check of sign-off on the routed Revision B layout of commit 4c63a3d (run
with ``--only timing``). Sign-off counts a bound and its hold cut as two
exceptions with the same endpoints, which makes 17 exceptions with the case
analyses. Its figure ``excepted_endpoints`` adds them over both modes, so it
is four times the count of one mode, which is 299 plus the scan links. The
stitch sets the number of scan links, and with the 12 and 11 of that run the
figure was 1,288. Release 1.2's release run (``runs/release_1_2.rst``) gave
the same 17 exceptions and 1,288 endpoints. The count of a case analysis is
the number of endpoints that drop out of timing when it is applied, from a
timing session on the routed netlist with and without it (for ``scan_en`` on
the same layout, and on release 1.0's for the rows that Revision B does not
change).

In Revision C the five mask flops of ``IRQ_CAUSE_ENABLE`` lie at the top of
the hierarchy, outside the pin list of the bound into the register file,
which names D pins inside ``spi_regs``. The write path from the holding
registers into them would then be timed as a plain path from ``spi_sclk``
to ``clk``, hold included, between unrelated clocks, and a metal-only
change cannot add a hold buffer to meet it. Revision C's func and mbist
modes therefore also read ``constraints/revision_c.sdc``, which puts
exactly those five D pins under the same 10 ns bound and hold cut, for the
same reason. That widens the exception by five endpoints, from 226 to 231
a mode. The file holds a bound and a hold cut of its own, so with the same
counting sign-off reports 19 exceptions. The change keeps the chains' order
and length, so the scan links stay at 12 and 11. One mode's count is then
304 plus the scan links, and ``excepted_endpoints`` is 4 x (304 + 23) =
1,308, which is release 1.2's 1,288 plus 4 x 5. Sign-off's exceptions check
on the revision's layout gave exactly 19 and 1,308 (``runs/revision_c_1.rst``).
The mask and sticky bits reach the ``irq`` register on ``clk_io`` as an
ordinary ``clk`` register path, with no exception.

Release 2.0's modes read release 1.2's files alone, so it has release
1.2's exceptions, and only their endpoint counts follow the new netlist.
The ``scan_en`` case analysis gains one endpoint for the test enable of
each of the 457 clock gates, beside the scan enables of the 5,614 scan
flops, and the spare flops among those are release 1.2's 88. The five mask
flops of ``IRQ_CAUSE_ENABLE`` now sit inside ``spi_regs``, so the pin list
of the bound into the register file takes them in, as Revision C's added
file did for its spare flops. The stitch of the new layout sets the scan
links anew. Sign-off's exceptions check on release 2.0's second layout
(record run at commit 109691d) gave 17 exceptions and 1,300 excepted
endpoints, which is 4 x (304 + 21) with the 21 scan links of its stitch.
Release 2.1's layout, stitched anew, has 19 (10 into ``clk`` and 9 into
``spi_sclk``), and its record run gave 17 exceptions and 1,292 excepted
endpoints, 4 x (304 + 19).

.. list-table::
   :header-rows: 1
   :widths: 20 10 38 32

   * - Exception
     - Modes
     - Reason
     - Endpoints
   * - ``test_mode`` at 0
     - func, mbist
     - Test logic is off. The scan ports are gated, and the test muxes pass
       the functional clocks and the synchronized resets.
     - 14 (the 4 scan outputs and their bond pads, the 4 chain heads, the
       test enable of the mbist clock gate and the bond pad of
       ``test_mode``)
   * - ``scan_en`` at 0
     - func, mbist
     - Scan is off in functional operation.
     - 5,611 (the scan enables of the 5,609 scan flops, 88 of them spares,
       the bond pad of ``scan_en`` and an antenna diode on its net). In
       release 2.0 also the test enables of the 457 clock gates, with the
       scan enables of 5,614 scan flops
   * - ``A_BIST_EN`` at 0
     - func
     - The BIST ports are idle.
     - 8 (the ``A_BIST_EN`` pins)
   * - ``A_BIST_EN`` at 1
     - mbist
     - The SRAMs run from their BIST ports.
     - 8 (the ``A_BIST_EN`` pins)
   * - ``test_mode`` at 1
     - shift
     - The test muxes put ``clk_io`` and the SPI registers on ``clk`` and
       take the resets from ``rst_n``.
     - 2 (the test enable of the mbist clock gate and the bond pad of
       ``test_mode``). The clock selection itself removes no endpoint.
   * - ``rst_n`` to the resets, 20 ns
     - func, mbist
     - The reset is asynchronous. Its bound is the 10 ns port budget plus
       one core period.
     - 50 (the 4 flops of the ``clk`` and ``clk_io`` reset synchronizers,
       the first stage of the divider's clear synchronizer, the 24 SPI
       holding registers and the 21 flops of the SPI shift logic behind the
       SPI reset gate)
   * - ``spi_sclk`` into the register file, 10 ns
     - func, mbist
     - Requests cross as toggles through 2-flop synchronizers. The register
       file takes the address and data from holding registers that stay
       unchanged for 16 SCLK periods after the toggle.
     - 226 (the first stages of the 2 request synchronizers and 224
       register-file flops behind the holding registers, the 37 of the ATIP
       check's registers among them). In Revision C 231, with the D pins
       of the five mask flops. In release 2.0 the five mask flops are
       inside ``spi_regs`` and fall under the same pin list
   * - read data and ``spi_armed`` into the SPI slave, 10 ns
     - func, mbist
     - The SPI logic samples the read data seven and a half SCLK periods
       after the request. ``spi_armed`` rises only while ``spi_cs_n`` is
       high and holds the shift logic in reset, so its change never meets an
       SCLK edge.
     - 22 (``spi_miso`` and the resets of the 21 shift-logic flops)
   * - ``spi_cs_n`` into ``clk``, 20 ns
     - func, mbist
     - The chip select is asynchronous to ``clk``. Its bound is the 10 ns
       port budget plus one core period.
     - 1 (the first stage of the chip-select synchronizer)
   * - scan links into ``clk``, 10 ns
     - func, mbist
     - The chains pass between SPI and core registers. These links shift
       only in the shift mode, where both ends are on ``clk``, and
       ``scan_en`` holds them idle here.
     - 12 in that run, one for each link
   * - scan links into ``spi_sclk``, 10 ns
     - func, mbist
     - as above
     - 11 in that run, one for each link

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` low
     - Every register with an asynchronous reset is reset at once. The
       divider is cleared through its own synchronizer, so ``clk_io`` and
       ``clk_io_out`` stop low at a normal edge, from the third or fourth
       ``clk`` edge, and stay low. Registers take their reset values, which
       holds every channel in soft reset. The host bus and ``irq`` are 0.
       The SRAM contents are kept, and the fill rule hides them. A shorter
       pulse still resets the registers, but ``clk_io_out`` may keep
       running.
     - 40 ns with ``clk`` running
   * - ``rst_n`` release
     - ``rst_core_n`` is released 2 ``clk`` edges later (3 when the
       synchronizer resolves late). The first ``clk_io`` edge comes 4
       ``clk`` edges after the release, and ``rst_io_n`` is released 2
       ``clk_io`` edges after that. The SPI logic stays in reset until
       ``spi_cs_n`` has been seen high, which the SPI lead time in the
       interface covers.
     -
   * - ``spi_cs_n`` high
     - The SPI shift logic (bit counter, shift register and command) is
       held in reset. Holding registers, the register file and a write
       still crossing into ``clk`` are not affected.
     - 60 ns
   * - Channel soft reset (``CHANNEL_RESET`` bit n)
     - One ``clk`` edge after the bit changes, ``efm_frontend`` n,
       ``wobble_atip`` n and ``circ_deinterleave`` n are held at their reset
       values on ``clk`` (their ``clk_io`` pin registers run on), the
       channel's FIFO, pointers, fill count and pending output are cleared,
       no access reaches its SRAMs, and its sticky bits and counters are
       held at 0. A word already started into the decoder is finished with
       zero symbols and its result ignored. If the reset falls inside the
       channel's own frame on the host bus, ``host_strobe`` drops for the
       remaining bytes. The first frame start after the release begins a new
       fill. The global registers, Revision C's ``IRQ_CAUSE_ENABLE`` among
       them, keep their values.
     - one clock edge. Set by SPI it lasts at least one write (about
       0.9 us).
   * - mbist hold
     - From an accepted start until mbist reports done, all four channels
       are held in soft reset whatever ``CHANNEL_RESET`` holds. Done comes
       four cycles after the SRAMs leave their BIST ports, three after
       ``A_BIST_EN`` has fallen.
     - 10,251 ``clk`` cycles, set by the sequencer

In a two-state simulation an asynchronous reset that is already low at time
zero has no falling edge, and the SPI logic and the mbist sequencer, which
get no clock during reset, then keep a random start state. A testbench that
starts from random states must therefore start with ``rst_n`` and
``test_mode`` high and take both low before the first ``clk`` edge. In test
mode every asynchronous reset follows ``rst_n``, so each of them then sees a
falling edge. Silicon and four-state simulation reset by level and need no such
care.

Floorplan
---------

The die is core-limited. The core is sized from the synthesized
standard-cell area before scan (0.544 mm\ :sup:`2` at the frozen RTL)
and the eight macros of 236.8 um by 336.46 um (0.637 mm\ :sup:`2`). At
52% that is 2.27 mm\ :sup:`2`, and on the row and track grid the core is
1,507.20 um wide and 1,508.22 um high (2,273,189 um\ :sup:`2`), a starting
utilization of 51.96%. Each side of the ring adds 362.88 um
(a 70 um seal-ring offset, a 70 um bond pad, a 180 um pad, and 42.88 um for
the core ring and its gap, chosen so that the core corner falls on the
30.24 um grid of the rows and tracks), and the east side takes the rest,
363.92 um, so the die is 2,234 um square. Revision B keeps this outline. That
leaves 1,594 um between the 180 um corners on each side. The 18 pads of 80
um on west and east take 1,440 um, with about 8 um of filler between
neighbours. With 1 um between pads the die could shrink to 2,099 um before
the pads set it, that is to a core of about 1,373 um. The scan flop swap
and timing repair add to the cell area after the core is fixed, so the
placed utilization is 56.5% with the macros (first placement at one
symbol a cycle) and 57.2% after the clock tree (routed layout of commit
4216358).

::

                north pads: supplies, SPI, clk, rst_n, irq, clk_io_out
       +-------------------------------------------------------------+
       |      | [0A][0B]  gap  [1A][1B]  SRAM row, pins face south   |     |
       | FE0  |   DIL0             DIL1           SPI, clock/reset   |     |
     W | FE1  |                                                      | OUT | E
       | FE2  |            RS decoder     MBIST sequencer            | host|
       | FE3  |   DIL2             DIL3                              | regs|
       |      | [2A][2B]  gap  [3A][3B]  SRAM row, pins face north   |     |
       +-------------------------------------------------------------+
                south pads: supplies, scan ports

The eight SRAMs stand in two rows, flush with the north and south core
edges, with their pin edges facing the central band so that no data crosses
a macro. The north row is placed R0 (pins face south) and the south row MX
(pins face north). A row is four macros (947.2 um), 20 um between A and B of
a channel and a 70 um gap between the channel pairs for the pad signals,
1,057.2 um in all. Every macro has a 20 um halo, where rows are cut and
placement is blocked. The remaining 450 um of core width is shared
215 : 170 between the west column (251 um), which holds the four front
ends in pad order with channel 0 to the north, and the east column
(199 um), which holds the host registers at their pads. The central band
between the rows is 1,508.22 - 2 x (336.46 + 20) = 795.3 um high.

Each ``circ_deinterleave`` sits with its two wrappers on its pair's pin
edge. The SRAM clock-to-output is 7.2 ns at the slow corner, so ``A_DOUT``
goes straight into the wrapper's register, and the macro clock must not
arrive later than that register's clock. The clock tree gives each leaf's
read-data registers a buffer of their own behind the leaf, and the tree
stage stops if any ``A_CLK`` comes later than its earliest read-data
register. In the routed layout of commit 4216358 the macro clocks arrive at
1.44 to 1.48 ns and the earliest registers at 1.59 to 1.63 ns at the slow
corner (0.66 to 0.70 ns against 0.73 to 0.76 ns at the fast corner). The decoder sits in the middle of
the band, the output multiplexer east of it, and SPI and clock/reset under
the north gap near their pads.

.. figure:: layout.png
   :width: 480

   The routed chip of commit 4216358, drawn by ``make picture``.

Power grid
----------

The core ring is on TopMetal1 (vertical) and TopMetal2 (horizontal), 10 um
wide and 5 um apart, VDD outside and VSS inside, 4 um from the core. It is
fed only by the six VDD and six VSS pads, three of each on north and south.
Each VDD pad reaches the VDD ring by a 20 um TopMetal2 strap from its own
TopMetal2 pin, and each VSS pad the VSS ring by a 20 um TopMetal1 strap from
its bus, with TopVia2 arrays at the ring. Inside the core, TopMetal1 straps
carry the current north to south and TopMetal2 straps spread it, both 4 um
wide at a 75.6 um pitch, and Metal1 rails follow the rows. Over each SRAM,
Metal5 straps 3 um wide at a 20 um pitch cross its Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1, and they stay over
the macros, which leaves Metal5 free for signals in the band. Signals use
Metal1 to Metal5 only. A TopMetal2 line wider than 5 um keeps 5 um to a
neighbour that runs beside it for more than 50 um (rule TM2.bR of the PDK),
in rings and straps too, which the 5 um ring spacing meets.

The static IR drop limit is 2% per rail at 1.25 times the peak workload's
power. Static drop is linear in current, so that is 1.6% per rail at the
peak power itself, which is the figure sign-off measures (19.2 mV at the
nominal 1.2 V). The peak workload is all four channels at 16x on a test
disc whose burst defect gives every C2 word four erasures.

Current density is held to 70% of the technology LEF's DC limits at 1.25
times the peak power, on straps, vias and pad connections. The table gives
the limits and what each grid element may carry under them. The LEF gives
cut layers' limits without a unit. The kit's SG13G2 Process Specification
(Rev. 1.2, section 2.15, Maximum Current Densities) gives the same values
in mA per via (0.4 for Via1 to Via4, 1.4 for TopVia1, 10 for TopVia2), so
they are read as mA per cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF DC limit
     - 70% limit
   * - Metal1
     - 1.0 mA/um
     - 0.70 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 1.40 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.28 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA per cut
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopVia2
     - 10 mA per cut
     - 7.0 mA per cut
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um

.. list-table::
   :header-rows: 1

   * - Grid element
     - Width
     - Current at 70% of the limit
   * - core strap, TopMetal1
     - 4 um
     - 42 mA
   * - core strap, TopMetal2
     - 4 um
     - 44.8 mA
   * - SRAM strap, Metal5
     - 3 um
     - 4.2 mA
   * - ring, TopMetal1 side
     - 10 um
     - 105 mA
   * - ring, TopMetal2 side
     - 10 um
     - 112 mA
   * - VDD pad strap, TopMetal2
     - 20 um
     - 224 mA
   * - VSS pad strap, TopMetal1
     - 20 um
     - 210 mA

The six VDD pad straps together may carry 1.34 A, which is 1.6 W at the
nominal 1.2 V, so the pad connections will not be the limit unless the
core draws over a watt. The narrow elements are the SRAM straps, the Metal1
rails and the vias. The peak power comes from the workload run on the
netlist, which has not run yet, so only an estimate exists. The project's
own current analysis of the routed layout at an input activity of 0.1 gave
56.5 mW at the typical corner. Scaled to 1.25 times that power, the worst
element uses 9.0% of its limit (Metal5), then Via1 5.9%, TopVia2 5.4%,
Metal1 3.8%, TopMetal1 3.5% and TopMetal2 3.1%. VDD and VSS each carry
58.9 mA, from 7.3 to 15.2 mA per VDD pad (most on the east pad of the north
edge).

The LEF gives the cut-layer limits without a unit. We read them as mA per
cut, as the sign-off documentation does. Read per square micron of cut,
Via1 would already be over its limit in the estimate above (0.014 mA
allowed against 0.023 mA seen), so this reading must be confirmed against
the PDK's documentation.

Port budgets
------------

Every board-side port is timed against ``clk_io_out`` at its pin, so the
pad delays of the forwarded clock and of the data both count.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Reference
   * - ``efm_*``, ``wobble``
     - input delay 10 ns max, 2 ns min
     - ``clk_io_out`` at its pin
   * - ``host_*``, ``irq``
     - output delay 8 ns max (12 ns clock-to-out), 0 ns min, 10 pF
     - ``clk_io_out`` at its pin
   * - ``spi_*``
     - input and output delay 10 ns
     - ``spi_sclk`` (MOSI and CS_N launched on the falling edge, MISO
       launched on the falling edge and captured on the rising one)
   * - ``scan_*``
     - input and output delay 10 ns, shift mode
     - ``clk``

Host-output hold is the tight side. The host registers and the
``clk_io_out`` pad hang off the same ``clk_io`` buffer with branches of
equal delay. At the fast corner the ``sg13g2_IOPadOut30mA`` into 10 pF
(input slew 0.1 ns) rises in 1.83 ns and falls in 1.46 ns, from the pad
Liberty. The worst case is a data pin falling against the rising
``clk_io_out``, with 5% OCV making the clock pad late and the data path
early.

.. list-table::
   :header-rows: 1

   * - Fast corner, falling data
     - ns
   * - ``clk_io_out`` pad rise, late (1.05 x 1.83)
     - 1.92
   * - hold uncertainty
     - 0.05
   * - required data arrival after the common branch
     - 1.97
   * - host register clock-to-output, early (0.95 x 0.16)
     - 0.15
   * - data pad fall, early (0.95 x 1.46)
     - 1.38
   * - data arrival after the common branch
     - 1.53
   * - balance (data early by)
     - 0.44

The same sum at the slow corner (pad rise 4.11 ns, fall 3.91 ns, register
0.33 ns) gives 0.34 ns. Each host data path therefore gets a placed delay of
about 0.5 ns at the fast corner, which setup can afford, since a host path
at the slow corner needs under 3 ns of its 11.4 ns window (20 ns less 8 ns
output delay and 0.6 ns uncertainty). The balance is judged at one corner at
a time, with ``clk_io_out`` and every host pin loaded with 10 pF.

The delay is sized on the layout after the clock tree, with the fast corner
alone loaded. There the host pins missed hold by 0.12 to 0.39 ns. The same
chain of ``sg13g2_dlygate4sd3_1`` cells is put in front of each of the 15
east output pads, one cell longer per pass until every port has at least
0.1 ns of hold at the fast corner, and the cells are kept from later
repair. It came to two cells per path, adding 0.49 to 0.71 ns at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Host outputs against ``clk_io_out``, routed layout of commit 4216358
     - Fast corner alone
     - Slow corner alone
   * - hold slack
     - 0.27 ns (``irq``) to 0.41 ns
     - 1.38 ns or more
   * - setup slack
     - 9.97 ns or more
     - 8.01 ns or more

These come from the router's own extraction, not from sign-off, which has
still to judge the balance.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Revision
     - Releases
     - ``REVISION`` (0x0D)
     - Change
   * - A
     - 1.0
     - 0x00 (unused address)
     - First hand-off, with the ATIP check fixed in logic.
   * - B
     - 1.1, 1.2
     - 0x02
     - The programmable ATIP check (0x07 to 0x0C) and 896 spare cells in
       the base layers, in release 1.0's outline. Release 1.2 keeps the
       RTL and registers of release 1.1 and adds the crosstalk repairs of
       the ECO.
   * - C
     - 1.3, 2.0
     - 0x03
     - The interrupt cause mask ``IRQ_CAUSE_ENABLE`` (0x0E), built from
       release 1.2's spare cells with changes in metal only. Release 2.0
       lays out the same RTL anew with clock gates from synthesis, in
       release 1.0's outline and pad ring, with every mask new.

Release 1.2 is still built from its unchanged sources, with a sign-off
configuration of its own. Revision C applies its patch to a copy of those
sources, and its ECO starts from release 1.2's routed database. Release
2.0 synthesizes the same patched copy with clock gates and lays it out in
a build folder of its own, with settings of its own that the shared
scripts read only when they are given. ``make signoff`` rebuilds release
1.2's and Revision C's layouts with those scripts and holds them to
release 1.3's hashes.

Releases 1.3 and 2.0 both read 0x03 in ``REVISION``, because every register
behaves as in Revision C, and the two parts are told apart by their
marking. Another value would have been a change of the RTL and its tests,
which release 2.0 leaves as they are, and software needs none.
