.. ============================================================================
.. integration.rst : board, tester and monitor integration of the chip
.. ============================================================================

==========================
Rishikesh-SYNC integration
==========================

Rishikesh-SYNC is a 48-channel synchronizer and zero-suppression chip in IHP
SG13G2. It samples 48 asynchronous hit inputs on both edges of a 140.8 MHz
clock, histograms the hits in 12 SRAM engines and sends zero-suppressed
frames on a 16-bit port with a forwarded clock. An SPI slave configures it.
The die is 2,723 um square with 94 pads, and every pad's place is given in
the Rishikesh-SYNC pinout. The ports and registers are given in the
Rishikesh-SYNC interface.

The layout figures below come from the final layout of release 1.5,
layout run 86, and its whole sign-off run ``full17``. Layout run 86 was
built by ``make signoff`` from a clean checkout of commit 8e782ed, which
also built ECO 1 on it as layout run E13 with its sign-off run ``eco1-h``
(section 8).


1. Supplies and power-up
========================

1.1 Supply levels
-----------------

The table below gives the two supplies and their pads.

=============  ===========  ===============  ===================================
Supply         Nominal      Range            Pads
=============  ===========  ===============  ===================================
Core (VDD)     1.2 V        1.08 to 1.32 V   5 VDD and 5 VSS, each on every side
IO (IOVDD)     3.3 V        3.0 to 3.6 V     4 IOVDD and 4 IOVSS, east and south
=============  ===========  ===============  ===================================

Every signal pin works at IO supply levels. All ten core supply pads must be
connected, because the IR drop figures of section 7 assume that the grid is
fed from every one of them.

1.2 Power-up and reset sequence
-------------------------------

The steps below bring the chip from power-up to data taking. The reset rules
behind them are in the Rishikesh-SYNC specification, section 8, and the
state of the pins during and after reset in the Rishikesh-SYNC interface,
section 9.

1. Hold ``rst_n`` low while both supplies ramp. No order between the core
   and IO ramps is specified. Tie ``test_mode`` and ``scan_en`` low.
2. Start ``clk``. ``rst_n`` must be low for at least 28.4 ns, and ``clk`` may
   be stopped while it is low. The ``clk`` domain leaves reset at the second
   rising edge of ``clk`` after ``rst_n`` rises, or the third with
   synchronizer variation.
3. Wait at least 100 ns after ``rst_n`` rises before the first rising edge of
   ``spi_sclk``. If ``clk`` pauses after the release, the rules for a paused
   clock of the Rishikesh-SYNC specification, section 11.1, apply.
4. Send the first ``fc_bcr`` (high for 8 ``clk`` cycles, then low for 8) to
   every chip of the system at the same time. It aligns the crossing phase,
   so that all chips count the same crossing.
5. Clear the bins with ``HIST_CLEAR`` (256 cycles) or run the memory BIST
   (done within 6,300 cycles), because the SRAM contents are undefined after
   power-up.
6. Write the ``CHANNEL`` registers, disabling every unused channel and tying
   its hit input low, then set ``RUN``.


2. Clocks
=========

The table below gives the three clocks at their pads. Their periods and
modes are given in the Rishikesh-SYNC specification, section 11.1.

============  ====================  ==========================  =================================
Clock         Pad                   Pad centre (um)             Board
============  ====================  ==========================  =================================
``clk``       south, 9 of 18        (1,361.0, 230.0)            140.8 MHz, 50% duty at the pad
``spi_sclk``  south, 11 of 18       (1,583.0, 230.0)            at most 10 MHz, asynchronous
``dout_clk``  east, 12 of 24        (2,493.0, 1,361.0)          output, ``clk`` divided by 2
============  ====================  ==========================  =================================

The ``clk`` domain leaves reset only on ``clk`` edges, and the SPI registers
live in that domain, so a register write takes effect only while ``clk``
runs. The ``clk`` pad stretches the high phase by about 0.55 ns at the slow
corner. The tree compensates for this at the falling-edge samplers (the
Rishikesh-SYNC specification, section 11.3), so the board need not.

