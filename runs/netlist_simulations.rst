.. ===========================================================================
.. netlist_simulations.rst : four-state simulations of the chip netlists
.. ===========================================================================

Netlist simulations
===================

The synthesized and the placed netlist of the chip were simulated at their
pins in four states, with the kit's cell, pad and SRAM models. Specify blocks
are off and the SRAM model runs in its functional view, so every cell has zero
delay. Every flop and every SRAM word starts at X. Two benches in
``tests/netlist/`` drive the chip: ``xcheck_tb`` checks that the outputs are
known after ``rst_n``, and ``mbist_tb`` runs the memory BIST through SPI.
``scripts/netlist_sim.py`` runs one bench on one netlist and judges it by the
exit status and the bench's own result line. All runs below were started by
``make -f tools/netlist_sim.mk netlist-xcheck netlist-mbist
netlist-bad-inputs`` and are written to ``build/netlist_sim/``.

1. Netlists
-----------

The table below lists the two netlists. The placed netlist was written from
the placed database of run 12 with the physical-only cells left out, and it is
identical to the netlist of the placed equivalence check.

==========  =====================================  ========  ==========================
Netlist     File                                   Cells     Source
==========  =====================================  ========  ==========================
synth       ``build/synth/rishikesh_sync.v``       28,797    ``make synth``
placed      ``build/netlist_sim/placed/``          37,598    ``3_place.odb``, run 12
            ``rishikesh_sync.v``
==========  =====================================  ========  ==========================

The placed count includes 2,134 tie cells and the buffers of placement
repair.

2. Outputs checked
------------------

Every signal output of the chip is checked. Three of them are control
outputs, whose unknown value would upset the receiver or the SPI master at
once. ``dout[15:0]`` carries data, but an idle port drives it 0, so it is
checked as well. The table below gives the check on each output.

================  ========  ==================================================
Output            Kind      Required after ``rst_n`` falls
================  ========  ==================================================
``dout_clk``      control   never X or Z, 0 while ``rst_n`` is low, toggling
                            after the ``clk`` domain leaves reset
``dout_frame``    control   never X or Z, and 0 because no hit arrives
``spi_miso``      control   never X or Z, and the read data during reads
``dout[15:0]``    data      never X or Z, and 0 because no hit arrives
================  ========  ==================================================

3. X check
----------

Every input is driven to a known value from time 0: ``hit_in``, ``fc_bcr``,
``fc_cal``, ``test_mode``, ``scan_en`` and ``spi_mosi`` low, ``spi_sclk``
idle low and ``spi_cs_n`` high. ``clk`` runs at 7.102 ns. ``rst_n`` stays high
for 4 cycles, which leaves ``dout_clk`` at X, then is low for 28.4 ns and
rises. The bench requires that X before reset, so a run that did not start
from X fails.

From 1 ns after ``rst_n`` falls to the end, the pins are judged 1 ps after
every change and every rising edge of ``clk``. After 200 idle cycles the bench
reads ``ID`` and ``STATUS``, writes ``RUN`` into ``CONTROL``, reads
``CONTROL`` back and runs 100 more cycles. The SPI master uses 100 ns clocks,
changes ``spi_mosi`` 45 ns after each rising edge and samples ``spi_miso`` at
the rising edge.

4. MBIST
--------

After the same reset, the bench reads ``MBIST_RESULT`` (0), writes 1 into
``MBIST_CONTROL`` and reads ``MBIST_RESULT`` again, which must show busy alone
(0x0002_0000). The final read starts 6,306 cycles after rising edge 40 of the
write, the specification's 6,300 cycles to done plus the 6-cycle write lag.
``MBIST_RESULT`` must then equal done (bit 16) with exactly the expected fail
bits, and ``STATUS`` bits 12:10 must show done, not busy, and the OR of the
fail bits.

A fault run forces bit 17 of one macro's ``A_DOUT`` or ``B_DOUT`` pins from
time 0 (plusargs ``+fault_macro``, ``+fault_port``, ``+fault_value`` and
``+expect_fail``). Port A is read in the first pass and port B in the second.

5. Results
----------

Every run passed, as the table below shows. The times are wall-clock
seconds of compilation and simulation together, with two threads.

