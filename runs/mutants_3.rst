Surviving mutant 109 in the deinterleaver's C1 masks
====================================================

At its decision (offset 0 of its own slot) a channel's deinterleaver
registers the ring positions of the C1 word and two whole flags:
``decode_whole`` for the frame's own even lanes and
``decode_previous_whole`` for the odd lanes of the frame before. Sign-off's
mutant draw on the Revision B RTL left one new survivor in that logic:

.. code-block:: text

   survivor 109 (control): rtl/circ_deinterleave.sv:304: u_core.u_deinterleave_0.decide inverted
   as the condition of 'end else if (decide) begin', in the logic of u_core.u_deinterleave_0.decode_whole

With the mutant, ``decode_whole`` is loaded in every cycle except the
decision, so it follows the newest completed frame one cycle late. The even
lanes are read at offsets 28 to 58, and they take the wrong mask whenever a
frame whose whole flag differs from the decided frame's completes between
the decision and those reads. The decoder then gets 16 lanes erased with
data 0 that the specification (Fill rule) passes, or 16 lanes of a frame
that is not whole without their erasure flags. That is a change at
``c1_in_symbol`` and ``c1_in_erasure``, so the mutant needs a test, not a
proof.

Why it survived
---------------

All twelve chip testbench runs passed with the mutant in the draw. By
reading, a difference needs a frame that is not whole next to a whole one on
channel 0, with the newer of the two completing in the first 57 of the 800
cycles after the decision, and no run aims at that. We did not trace which
runs give channel 0 a frame that is not whole. The deinterleaver's unit
bench could not catch it either. Every frame it sent was whole, each one
completed 87 to 100 cycles before the decision, and it did not read the C1
feed at all.

The answer
----------

The unit bench (commit ede6ffe) now checks every C1 word lane by lane
against the table of the Fill rule. With no erasures sent, an even lane must
carry its frame's symbol unless that frame is not whole, and an odd lane the
symbol of the frame before unless that one is not whole or was never
received. A masked lane must read data 0 with the erasure flag. Two frame
pairs close the bench. The first frame of each is decided at a round start
and the second, 610 cycles later, sends its last symbol 10 cycles after that
decision. In one pair the older frame is whole and the newer has lanes 6 and
7 swapped, and in the other the reverse. The bench fails if no C1 word was
read after a newer frame of the other kind completed, for either kind.
``tests/faults/deinterleave_whole_load.patch`` plants the mutant, and the
``deinterleave_whole_load`` fault requires ``make unit-circ_deinterleave``
to fail on it with "the frame masks give".

========================================  ==========  ======================================  ======
run                                       RTL         result                                  time
========================================  ==========  ======================================  ======
unit bench before the change              as is       UNIT PASS, 2464 frames                  8.8 s
unit bench before the change              mutant 109  UNIT PASS, 2464 frames                  7.6 s
unit bench after the change               as is       UNIT PASS, 2469 frames and C1 words     10.0 s
unit bench after the change               mutant 109  UNIT FAIL, 32 errors                    12.8 s
sign-off faults check                     patched     PASS, 5 of 5 faults                     59 s
========================================  ==========  ======================================  ======

The changed bench on the RTL as it is:

.. code-block:: text

   circ_deinterleave_tb: 2469 frames, 2469 headers, 28 realignments, 2469 C1 words
   C1 words read after a newer frame of the other kind completed: 1 whole, 1 not whole
   UNIT PASS

On the mutant the 32 errors are exactly the even lanes of the two decided
frames of the pairs, and every other C1 word matches:

.. code-block:: text

   ERROR cycle 1973637: C1 word of frame 2465, lane 0: symbol 00 erasure 1, the frame masks give 67 erasure 0
   ERROR cycle 1976037: C1 word of frame 2467, lane 0: symbol 75 erasure 0, the frame masks give 00 erasure 1

``signoff run signoff/berneray.toml --only faults --out build/signoff/mutant109``,
repeated with ``-v`` (33 s):

.. code-block:: text

   PASS  faults       5 of 5 items passed, 33 s
   pass deinterleave_whole_load: the command exited with 2 and printed 'the frame masks give'

What was not run
----------------

Sign-off still counts 109 as a survivor, because its tally only knows the
chip's testbench, and its mutants check was not run again after this
change. The chip testbench was left as it is. The unit bench runs only at
the chip's setting of one symbol per cycle, so the lane order of the check
at two symbols per cycle has not been simulated. The other unit benches
were not run, because none of their files changed.