The clock trees' figures on layout run 86 (``make clock-report``) are
given below, against limits of 3.5 ns of insertion and 0.6 ns of skew. Each
is measured from the clock's pad pin to every sink at its active edge, over
10,004 sinks of ``clk`` (10,103 in ``shift``, with the SPI registers), the
186 spare flops among them, and 99 of ``spi_sclk``. Which pin and edge each
sink is taken at is given in the Rishikesh-SYNC specification, section
11.3. The sign-off command's own ``clock_skew_ns`` reads 0.753 ns, because
it takes the scan lockup latches where they open.

==========================  ==============  ==============  ==============
Figure                      Slow corner     Typical         Fast corner
==========================  ==============  ==============  ==============
``clk`` insertion delay     2.711 ns        1.701 ns        1.160 ns
``clk`` skew, every mode    0.326 ns        0.217 ns        0.165 ns
``spi_sclk`` skew           0.388 ns        0.237 ns        0.143 ns
==========================  ==============  ==============  ==============

The 17 output registers are within 0.014 ns of their mean clock arrival,
0.025 ns from the first to the last, at the slow corner (clock arrival at
their clock pins in sign-off run ``full17``).

Two channels that see one instant at their pads give it the same fine phase
unless a slot boundary falls between their sampling offsets, the data
delay from the pad to a first sampler stage less that stage's clock
arrival. The table below gives the offsets of the 48 rising-edge and the
48 falling-edge first stages on layout run 86 with the parasitics of
sign-off run ``full17`` (``make hit-spread``), against the specification's
budget of 0.444 ns for the spread of each group.

==========  ===================  ==================  ==================
Corner      Data delay           Offsets, rising     Offsets, falling
==========  ===================  ==================  ==================
Slow        3.226 to 3.491 ns    spread 0.313 ns     spread 0.258 ns
Typical     2.038 to 2.191 ns    spread 0.185 ns     spread 0.179 ns
Fast        1.387 to 1.476 ns    spread 0.133 ns     spread 0.134 ns
==========  ===================  ==================  ==================

The shortest data delay is ``hit_in[46]``'s and the longest ``hit_in[26]``'s
at every corner. At the slow corner the rising stages' clock arrivals
spread by 0.173 ns and the falling stages' by 0.086 ns, so two channels at
the ends of the rising group give one pad instant different fine phases
with a probability of 0.313 / 3.551, 9%.


3. Outputs and board load
=========================

Every output uses ``sg13g2_IOPadOut16mA`` and is timed into a board load of
10 pF. The receiver samples ``dout`` and ``dout_frame`` on the falling edge
of ``dout_clk``. ``dout``, ``dout_frame`` and ``dout_clk`` must be routed
with matched lengths, since board skew reduces the 5.60 ns of setup and hold at the receiver. The
window of ±1.5 ns against the rising edge of ``dout_clk`` is defined in the
Rishikesh-SYNC interface, section 4.2.

The table below gives what sign-off run ``full17`` left of each output
budget at 10 pF. The late margin is the setup slack against the budget, and the
early margin the hold slack.

================================================  ==============  ==============
Budget                                            Slow corner     Fast corner
================================================  ==============  ==============
``dout``, ``dout_frame``, late against +1.5 ns    +0.416 ns       +0.870 ns
``dout``, ``dout_frame``, early against -1.5 ns   +0.532 ns       +0.893 ns
``spi_miso``, 10 ns to the pad                    +2.602 ns       +6.773 ns
================================================  ==============  ==============

A load above 10 pF is not covered by sign-off. The pads' delay tables reach
15 pF, but a heavier load on one ``dout`` line than on ``dout_clk`` delays
that line, and at the slow corner 0.42 ns of extra delay already leaves the
window. ``spi_miso`` is driven at all times, 0 when no read data is shifted,
so it cannot share a line with another SPI slave.