==========================  ========  ==============================  ==============  ========
Run                         Netlist   Fault                           Result read     Time (s)
==========================  ========  ==============================  ==============  ========
``xcheck``                  synth     none                            n/a             1.3
``xcheck``                  placed    none                            n/a             1.6
``mbist_clean``             synth     none                            0x0001_0000     2.3
``mbist_clean``             placed    none                            0x0001_0000     2.7
``mbist_fault``             synth     engine 5, ``B_DOUT[17]`` at 1   0x0001_0020     1.9
``mbist_fault``             placed    engine 5, ``B_DOUT[17]`` at 1   0x0001_0020     1.9
``mbist_fault_derand``      synth     macro 12, ``A_DOUT[17]`` at 0   0x0001_1000     2.2
``mbist_fault_derand``      placed    macro 12, ``A_DOUT[17]`` at 0   0x0001_1000     2.4
==========================  ========  ==============================  ==============  ========

The X check ended with the same lines on both netlists.

.. code-block:: text

   919: read 0x00 = 0x52530001
   1617: read 0x02 = 0x00002000
   2900: read 0x01 = 0x00000001
   pin checks 3014, dout_clk rises 1495, unknown or wrong 0
   xcheck: PASS at cycle 2999

The BIST reached done within the bound on both netlists, and ``STATUS`` read
0x0000_2800 after a clean run and 0x0000_3800 after a fault run. The whole
set, with the placed netlist written first, took 22 s.

6. Bad inputs
-------------

Each check was run once on an input made bad on purpose, and failed. The
table below gives the two runs of ``make -f tools/netlist_sim.mk
netlist-bad-inputs``, which passes only if both checks fail.

=================  ==========================================  ===============================
Check              Bad input                                   Result
=================  ==========================================  ===============================
``xcheck``         synthesized netlist copy with the reset     FAIL, 3015 errors, exit 1
                   pin of ``u_readout.clock_toggle`` tied to
                   1
``mbist``          engine 5's ``B_DOUT[17]`` held at 1, with   FAIL, 2 errors, exit 1
                   no fail bit expected
=================  ==========================================  ===============================

Without its reset, the ``dout_clk`` flop toggles X forever. The first error
came at the start of the check window, 1 ns after ``rst_n`` fell, and the
bench also found that ``dout_clk`` never rose.

.. code-block:: text

   unknown at the pins: dout 0000000000000000 dout_frame 0 dout_clk x spi_miso 0
   dout_clk rose 0 times in 199 cycles
   xcheck: FAIL, 3015 errors at cycle 2999

The MBIST bench refused the fail bit that the collar set.

.. code-block:: text

   register 0x09 read 0x00010020, expected 0x00010000 under mask 0xffffffff
   register 0x02 read 0x00003800, expected 0x00000800 under mask 0x00001c00
   mbist: FAIL, 2 errors at cycle 8978

7. Not checked
--------------

The runs have no delays and no timing checks, so they say nothing of timing,
glitches or races between the clock domains. The routed netlist is
covered in section 8.
The X check judges the pins only, with no hits and no fast commands, and a
flop that stays X inside without reaching a pin is not found. Test mode, a
reset during the BIST and hit traffic after ``RUN`` were not simulated. The
stuck bits were forced at the macros' pins, so faults inside the array and
the kit model's behaviour on port collisions were not exercised.

8. Final netlist
----------------

The same benches and the scan shift bench were run on the netlist after
routing and the last repair (``6_final.v`` of layout run 31, kept in
``build/ref31``). It holds 42,742 instances, among them the clock tree and
1,774 hold delay cells (``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``).
A delay cell drives the scan input of 108 flops directly. The runs were started
by the commands below, each with the layout folder as a variable, whose
default is the last repair's results folder.

.. code-block:: text

   make netlist-xcheck-final netlist-mbist-final NETLIST_SIM_FINAL_LAYOUT=build/ref31
   make scan-shift-final SCAN_FINAL_LAYOUT=build/ref31 SCAN_FINAL_CHAINS=build/ref31

``scan-shift-final`` takes the chain report and order from
``SCAN_FINAL_CHAINS``, by default the placement results, where the chains
are stitched. The outputs of these runs went to ``build/h_views/``.

Every run passed, as the table below shows. Times are wall-clock seconds
with two threads.

