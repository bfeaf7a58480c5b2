.. ===========================================================================
.. 20_clock_tree_routing.rst : clock tree, routing and GDS
.. ===========================================================================

Runs 20 to 29: clock tree, routing and GDS
==========================================

Runs 20 to 26 started from the placement of run 12 (commit 9fe105d) in
``build/flow_route`` and ran the clock tree, global and detailed routing,
fill, the seal ring and the GDS merge. Runs 27 to 29 did the same from a
placement of commit 2a988fe, with the scan chains of run 13 and the rebuilt
grid. Run 29, with the scripts as they stand, gave a DEF identical to run
27's, and its ``6_final.def`` and ``6_final.gds`` are the current layout.
Timing figures are the sign-off command's ``slack`` and ``clocks`` checks on
the run's ``6_final.def`` (its own extraction, every mode at each corner).
Clock figures come from ``scripts/clock_tree_report.tcl`` on the same DEF,
extracted with the platform's rules, and count from the clk pad cell's input
pin to each sink's active edge.

1. Results
----------

The first table follows the clock tree through the runs.

====  =====================================================  =============  =============  =============
Run   Tree                                                   Slow (ns)      Typical (ns)   Fast (ns)
====  =====================================================  =============  =============  =============
20    stock builder, placed                                  4.86 / 2.28    3.51 / 1.78    2.69 / 1.47
21    planned trunk and ribs, placed                         2.98 / 0.32    2.07 / 0.34    1.54 / 0.37
22    as 21, routed                                          2.55 / 0.45    1.59 / 0.24    1.08 / 0.15
23    one builder call for ribs and gated nets, routed       2.78 / 0.72    1.75 / 0.43    1.19 / 0.28
24    gates on gate ribs, each gate padded, routed           2.68 / 0.45    1.68 / 0.25    1.14 / 0.18
25    side buffers on the trunk, routed                      2.64 / 0.37    1.65 / 0.21    1.13 / 0.14
26    gate copies within 250 um, pads out of the gap         2.67 / 0.41    1.67 / 0.24    1.13 / 0.16
27    as 26, on the scan placement of commit 2a988fe         2.67 / 0.37    1.68 / 0.24    1.15 / 0.18
28    as 27, SPI multiplexer moved before the other loads    2.68 / 0.37    1.68 / 0.24    1.15 / 0.18
====  =====================================================  =============  =============  =============

Each cell gives the insertion delay and the skew over all 9,775 sinks. Run
20's and 21's placed figures use placement parasitics and include the board
driver's delay at the clk port. The specification allows 3.5 ns and 0.6 ns.

The second table gives the routed runs' sign-off figures.

====  ===============  ===============  ===============  ==============  ==================
Run   Setup (ns)       Hold (ns)        Electrical       Overflow        Cell area, um2
====  ===============  ===============  ===============  ==============  ==================
22    -1.972           +0.010           fanout, slew     2,040           2,211,529
23    -0.198           -0.552           pass             2,730           2,204,004
24    -0.071           -0.003           3 fanout         2,259           2,202,273
25    -0.178           +0.010           1 load           3,019           2,202,919
26    +0.047           +0.010           6 slew           2,216           2,207,911
27    +0.026           -2.568           pass             4,304           2,211,135
28    -0.529           -2.574           pass             3,912           2,210,973
====  ===============  ===============  ===============  ==============  ==================

Setup is the worst of ``func`` and ``mbist`` at the slow corner, hold the
worst of all modes and corners. Run 27's hold is +0.050 ns in ``func`` and
``mbist``, and its miss is in ``shift`` (section 5). Run 29 equals run 27.
Overflow is what global routing left, in tracks, with the overflow allowed
(section 2). Every routed run had no violation from the router and no
antenna violation. The ``clocks`` check passed in runs 22 to 28. Its own
figures for run 27 are a latency of 2.754 ns from the port and a register
clock slew of 51 ps at the typical corner.

2. Causes and fixes
-------------------

The stock tree (run 20) spent skew on timing and left the register file's
clock gates in the control strip, while their registers had been placed
next to the front ends they feed. Each gated clock then crossed the die
through the trunk gap and round the keep-out, and global routing overflowed
by 10,084 tracks.

Run 21 builds the tree that the specification plans, in
``flow/cts_plan.tcl``. A clock gate whose registers lie apart gets a copy
next to each group of them. A trunk of ``sg13g2_buf_16`` runs north from
the clk pad through the gap between the macro columns, with a level in the
south strip, in each logic channel, north of the array and in the north
strip. Each level feeds a near and a far rib to each side, and the tree
builder fills in each rib. The output registers and the ``dout_clk`` toggle
register share one rib at the east pads, and the falling-edge samplers,
behind their inverters, have ribs of their own. ``flow/cts_balance.tcl``
then pads every rib with buffers until its middle latency meets the latest
rib's, at the registers' active edges, so that the falling-edge ribs come
out about 0.55 ns shorter in tree delay. The placement guides are dropped
first, because legalizing against them had pushed the trunk buffers and
the new gates hundreds of microns away.

Global routing could not clear the corridor between the keep-out and the
first macro (13 um wide, with routing blocked on every metal over the
keep-out) nor the column gap, whatever the layer adjustments. The table
gives run 21's overflow for each setting.