4. SPI timing
=============

The SPI format and its pin timing are given in the Rishikesh-SYNC
interface, section 5. The budgets count from the ``spi_sclk`` edge at its
pad, where the master sees it. The table below gives the margins that
sign-off run ``full17`` left on the SPI pins at the slow corner, where each
is smallest.

============================================  ====================
Path                                          Margin
============================================  ====================
``spi_miso`` to its pad, 10 ns budget         +2.602 ns (setup)
``spi_cs_n`` rise to the ``spi_miso`` flop    +2.96 ns (recovery)
``spi_mosi`` to the SPI flops                 +49.9 ns (setup)
============================================  ====================

The spread of the ``spi_sclk`` tree over its 99 sinks, each at its active
edge, is 0.388 ns at the slow corner on layout run 86 (section 2). On
release 1.1 it was 0.735 ns, because ``u_spi.miso_bit``, which shifts out on
the falling edge, came last behind the pad's slower falling edge; its
branch now starts at the tree's root.

The spacing of requests in ``clk`` cycles matters where ``clk`` pauses. The
host then follows the rules of the Rishikesh-SYNC specification, section
11.1.


5. Test mode and scan
=====================

5.1 Chains
----------

Scan replaces every flip-flop of the chip. The SRAM macros are not on the
chains and are tested by the memory BIST through SPI. The table below gives
the eight chains of layout run 86, read from the layout flow's chain
report. Every chain has one lockup latch ahead of its falling-edge flops. On
the chips of ECO 1, chains 2 and 4 are one flop longer (section 8).

=====  ===============  ===========  ======  ==================
Chain  Scan input       Scan output  Flops   Falling-edge flops
=====  ===============  ===========  ======  ==================
0      ``hit_in[0]``    ``dout[0]``  1,232   6
1      ``hit_in[1]``    ``dout[1]``  1,232   14
2      ``hit_in[2]``    ``dout[2]``  1,232   8
3      ``hit_in[3]``    ``dout[3]``  1,232   8
4      ``hit_in[24]``   ``dout[4]``  1,233   44
5      ``hit_in[25]``   ``dout[5]``  1,232   8
6      ``hit_in[26]``   ``dout[6]``  1,232   4
7      ``hit_in[27]``   ``dout[7]``  1,232   6
=====  ===============  ===========  ======  ==================

The chains hold 9,857 flops in all. A load or unload therefore takes 1,233
shift cycles, 61.7 us at 20 MHz, and every chain but chain 4 takes one bit of
padding.
The netlist scan-shift simulation, run in CI, flushes all eight chains with
``rst_n`` held high.

5.2 Protocol
------------

The tester runs the sequence below. The pin rules of test mode are given in
the Rishikesh-SYNC interface, section 10.

1. Set ``test_mode`` to 1 and keep it there for the whole test.
2. Hold ``rst_n`` high through shift and capture. In test mode every
   asynchronous reset follows the ``rst_n`` pad directly, and the shift
   mode's timing holds ``rst_n`` at 1, so a reset pulse during a test has no
   timed release. ``spi_cs_n`` resets nothing in test mode.
3. Shift with ``scan_en`` at 1, one bit per rising edge of ``clk`` at
   20 MHz, for 1,233 cycles. In test mode the SPI side is clocked from
   ``clk``, and ``spi_sclk`` is not a clock.
4. Capture with ``scan_en`` at 0 for one rising edge of ``clk``, then shift
   the result out while the next pattern is shifted in.

Capture runs at the 20 MHz test clock. The mode is timed at a period of
50 ns with ``scan_en`` left free, so shift and capture are checked in the
same analysis. The outputs other than ``dout[7:0]`` are not specified in
test mode.

5.3 Inputs against the clk pad edge
-----------------------------------

