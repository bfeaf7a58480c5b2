.. ===========================================================================
.. mutants.rst : mutants that survive the testbench
.. ===========================================================================

Mutants that survive the testbench
==================================

The sign-off command's mutant check was run on the frozen RTL and the
testbench of this record (``signoff run signoff/rishikesh_sync.toml --only
lock,design,bench,coverage,mutants``, run ``bench3``). The draw follows each
expression's text, so it is the same 30 and 20 mutants as before. The
testbench catches 25 of the 30 mutants drawn over all modules, against the
specification's 85% (26 of 30), and 18 of the 20 drawn in control logic,
against 70%. The check therefore stays open, listed in ``signoff/pending``.

The lines below are from the run's log and, for the control draw, from its
report.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 402 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The table below gives the caught counts of the runs so far.

=============================================  ============  ============
Testbench                                      All modules   Control
=============================================  ============  ============
First run                                      23 of 30      not recorded
Commit 4e07521, three runs added               25 of 30      17 of 20
This record (``bench3``)                       25 of 30      18 of 20
=============================================  ============  ============


1. Attempts
-----------

Three attempts were made on the survivors.

The first added three runs. ``hist_clear`` shows that a clear leaves every
bin of every engine at 0, including the first clear after reset, and caught
the clear address that stopped after 240 steps. ``mbist_fault`` shows that
MBIST reports exactly the macro whose read bit is stuck and passes again
without the fault, and caught the sequencer that never reads.
``reset_clock_stop`` shows no phantom hit after ``rst_n`` with every input
high and ``clk`` stopped or running. The histogram run's presets of
0x7FFFFFFF caught the carry-group mutant of the saturating increment.

The second attempt aimed at the two delay-line survivors. The specification
now lets ``clk`` pause outside reset (Rishikesh-SYNC specification, section
11.1), so a tap can be written only a few ``clk`` edges after ``rst_n``. The
new run ``reset_state`` first reads every register once after ``rst_n`` and
compares it with its reset value in the interface. It then sets every tap to
the largest, fills every delay line with hits on every channel in every
crossing and applies ``rst_n`` at its minimum length with ``clk`` stopped.
``clk`` then gives only the edges needed to leave reset (3), to take the
write of ``RUN`` (6) and to take two ``CHANNEL`` writes of a tap near the
largest (6 each), 21 edges in all. It stops high after the write of ``RUN``
and low after the other steps. Then ``clk`` runs with no hits, and the run
requires that no frame leaves and that ``PERF_UPDATES`` and ``PERF_HITS``
read 0 after a snapshot. The run passes on the RTL. A bench built on a copy
of the RTL whose whole sample history has no reset fails it with seed 1
(unexpected frames from N=2 on, ``PERF_UPDATES`` 9), and so does the
register check with a wrong expected ``STATUS`` reset value. The two drawn
mutants still survive, for the reason given in section 2.

The third attempt read every survivor again against the specification. The
workload run now reads back the busiest bin of every engine, where it read
engines 0 and 11 only. Every engine updates in four consecutive cycles of
every crossing there, and the check caught control mutant 91 (the write
enable of engine 10 inverted), which wrote each update one cycle late and
lost all but the last of consecutive updates. The workload figures are
unchanged (20,036 cycles, 12.0 bin updates and 3.0 packer hits per cycle).


2. Survivors and why no test reaches them
-----------------------------------------

Each survivor below was read against the RTL. None changes what the pins
show under any input sequence that the specification allows. Five of them
(5, 12 and 26 over all modules, 96 and 109 in control logic) lose the reset
of one register whose neighbours keep theirs. The input of each such
register comes from a register that the synchronized reset holds at 0, and
that reset stays low for the first two rising edges of ``clk`` after
``rst_n`` rises (specification, section 8.2). The register therefore takes 0
at the first rising edge during or after ``rst_n``, before any register that
reads it leaves reset, whether ``clk`` runs or is stopped during ``rst_n``.

The table below gives each survivor and the reason.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Draw
     - Mutant
     - Why the pins cannot show it
   * - 5, 26
     - One entry of the sample history of channel 42 (entry 12) and of
       channel 44 (entry 22) without reset.
     - The entry takes the entry before it, which is held at 0, at the
       first rising edge after ``rst_n`` rises, so no tap can read a sample
       taken before the reset. A bench built on a copy of the RTL with
       entries 12 and 22 of every channel left without reset passes every
       run, ``reset_state`` included.
   * - 12
     - The second stage of the odd-slot synchronizer of channel 29 without
       reset.
     - Its first stage is held at 0 until the ``clk`` domain leaves reset,
       so the second stage is 0 before the samples register reads it.
   * - 11
     - The clock of the clock gate of ``CHANNEL[17]`` inverted.
     - A write then takes effect half a cycle earlier. That stays within
       the interface's bound of 6 cycles on a write's effect (section 5.2)
       and its rule on hits just after a ``CHANNEL`` write (section 7.6),
       with ``clk`` running or paused.
   * - 23
     - The derandomizer's first input-valid bit stuck at 1.
     - The bit is read only inside a frame. The packer never raises the
       second word-valid bit without the first, and it sends at least one
       word in every cycle from a frame's header to its last word, so the
       bit is 1 whenever it is read.
   * - 96, 109
     - In control logic, the staged update flags of engines 10 and 8
       without reset.
     - Each takes a flag that is held at 0, as above. The copy of the RTL
       described above also had these flags of every engine, and the second
       synchronizer stage of every odd-slot sampler, without reset.

Release 1.4's whole sign-off run ``full15`` drew the same mutants, with the
draws from the 11th on numbered one higher (the clock gate 12, the
synchronizer 13, the input-valid bit 24 and channel 44's entry 27), and
again caught 25 of 30 and 18 of 20. The reason given for the input-valid
bit holds for the changed packer, which still sends at least one word in
every cycle from a frame's header to its last word and two words in a
cycle in which it is not ready; a header that leaves as the second word of
its pair is admitted without reading the bit.

The check's prover settles none of these within its time, so they count as
survivors. The bars allow for such survivors, and these five leave the draw
over all modules one short.
