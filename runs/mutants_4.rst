Mutant 99 of the second draw: proof that it changes no output
==============================================================

The second mutant draw on Revision C's RTL (seed 2, ``revision_c_1.rst``,
Second mutant draw) left seven survivors in release 1.2's logic. Six are
answered by unit testbenches. The seventh, no. 99, leaves ``pin_valid`` of
the EFM front end out of its ``clk_io`` reset, so that the flag keeps its
value while ``rst_io_n`` is low instead of clearing. This record answers it
with a proof, made after the release commit of release 1.3 and outside its
release run. The design, the draw and sign-off's configurations are
unchanged, and sign-off's mutant check still counts no. 99 as a survivor,
because its tally only knows the chip's testbench.

Why the front end alone does not show it equal
----------------------------------------------

``pin_valid`` has one load, ``core_valid`` on ``clk``, which the channel's
soft reset clears. The mutant's value can therefore reach an output only if
the channel leaves soft reset before ``pin_valid`` is loaded by its first
``clk_io`` edge after the reset. With the unit's ``channel_reset`` as a free
input that can happen, so the unit on its own is not equal to its mutant.
The equivalence checker's sequential job on the unit, run from reset with
free inputs as for mutant 93 (``mutants_2.rst``), gave no verdict after
243 s.

The proof
---------

``make formal-seed2-mutant-99`` puts both front ends, the unchanged one
from ``rtl/`` and the mutant from a patched copy, inside the chip's own
logic that drives them: ``clock_reset`` (the ``clk_io`` divider, the
reset synchronizers and the soft-reset register) and ``spi_regs`` with its
SPI shift logic, which holds ``CHANNEL_RESET``. The kit cells in the
synchronizers are the project's simulation models from the unit
testbenches. Every input of that logic is free in every step: ``rst_n``
with pulses of any length, ``test_mode``, ``spi_sclk`` at any rate against
``clk``, ``spi_cs_n``, ``spi_mosi``, ``mbist_hold``, the EFM inputs and
every status input of the register file. The only assumptions are that
``clk`` toggles in every step and that ``rst_n`` is low in the first. The
property is stronger than equal outputs: every register of the two front
ends except ``pin_valid`` must be equal in every step, so the induction
closes. One task a channel connects the front end to that channel's soft
reset.

A cover task must reach a state in which the channel has left soft reset
through an SPI write and its front end takes words, so the assumptions
leave the design free to work. The wrong patch adds a reset value of 0 to
``CHANNEL_RESET`` to the mutant, so that each channel leaves soft reset
one ``clk`` edge after the core reset, before ``rst_io_n`` is released;
then each channel's proof must give a counterexample with a trace.

``make formal-mutants`` at commit 35abdf3 ran the four earlier targets and
these two, 118 s in all:

==============================  =========================================  ===============================  ======
target                          engine                                     verdict                          time
==============================  =========================================  ===============================  ======
formal-seed2-mutant-99          model checker, k-induction, depth 24,      proved on channels 0 to 3;       4 s a
                                one task a channel, and a cover task       cover reached at step 42         task
formal-seed2-mutant-99-wrong    same (``CHANNEL_RESET`` reset to 0)        counterexample at step 6 on      1 s a
                                                                           each channel; cover at step 4    task
==============================  =========================================  ===============================  ======

Before that commit, with the same recipe, the target was seen to fail when
told to expect the wrong verdict on the right patch: it printed
``channel_n 'PASS', needs FAIL`` and ``gave no counterexample trace`` for
each channel, and make exited 2.

What this leaves
----------------

The proof covers the front end of each channel with the logic that resets
and releases it. It does not rely on the SPI clock's 20 MHz limit, since
``spi_sclk`` is free in it. By our reading the reason is that a write
reaches ``CHANNEL_RESET`` only after the ``spi_cs_n`` arming synchronizer
and the write request's synchronizer, later than the first ``clk_io``
load. It assumes ``clk`` running, and it takes the kit cells as their
simulation models. The units between
the front end and the chip's ports (deinterleaver, decoder, output
multiplexer) are not in the model; they take the front end's outputs only,
which the proof shows equal.