================================================  ========
Adjustments (Metal2, Metal3, above) and rounds    Overflow
================================================  ========
0.65, 0.5, 0.15; 30 rounds                        4,895
0.3, 0.3, 0.15; 30 rounds                         1,223
0.3, 0.3, 0.15; 100 rounds                        1,252
0.15, 0.15, 0.05; 100 rounds                      1,470
================================================  ========

From run 22 on, global routing is allowed to end with its overflow, and the
detailed router cleared it in every run. Two faults came out of the first
sign-off. Extraction stopped on the router's short stubs between each bond
pad and its pad (ODB-0420, a port inside the bond pad's pin), so
``flow/finish_ports.tcl`` removes them and the abutting pins join each port
net. The routed timing missed by 1.97 ns on weak gates that drive nets the
router had led round the crowded corridors, so ``flow/route_eco.tcl``
repairs slew, load, setup and hold on the extracted wires after detailed
routing and routes the touched nets again. It keeps margins for sign-off's
maximum RC (0.5 ns of setup, 25% of slew and load), and leaves the port
nets out of its SPEF, since the router's extraction gives each bond pad
about 1.6 pF (its pin on six stacked metals, each counted against the layer
below), which sign-off's does not.

Runs 23 to 26 then closed the tree's own faults. A second builder call for
the gated nets had left leaves of 31 loads (run 22); one call builds every
rib and gated net (run 23). The builder balanced gated branches poorly
within a rib (0.72 ns of skew at the slow corner), so from run 24 the gates
hang on gate ribs of their own and each gate is padded to the target, after
the gate rib's foot takes what its latest gate lacks. The SPI clock
multiplexer's clk input starts at the trunk's foot and is padded the same
way, which removed the shift-mode hold misses on the SPI side. Run 25 puts
a side buffer on each trunk level, since levels with gate and falling ribs
drove 11 loads. Run 26 copies a gate only for registers more than 250 um
apart (120 copies in place of 140), which removed the enable misses at the
copies of channel 25's gate, and puts the rib pads at the rib's first tree
buffer instead of in the trunk gap.

Run 28 only moved the SPI multiplexer's input to the trunk before the other
loads were put on ribs, which changed the order in which ribs and nets were
made. The tree came out the same to 0.01 ns, but the placement and routing
that followed missed setup by 0.529 ns from the reset synchronizer to the
enables of channel 46's gate copies and recovery in ``mbist`` by 0.175 ns at
308 reset pins. The reset's paths across the die have little margin, and
they decide between two equally good trees. Run 29 went back to run 27's
order and gave run 27's layout again, bit for bit.

3. Clock-tree check on a bad input
----------------------------------

The clock-tree script was run on run 29's DEF with the skew limit tightened
to 0.3 ns by ``CLOCK_MAX_SKEW=0.3``. It failed the slow corner and exited
with status 1:

::

    Limits: insertion 3.500 ns, skew 0.300 ns
    CLOCK slow insertion 2.669 skew 0.371 FAIL
    CLOCK typ insertion 1.677 skew 0.236 PASS
    CLOCK fast insertion 1.149 skew 0.181 PASS
    CLOCK FAIL: a corner misses the insertion or skew limit.

With the specification's limits the same DEF passes at every corner, with
the groups below (slow corner).

==============================  ======  =========  =========  =========
Group                           Sinks   Min (ns)   Mean (ns)  Max (ns)
==============================  ======  =========  =========  =========
Falling-edge registers          97      2.297      2.339      2.369
Rising-edge registers           9,608   2.307      2.454      2.669
SRAM clock pins                 52      2.367      2.504      2.573
Output and dout_clk registers   18      2.343      2.361      2.386
==============================  ======  =========  =========  =========

The falling-edge registers arrive with the rest at their active edge, so
their branch is shorter by the pad's slower falling edge. The output
registers lie within 0.043 ns of each other.

4. Run times
------------

The table gives the wall time of each stage of run 29 on 8 threads.

=======================================  ===========
Stage                                    Time (s)
=======================================  ===========
clock tree, balancing and repair         28
global route with repair                 60
detailed route with three repair rounds  178
fill cells, final report, seal ring      15
GDS merge                                17
=======================================  ===========

5. Open
-------

Run 29 (run 27) is the current layout. Its ``shift`` mode misses hold by
up to 2.568 ns at 3,696 endpoints and removal by 1.973 ns at 485. The worst
paths start at the tester's input ports (``fc_bcr``, ``fc_cal``,
``rst_n``, ``hit_in``). Since commit 570e005 these ports' budgets count
from the clock at its pad with a minimum delay of 0 ns, so the tree's
insertion of about 2.7 ns falls inside the hold check of every input path.
The flow repairs hold in ``func`` alone, and padding 2.6 ns into every
input path would not be reasonable, so the shift-mode port budget is for
the constraints to settle. Run 26, on the earlier constraints, met hold in
every mode.

The reset synchronizer's paths across the die (gate enables, recovery)
decide between runs 27 and 28, and need margin of their own, for example a
buffer tree for the synchronized reset.

Global routing still leaves 2,000 to 4,300 tracks of overflow in the
corridor beside the keep-out and in the column gap, which the detailed
router clears. Removing it needs routing over the keep-out on the upper
metals or a wider corridor, both in the floorplan. The GDS has the kit's
seal ring but no metal fill, and DRC, LVS, power and IR have not been run
on it.