Every input window counts from the rising edge at the ``clk`` pad, not at
the flops. Inputs may change from 0 to 10 ns after that edge and are
sampled at the next one. The clock tree reaches the flops 2.4 to 2.7 ns
after the pad at the slow corner, so every input that a flop samples in test
mode passes a chain of ``sg13g2_dlygate4sd3_1`` delay cells right behind its
pad: five behind each hit input, and six behind ``scan_en``, ``fc_bcr``,
``fc_cal`` and ``spi_mosi`` (layout runs 46, 69, 71, 75, 83 and 86). ``rst_n`` has none, because it
is held high.

The table below gives the hold margin that the chains leave at the window's
0 ns edge, from the shift mode of sign-off run ``full17``.

======================  ==============  ==============
Input                   Slow corner     Fast corner
======================  ==============  ==============
Hit inputs, worst       +0.159 ns       +0.027 ns
``fc_bcr``              +0.624 ns       +0.251 ns
``fc_cal``              +0.634 ns       +0.272 ns
``scan_en``             +2.081 ns       +0.797 ns
======================  ==============  ==============

The margin on the hit inputs is thin (``hit_in[8]`` is the worst). An input
edge that reaches its pad more than 0.03 ns before the ``clk`` edge at the
fast corner can be taken by that edge. The tester should therefore place its input edges well inside the
window, for example 5 ns after the ``clk`` edge. The setup margins were
taken with the edge at 10 ns, and the smallest of them, 8.44 ns on
``scan_en`` at the slow corner (``full17``), grows by the same 5 ns.

Outputs change after a rising edge and are valid from 10 ns before the next
one. The scan outputs meet this with over 28 ns to spare at the slow corner
(``full17``).


6. South-west keep-out
======================

6.1 Area
--------

The south-west corner of the core, 250 × 250 um, is kept free for a
radiation and process monitor. In die coordinates it spans x = 370.08 to
620.08 um and y = 370.44 to 620.44 um. It holds a hard placement blockage
and a routing obstruction on every metal. It has no cells, no macros and no
power grid (floorplan check on the routed DEF of layout run 86), and no
routing crosses it.

6.2 Power grid and ring around it
---------------------------------

The core ring runs straight along the west and south edges of the core,
outside it. Its VSS line (16 um wide) lies 5 to 21 um from the keep-out and
its VDD line (16 um) 26 to 42 um from it, on TopMetal1 along the west edge
and on TopMetal2 along the south edge. The ring does not step round the
keep-out inside the core. The table below gives the nearest supply wires on
each edge of the keep-out, with the strap pitch in parentheses. These gaps
were measured on the final DEF of layout run 83; the rows, macros and supply
wires of layout run 86 are run 83's, but for the five vias that run 86 no
longer draws inside the VDD pads.
Every strap line is 10 um wide.

=======  ==============================================  ===============
Edge     Nearest supply wire or object                   Gap
=======  ==============================================  ===============
West     ends of the TopMetal2 strap pairs (37.8 um)     2.0 um
West     VSS line of the core ring, TopMetal1            5.0 um
South    ends of the TopMetal1 strap pairs (75.6 um)     1.64 um
South    VSS line of the core ring, TopMetal2            5.0 um
North    the TopMetal1 strap pairs, resuming             2.63 to 6.41 um
East     ends of the Metal1 row rails                    0.22 um
East     engine 0's SRAM macro, 90.2 um further north    89.8 um
=======  ==============================================  ===============

The west VDD and VSS pads (centres at y = 361 and 442 um) stand in front of
the keep-out's west edge and join the ring there through their own straps.
The south IOVSS and ``test_mode`` pads (centres at x = 473 and 584 um) stand
in front of its south edge.

6.3 What the monitor must bring
-------------------------------

