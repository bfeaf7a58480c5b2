.. ===========================================================================
.. mutants.rst : mutants that survive the testbench
.. ===========================================================================

Mutants that survive the testbench
==================================

The sign-off command's mutant check was run on the RTL and testbench of
commit 4e07521 (``make bench``; the draw follows each expression's text). The
testbench catches 25 of the 30 mutants drawn over all modules, against the
specification's 85% (26 of 30), and 17 of the 20 drawn in control logic,
against 70%. The check therefore stays open, listed in ``signoff/pending``.

1. Tests added for survivors
----------------------------

The first run caught 23 of 30. Three runs were added for the survivors and
for what they showed untested:

========================  ====================================================
Run                       What it shows
========================  ====================================================
``hist_clear``            a clear leaves every bin of every engine at 0,
                          including the first clear after reset (caught the
                          clear address that stopped after 240 steps)
``mbist_fault``           MBIST reports exactly the macro whose read bit is
                          stuck, and passes again without the fault (caught
                          the sequencer that never reads)
``reset_clock_stop``      no phantom hit after ``rst_n`` with every input
                          high and ``clk`` stopped or running
========================  ====================================================

The histogram run's presets of 0x7FFFFFFF caught the carry-group mutant of
the saturating increment.

2. Survivors and why no test reaches them
-----------------------------------------

Each survivor below was read against the RTL. None changes what the pins
show under any input sequence that the specification allows.

* A delay line's sample history left without reset (two draws, channels 42
  and 44). The taps reset to 0, and tap 0 never reads the history. A tap can
  only be set by an SPI write, at least 40 clock edges after reset even in
  test mode, by when the 38 history entries have been overwritten.
* The second stage of one hit synchronizer left without reset. Its first
  stage stays in reset until the clk domain lets go, so the second stage is
  refilled with 0 before the samples register leaves reset, with ``clk``
  running or stopped.
* The clock of one channel register's clock gate inverted. A write then
  takes effect half a cycle earlier, within the interface's bound on a
  register write's effect and its rule on hits just after a ``CHANNEL``
  write.
* The derandomizer's first input-valid bit stuck at 1. The packer never
  raises the second word-valid bit without the first, and sends at least one
  word in every cycle from a frame's header to its last word, so the bit is
  1 whenever it is read.

The check's prover settles none of these within its time, so they count as
survivors. The bars allow for such survivors; these five leave the draw one
short.