==========================  ==============================  ==============  ========
Run                         Fault                           Result read     Time (s)
==========================  ==============================  ==============  ========
``xcheck``                  none                            n/a             3.7
``mbist_clean``             none                            0x0001_0000     7.9
``mbist_fault``             engine 5, ``B_DOUT[17]`` at 1   0x0001_0020     8.2
``mbist_fault_derand``      macro 12, ``A_DOUT[17]`` at 0   0x0001_1000     8.3
scan shift and capture      none                            8 chains        28
==========================  ==============================  ==============  ========

The X check ended with the same lines as on the synthesized and placed
netlists in section 5. ``STATUS`` read 0x0000_2800 after the clean BIST and
0x0000_3800 after each fault run. The scan run flushed all eight chains
(1,227 or 1,228 flops each) with no mismatch and met all 100 capture rules.

.. code-block:: text

   FLUSH done after 1356 shift cycles at 6781500
   CAPTURE 100 of 100 rules met
   CHAIN 4 length 1228 checked 1398 mismatches 0
   SCAN SHIFT PASS

Each bench was run once more on a bad input, and failed. The table below
gives the two runs.

=================  ==========================================  ===============================
Check              Bad input                                   Result
=================  ==========================================  ===============================
``mbist``          engine 5's ``B_DOUT[17]`` held at 1, with   FAIL, 2 errors, exit 1
                   no fail bit expected
scan shift         copy of the final netlist with the scan     FAIL, chain 5 with 671
                   input of chain 5's flop 600 tied to 0       mismatches, 97 of 100 capture
                                                               rules, exit 1
=================  ==========================================  ===============================

The zero-delay runs check connectivity and function only. A hold delay cell
in a scan path is a plain buffer here, so these runs say nothing of the
hold margin that the cells were inserted for, which the sign-off timing
covers.

9. Final netlist of layout run 46
---------------------------------

The benches of section 8 ran on ``6_final.v`` of the final layout, layout
run 46, within the sign-off target of sign-off run ``full6``
(``make netlist-xcheck-final netlist-mbist-final scan-shift-final`` with the
default folders). Layout run 46 was built from a clean checkout and repeats
layout run 44 with the same database hashes. Every run passed, as the table
below shows. Times are wall-clock seconds.

==========================  ==============================  ==============  ========
Run                         Fault                           Result read     Time (s)
==========================  ==============================  ==============  ========
``xcheck``                  none                            n/a             2.7
``mbist_clean``             none                            0x0001_0000     9.3
``mbist_fault``             engine 5, ``B_DOUT[17]`` at 1   0x0001_0020     11.9
``mbist_fault_derand``      macro 12, ``A_DOUT[17]`` at 0   0x0001_1000     7.3
scan shift and capture      none                            8 chains        23
==========================  ==============================  ==============  ========

The X check made 3,014 pin checks over 1,495 rises of ``dout_clk`` with no
unknown or wrong value. ``STATUS`` read 0x0000_2800 after the clean BIST and
0x0000_3800 after each fault run. The scan run flushed all eight chains with
no mismatch and met all 100 capture rules.

.. code-block:: text

   FLUSH done after 1356 shift cycles at 6781500
   CAPTURE 100 of 100 rules met
   CHAIN 4 length 1228 checked 1398 mismatches 0
   SCAN SHIFT PASS

The bad-input runs of section 8 were not repeated on this netlist.


10. Final netlist of layout run 69
----------------------------------

The same runs repeated on the final netlist of layout run 69, within
``make signoff`` on a clean checkout of commit 32e2640 (sign-off run
``full9``): the X check, the clean MBIST and the two runs with forced
faults on the placed and final netlists, and the scan shift of the placed
and final netlists. Every run passed; the scan runs flushed all eight
chains (1,227 and 1,228 flops) with no mismatch. The bad-input runs of
section 6 were not repeated on this netlist.


11. Final netlists of release 1.2
---------------------------------

Within the release make on commit 4d2ae9f every run passed on both levels.
On the base (layout run 71) they are the runs of section 10. On ECO 1 they
ran on the ECO's final netlist with the patched benches and the ECO's own
chain report: the X check (the patched bench also writes ``CONTROL`` to 3,
reads it back and checks 0xAAAA and then alternating idle words), the clean
MBIST and the two runs with forced faults, and the scan shift of all eight
chains, 1,227 to 1,229 flops, with no mismatch and 100 of 100 capture rules
met.