The monitor must bring its own supply connection to the ring or to the ends
of the straps. All 94 pads are in use, and the interface names no port for
the monitor, so it has no pad of its own in this ring. Its wiring leaves the
keep-out through the corridor between the keep-out and the first macro,
which is among the most congested areas of the layout (the run record
"Runs 30 to 32: shift-mode hold, reset tree and the last repair", section 5).


7. IO supply
============

The IO supply has 4 IOVDD and 4 IOVSS pads, two of each on the east side
among the outputs and two of each on the south side. The west and north
sides, with the 48 hit inputs, have no IO supply pad, and their pads take
the IO supply through the abutted pad ring from the other sides. IOVDD and
IOVSS feed no core cell or macro.

The pads take 44.2 mW of the power virus's 253.7 mW at the typical corner
with 10 pF loads (``full17``). The static IR drop of the core supply under
the power virus is 0.617% (7.40 mV) on VDD and 0.711% (8.53 mV) on VSS
(``full17``), against the specification's 1.6%. At 1.25 times the power the
drops become 0.771% and 0.889%, within the budget of 2%. That analysis
leaves out the pads' own current and the IO supply, so neither the drop on
IOVDD and IOVSS nor the noise of outputs switching together was analysed.

The core draws 174.6 mA per rail. The table below gives each core supply
pad's share from the IR report of sign-off run ``full17``. The north pads
carry more than the 50 mA per pad that the specification plans as a share.
A pad's own pins can carry about 1 A, and every wire and via of the grid
stays within its current density limit at 1.25 times the power (the
Rishikesh-SYNC specification, section 16.3), but the north pads' bond wires
should still be kept short.

=======  ============  ============  ============  ============  ============
Rail     West (mA)     South 0 (mA)  South 1 (mA)  East (mA)     North (mA)
=======  ============  ============  ============  ============  ============
VDD      7.9           30.2          29.4          46.7          60.5
VSS      10.7          28.4          34.1          44.1          57.2
=======  ============  ============  ============  ============  ============

The core holds 24,565 ``sg13g2_decap_8`` cells, 872.1 pF between VDD and
VSS at 35.5 fF a cell (layout run 86).


8. ECO 1: line test and revision 2
==================================

ECO 1 is a functional change made on the routed layout of the base. It
gives the board a way to check every ``dout`` line, and every pair of
neighbouring lines, for stuck or shorted wires between frames. The chips of
ECO 1 read ``ID`` 0x5253_0002; the base level reads 0x5253_0001 and has no
line test. Both levels are built by ``make`` and signed off from one
checkout. The ECO level's own Rishikesh-SYNC interface, which
``make eco-sources`` builds by patching the base's, gives the change in
full.

With ``CONTROL.LINE_TEST`` at 0, the reset value, the port sends the same
words as the base level, an idle word being 0 with ``dout_frame`` at 0.
With ``LINE_TEST`` at 1, idle words carry 0xAAAA and 0x5555 in turn with
``dout_frame`` at 0, starting with 0xAAAA after ``LINE_TEST`` rises, and
the words of a frame do not advance the alternation. A receiver that sees
an idle word other than the expected one knows that a line is stuck (a bit
that never changes) or shorted to a neighbour (two neighbours that always
agree, since every neighbouring pair differs in both words). The board
should enable the test only while it checks its lines, for example after
power-up and between runs, and compare only idle words, which it tells from
frames by ``dout_frame`` and the frame length in the header.

A ``rst_n`` that falls while ``dout_clk`` is high forces ``dout_clk`` low,
the receiver's sampling edge, while the data registers reset. The word
sampled at that edge is invalid, with or without the line test, and must
not be judged. After reset ``LINE_TEST`` is 0, and the test restarts at
0xAAAA once it is set again.

In test mode nothing changes at the pins but the chain lengths. The two new
flip-flops are scan flip-flops at the ends of chains 2 (``u_regs.line_test``)
and 4 (``u_readout.idle_phase``), which grow to 1,233 and 1,234 flops, so a
tester that shifts an ECO 1 chip takes 1,234 shift cycles for its longest
chain, one more than for the base level. The ECO's own chain report and
order come with its layout (``scan_chains.rpt`` and ``scan_chains.order``
of the flow variant ``eco1``).

