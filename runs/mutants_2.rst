Surviving mutants answered by unit benches
==========================================

Sign-off's mutant draw on the frozen RTL leaves the same six survivors as in
the first record (``mutants_1.rst``). Its check runs only the chip's
testbench, and none of the six changes the chip's ports in a way that the
specification bounds. Four of them change a unit's own behaviour, so we
wrote the rule that each breaks into the specification, gave the unit's
bench a check for it, and listed each mutation as a sign-off fault, which
the named unit bench must fail on. The other two change no output of their
unit from reset, and ``make formal-mutants`` (run at commit c041356, 2 minutes 8 seconds in all)
proves it.

===  ==================================================  =====================================  ====================
id   mutation                                            rule in the specification              answered by
===  ==================================================  =====================================  ====================
32   second stage of the SPI read-request                Clocks and modes: a read takes its     ``make unit-spi_regs``
     synchronizer on the falling ``clk`` edge            register at the third rising ``clk``
                                                         edge after the 8th rising SCLK edge
95   SRAM read enable held during writes                 Delay lines: a write reads nothing,    ``make
                                                         ``read_data`` keeps the last word      unit-sram_1024x16``
                                                         read
97   first biphase cell after a channel reset starts     ATIP: each cell sums the level from    ``make
     at 256                                              zero over exactly its own cycles,      unit-atip_biphase``
                                                         first cell after a reset included
99   every biphase cell sum starts at 2                  ATIP: the same rule, a tie reads as 1  ``make
                                                                                                unit-atip_biphase``
9    C2 search collects results four steps early         none: no output changes                proof below
93   front end's toggle flag set during a channel reset  none: no output changes                proof below
===  ==================================================  =====================================  ====================

How the unit checks work. The SPI bench feeds a channel's subcode input
with a count that changes on every ``clk`` edge and reads ``CH_SUBCODE`` on
all four channels with the 8th rising SCLK edge placed 0.5 to 9.5 ns after
a ``clk`` edge, expecting the count at that SCLK edge plus 2. The biphase
bench counts the level samples between ``cell_valid`` pulses and checks
each cell's value against the sum; its stimulus aims about 600 cells and
123 reset releases near a tie at 12x, 16x and 17x, and it fails if too few
ties or near-ties were reached. The SRAM wrapper's bench checks that
``read_data`` changes only two cycles after a read, on either port.

Run ``signoff run signoff/berneray.toml --only
lock,design,bench,coverage,mutants,gatesim,faults`` at commit 895e5b8 (the
bench with its eleven runs):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  gatesim      22 of 22 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 333 s
   PASS  faults       4 of 4 items passed, 24 s
   sram_write_through: the command exited with 2 and printed 'with no read two cycles before'
   spi_read_sync_early: the command exited with 2 and printed 'register sample edge'
   biphase_cell_integral: the command exited with 2 and printed 'cell_value 1, the rule gives 0'
   biphase_reset_integral: the command exited with 2 and printed 'first cell after a channel reset'

Coverage was 98.2% of lines and 97.5% of branches. The draw over all
modules caught 28 of 30 (3 more proved equivalent), and the control draw
16 of 20. Sign-off still counts 9, 32, 93, 95, 97 and 99 as survivors,
because its tally only knows the chip's testbench.

Why 9 and 93 change nothing. In 9 the C2 word decoder's root list collects
from step 27 in place of 31. At steps 27 and 28 the Chien hit register holds
its reset value or the last search group, which covers lanes 28 to 31 and is
always 0 for a 28-lane word. At step 29 the word's load has priority and
clears the list, and at step 30 the hit register has just been cleared.
Words never overlap, so the list is the same from step 31 on. In 93 the
flag is only used together with ``core_valid``, which is 0 in every reset
cycle and in the cycle after, by which time the flag has taken the same
value as in the unchanged RTL.

Sign-off's own equivalence search did not decide either of them, so
``make formal-mutants`` proves both at the unit, from reset, with every
input free and none of the decoder's own assertions assumed. Each proof
also runs on a wrong patch of its unit that does change an output, and
must find the difference there.

=========================  ============================================  ===========================  ========
target                     engine                                        verdict                      time
=========================  ============================================  ===========================  ========
formal-mutant-93           equivalence checker, sequential from reset     equivalent                   1 s
formal-mutant-93-wrong     same (``efm_locked`` set during a reset)       difference at efm_locked     1 s
formal-mutant-9            model checker, k-induction over a miter        proved, induction depth 15   114 s
formal-mutant-9-wrong      same (last input beat's bit 2 inverted)        counterexample at step 25    8 s
=========================  ============================================  ===========================  ========

The equivalence checker gave no answer on mutant 9 within its budget (461 s,
no relation found between the registers), so an open model checker stands
in for that one. Its property is stronger than equal outputs: every
register except ``collect``, ``root_count`` and ``root_lane`` must be equal
in every cycle, which lets the induction close, where equal outputs alone
ran out of time in ABC's pdr. The C2 instance is taken with the chip's
parameters at one symbol per cycle. The wrong patch for mutant 9 breaks the
syndromes, and a wrong patch inside the collect logic itself broke the
induction but gave no full counterexample within 20 minutes, so the proof
is seen to fail only on the first. The four targets take about two minutes
and are not part of CI.