An idle port with the pattern toggles all 16 lines every word, 16 x 10 pF
x (3.3 V)\ :sup:`2` x 35.2 MHz, about 61 mW in the output pads at 10 pF.
That is the IO supply's worst case, above the 44.2 mW of all pads under
the power virus (section 7), and the IO supply must be rated for it. The
core's power and IR drop figures stand, because the power virus never
idles the port, and the line test adds two flip-flops and 43 other cells
(33 gates and 10 repair buffers) to the core on layout run 86. The ECO
level's own sign-off run ``eco1-h`` measured the power virus at
253.73 mW, 0.02 mW above the base's, with the same static IR drop (0.62%
on VDD, 0.71% on VSS), and passed every check but the mutant item that it
shares with the base: setup +0.257 ns, hold +0.027 ns, 45 cells added and
106 nets rerouted, DRC with the kit's extra rules and LVS clean, and the
I/O ring rule check with no marker counted.

9. Spare cells and metal-only changes
=====================================

From release 1.3 the base carries clusters of spare cells (specification,
section 14.4), so that a fix found after the base layers are made can be
done in the metal and via layers alone. Every cluster holds two scan
flip-flops with reset, two each of ``nand2_1``, ``nor2_1``, ``and2_1``,
``or2_1`` and ``inv_2``, one each of ``xor2_1``, ``mux2_1``, ``a21oi_1``,
``o21ai_1`` and ``buf_4``, five tie-low cells and one tie-high cell. The
specification's tables give every cluster's place and each spare
flip-flop's clock, reset and scan-enable leaf, generated from the final
layout.

A metal-only change uses them as follows.

1. Map the change onto spares by function and place. ``make
   eco-spare-map`` does this for a change built as a layout stage, as
   ECO 1 is: for each new gate it names the spare cells that serve it, the
   cluster, and the distance to its loads, and it flags a gate with no
   spare within 150 um. Gates that the cluster lacks are built from two or
   three of its cells (an OR from ``nor2_1`` and ``inv_2``, or from
   ``mux2_1`` with the tie-high cell on one data input).
2. Disconnect the chosen spare's inputs from its tie-low net and wire them
   to the change's signals. The tie-low net keeps its other pins. Outputs
   are open in the base and are wired to the loads.
3. A spare flip-flop already has its clock, reset and scan-enable leaves.
   Its ``D`` is rewired, and its ``SCD`` is taken off the tie-low and
   joined to the last flop of the nearest chain, whose scan output then
   moves to the spare's ``Q``. That chain grows by one flop, as ECO 1's
   chains 2 and 4 did, and the tester's shift count follows the longest
   chain.
4. Route the changed nets incrementally on the routed database, with every
   cell locked. The change's sign-off configuration keeps ``base_layers``
   in its frozen table, which holds every cell, fill included, in its
   place, so that only the metal and via masks differ.

Spare cells draw no dynamic power in the base. Their inputs are constant,
and only the spare flip-flops' clock pins toggle, 186 clock pins beside
about 9,850 flops. The spare cells take 2,139 of the core's cells in 93
clusters, about 30,100 um2 of its area (layout run 86, placed as run 83).

10. Known limits
================

The design is not signed off. Sign-off run ``full17`` ended in SIGNOFF OPEN
with 28 checks passed, the lock check among them, and one item open. The
mutant check caught 25 of 30 mutants against 85%, and the five survivors
change nothing at the pins (run record "Mutants that survive the
testbench"). The checks frozen, rebuilt, levels and faults did not apply to
that run, and record wrote the run's figures rather than comparing them.
Setup slack is +0.257 ns and hold slack +0.027 ns, DRC with the kit's
main, density and extra rules and LVS are clean, and the routing check
passed. The ECO level's own run is given in section 8.

The figures above carry the limits below.

* The sign-off parasitics leave the metal fill out. The project's fill
  check bounds its coupling by timing the fill as grounded shapes, and every
  slack stays met with it (smallest setup +0.148 ns, smallest hold
  +0.011 ns in the shift mode, layout run 86). At the readout ports the
  grounded fill delays ``dout_clk`` more than the words, so there the two
  extractions are the two bounds, and both are met.
* The thinnest margins of ``full17`` are hold at +0.027 ns in the shift
  mode (``hit_in[8]`` to its sampler, section 5) and +0.069 ns in the
  functional mode (a BIST collar's address into its SRAM), both at the fast
  corner, and setup at +0.257 ns (an engine's read data to its write data)
  and +0.416 ns (the ``dout[11]`` late budget), both at the slow corner.
* Global routing of layout run 86 ends its stage 25 tracks over the
  pin-access reserve in 24 gcells (36 on layout run 83, 11 on layout run
  75, 7 on layout run 71, none on run 69). Detailed routing leaves no
  violation, and the routing check and DRC of sign-off run ``full17``
  passed. Twenty-two of the gcells lie in the array's channels, with 22
  horizontal tracks and one vertical, one over the macros, a single
  TopMetal1 track where the reserve leaves one track a gcell, and one in
  the south strip. A base without that reserve
  ended global routing with none, but left a later metal-only change too
  few free tracks over the macros (ECO 1 moved 185 nets against its goal
  of 150), so the reserve stays.
* The timing models of the hand-off views differ from the flat timing of
  the final netlist by up to 53 ps at the ``spi_cs_n`` setup and hold
  checks (read-back of the views of layout runs 69, 71, 75, 83 and 86; up to
  97 ps on layout run 46), against 20 ps elsewhere.
* Sign-off's DRC takes the kit's pad cells, bond pads, corners, I/O
  fillers and SRAMs as black boxes: it checks this layout against their
  pins and metal, not against what is drawn inside them, and it notes and
  does not count 1,034 markers where a bond pad meets its pad cell. The
  project's I/O ring check (``make pad-ring-drc``) runs the kit's main and
  extra rules on the band from the die edge to 380 um inside it with the
  cells' own layout, and finds no marker that the kit's cells alone do not
  give at the same places, on both levels of release 1.5. The kit's cells
  alone give 15,025 markers there, all of recommended or bond-pad rules
  (Pad.kR, Pad.fR, Pad.d1R, Pad.aR) or the seal ring cut at a tile's edge
  (Seal.n); they are listed and not counted. The SRAMs lie outside that
  band and are not checked with their own layout.
* The antenna check could not judge the inputs of the bond pads and of
  ``sg13g2_IOPadOut16mA``, whose LEF gives no gate area.
* The IR drop is static with ideal supplies at the pads. Dynamic drop and
  the effect of the decap were not analysed. Current density is judged on
  the static solution at 1.25 times the power against the kit's DC limits,
  given for 105 °C, and neither AC limits nor the inside of the pad cells
  and SRAMs are judged (record "Power and static IR drop under the power
  virus", section 11).
* Power rests on activity from a run without cell delays, so glitch power
  is left out.
* 48 of the 33,345 compare points of the equivalence with the RTL rest on
  20,000 random cycles rather than a proof.
* The pad ring differs from the Rishikesh-SYNC specification, section 14.3,
  in three places (the Rishikesh-SYNC pinout, section 5). The west VDD and
  VSS pair is at the south end of the side, two south pads stand in front of
  the keep-out, and the ``clk`` pad is at the middle of the south side, under
  the gap between the macro columns as they are placed, rather than about
  220 um east of it.
* The core ring does not step round the keep-out, and its lines are 16 um
  wide, while the Rishikesh-SYNC specification, sections 14.2 and 16.2,
  gives a stepped ring of 10 um lines.
