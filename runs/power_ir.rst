.. ===========================================================================
.. power_ir.rst : power and static IR drop under the power virus
.. ===========================================================================

Power and static IR drop under the power virus
==============================================

The sign-off command's ``power`` and ``ir`` checks were run on the routed
layout of run 22 (``build/flow_route``, ``6_final.def``). Power comes from
the testbench's ``test=workload`` run on the final netlist, counted from
8,391 to 150,985 ns (about 20,000 cycles of ``clk`` at 7.102 ns), in ``func`` at
the typical corner (1.2 V, 25 C), with extracted parasitics. The IR check
feeds VDD and VSS only at the bond pads of the ten core supply pads and
takes the kit's layer and cut resistances. The grid of run 22 misses the
specification's limit of 1.6% on VDD. The grid scripts were changed, and
the same checks on the same routing with the new grid pass with 0.66%.

Each run used a scratch copy of ``signoff/rishikesh_sync.toml`` under
``build/power/`` whose ``[files]`` name the layout of its row, for example::

    signoff run build/power/signoff_route.toml --only power,ir \
      --out build/power/signoff_route -j 4

1. Power
--------

The table gives the power of the workload from run ``signoff_route``. The
groups add up to the total. The IR check leaves out the pads' own power,
so the core rails carry the cells and macros alone.

==========================================  ==========
Figure                                      mW
==========================================  ==========
Total                                       251.8
Pads (not on the core rails)                44.2
Cells and macros                            207.6
SRAMs, 12 histogram macros at 8.37 each     100.4
SRAM, derandomizer                          0.6
Clock network                               27.1
Sequential cells                            74.0
Combinational cells                         5.5
Internal, switching, leakage                190.3, 61.5, 0.01
==========================================  ==========

The cells and macros draw 173 mA per rail at 1.2 V, and 216 mA at 1.25
times the power, within the 250 mA for which the grid is planned. The
histogram macros' 100.4 mW is the estimate of the specification, and the
cells and macros lie inside its range of 190 to 240 mW. The energy over
the window is 35.9 uJ. The activity comes from a run without cell delays,
so glitch power is not counted.

2. Static IR drop
-----------------

The table compares the grid of run 22 (run ``signoff_route``) with the new
grid of ``flow/pdn.tcl`` (run ``signoff_flowgrid``). Both read the same
routing and the same instance power. For the second, the supply nets and
their vias of run 22 were replaced by those of the new grid as the flow
builds it at the floorplan (``build/flow_power``, below). The limit applies
at the workload's own power. The figures at 1.25 times the power are the
drops scaled with the current.

======================================  ==========================  ==========================
Figure                                  Grid of run 22              New grid
======================================  ==========================  ==========================
VDD worst drop                          26.8 mV, 2.23%              7.27 mV, 0.61%
VDD worst point (um)                    (450, 2151), north-west     (1353, 1554), clock trunk
VSS worst drop                          16.5 mV, 1.37%              7.88 mV, 0.66%
VSS worst point (um)                    (1022, 1134), west column   (1350, 1550), clock trunk
Worst at 1.25 times the power           33.5 mV, 2.79%              9.85 mV, 0.82%
Check ``ir`` (limit 1.6%)               fail                        pass
VDD pad current, W S0 S1 E N (mA)       27, 9, 12, 94, 31           8, 33, 34, 41, 57
VSS pad current, W S0 S1 E N (mA)       23, 9, 24, 62, 56           10, 30, 38, 39, 57
======================================  ==========================  ==========================

The worst points of run 22 are
``u_fe.g_chan[21].u_delay.history[3][1]$_DFF_PP0_`` in the west sampler
strip and ``g_hist[2].u_hist.access_address_q[6]$_DFF_PP0_`` in a west
logic channel. With the new grid both rails are worst at the clock trunk's
buffers in the gap between the macro columns (``clock_rib_3_w1_buf`` and
``clock_rib_3_w1_pad_3``). The pad currents are the currents across
each pad cell's inner edge, summed from ``ir/VDD.current.csv`` and
``VSS.current.csv``. S0 and S1 are the south pads west and east of the
``clk`` pad.

The same grid built by the open-source grid generator in a scratch session
(run ``signoff_newgrid``) gave 7.02 mV on VDD and 7.32 mV on VSS.

3. IR map
---------

``scripts/ir_map.py`` draws the worst drop of every 8 um square from the
check's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, VDD on the left,
with the SRAMs in white and the keep-out in magenta::

    python3 scripts/ir_map.py build/power/signoff_flowgrid/ir \
      build/power/ir_map_newgrid.png \
      --def build/power/route/6_final.def --full-scale 27

The pictures below are in ``build/power``.

==============================  ==========================================
File                            Content
==============================  ==========================================
``ir_map_run22.png``            grid of run 22, full scale 27 mV
``ir_map_newgrid.png``          new grid, the same scale
``ir_map_newgrid_detail.png``   new grid, full scale at its worst, 7.9 mV
==============================  ==========================================

With the grid of run 22, VDD falls from the south edge and the east pad
towards the north-west corner, and the north VDD pad shows only a faint
low spot of its own. With the new grid the map is flat within about 5 mV, with the
highest drop along the clock trunk and the west strip.

4. Causes and changes
---------------------

The VDD ring was open beside four of its five pads. The pad straps are
drawn before the grid generator runs, and it takes every earlier wire, of
its own net too, as an obstruction. It cut the TopMetal2 sides of the VDD
ring round the north and south VDD straps (open from x = 1,251 to 1,474 um
in the north, 1,176 to 1,323 and 1,705 to 1,852 um in the south) and at
the south-west corner beside the west strap. Those pads then fed the core
through the one or two 4 um TopMetal1 straps that crossed their straps, so
the east pad carried 94 mA, over half of VDD. The north and south VDD
straps are now drawn after the grid (``flow/pdn_post.tcl``) and merge with
the ring on TopMetal2. The west and east straps keep 5 um clear of the
ring's TopMetal2 sides (``flow/pad_straps.tcl``).

The SRAM grid had TopMetal1 straps of its own, and the generator removed
the core's TopMetal1 straps over every macro row. Across the array (x from
634 to 2,090 um) the north-south current had to step over to TopMetal2 at
each row. The SRAM grid now has its Metal5 straps only, joined to the
core's TopMetal1 straps, which run over the macros unbroken.

North-south conduction was weak besides. Per rail, TopMetal1 straps of
4 um every 75.6 um give 0.40 ohm per square, against 0.14 for the 8 um
TopMetal2 straps. Both layers now carry VDD and VSS pairs of 10 um lines
5 um apart, TopMetal1 every 75.6 um and TopMetal2 every 37.8 um (0.16 and
0.055 ohm per square). The stacks from the Metal1 rails keep to 10 cuts,
so each still takes 4 um of Metal2 to Metal4 tracks as before (8,812
stacks against 8,711). TopMetal2 carries no signals, and its pairs cover
53% of the layer, under the kit's maximum density of 70%. The TopMetal2
pair is drawn 5.04 um apart (see section 6).

The ring lines were widened from 12 to 16 um. The west supply pads stand
at the south end of the west side, beside the keep-out, and their current
reaches the first straps only along the ring.

The table gives each step's effect. These are estimates from a scratch
OpenROAD session that rebuilt the grid on the routed database and solved
it as the check does. That session read 24.3 mV where the check read
26.8 mV on the grid of run 22, so only the steps between rows count. The
middle rows drew the north and south VDD straps on TopMetal1, which
crosses the pads' own TopMetal1 VSS rail (PDN-0252), so the final scripts
draw them on TopMetal2.

==============================================  ==========  ==========
Grid (scratch session, estimate)                VDD (mV)    VSS (mV)
==============================================  ==========  ==========
Grid of run 22, rebuilt                         24.3        15.5
VDD ring closed at the pads                     18.5        15.5
Strap pairs of 10 um lines                      12.7        10.1
Ring lines of 16 um                             11.0        10.5
Core TopMetal1 straps unbroken over the SRAMs   8.8         7.3
Final scripts                                   7.0         7.3
==============================================  ==========  ==========

5. Placement with the new grid
------------------------------

Floorplan and placement were run again with the new scripts in
``build/flow_power`` (``make FLOW_DIR=/work/main/build/flow_power layout
NUM_CORES=4``). The grid stage reports only the row slivers between the
keep-out and the first macro (PDN-0178, PDN-0253), as before, and no short.
``scripts/check_floorplan.py`` passes every item on the placed DEF,
including the keep-out grid and the TopMetal2 spacing (0 of 125 wide lines
closer than 5 um). No VDD wire overlaps a VSS wire on any layer. Setup
after placement repair is -4.286 ns over all groups (the forwarded clock's
ideal-clock artifact at ``dout[7]``) and hold -0.663 ns, against -4.261
and -0.666 ns for the placement in ``build/flow`` with the old grid.

The sign-off checks cannot run on the placed layout. Run
``signoff_placed`` stopped in both with "extraction found no routed net",
so the new grid's figures in section 2 come from the routing of run 22.

6. Routed layouts with the new grid
-----------------------------------

The whole sign-off runs on layout runs 29 and 31 routed the new grid
(``runs/signoff.rst``). The table gives their figures.

=============================  ==============  ==============
Figure                         Run 29          Run 31
=============================  ==============  ==============
Power of the workload          252.98 mW       252.98 mW
Of which pads                  44.21 mW        44.18 mW
Of which macros                101.04 mW       101.04 mW
Of which the clock             26.90 mW        26.99 mW
Static IR drop, VDD            0.61%           0.61% (7.31 mV)
Static IR drop, VSS            0.66%           0.67% (8.00 mV)
=============================  ==============  ==============

Run 31's figures come from run ``full3``. Its worst drop on both rails sits
on the clock rib of the third west channel, about (1,035, 1,553) um. A map
drawn from that run's ``ir`` check at the same 27 mV scale as the maps above
was committed first, and ``doc/images/ir_map.png`` now comes from run
``full6`` (section 9). The reset and scan enable trees, the hold
chains and the last repair of run 31 left the total within 0.01 mW of run
29's.

7. Not checked
--------------

* The figures in sections 2 to 5 rest on the routing of run 22 with the
  supply wires replaced. The routed layouts of section 6 confirm them.
* The sign-off command's extraction stops on the routed DEF of run 22 with
  ODB-0420, on the router's stubs between each bond pad and its pad cell.
  All runs here read a copy with the wires of the 76 port nets removed
  (``build/power/route/6_final_nostub.def``), which ``flow/finish_ports.tcl``
  now does in the flow.
* The floorplan check compares gaps in floating point and read one exact
  5 um TopMetal2 gap as 4.9999999997 um, hence the 5.04 um pair spacing.
* The west supply pads deliver 8 and 10 mA of 173. The specification's
  pad order places the west pair in the middle of the side, while
  ``flow/pad_ring.tcl`` places it at the south end. The specification's
  ring lines of 10 um differ from the 16 um now drawn.
* Current density is not judged by the sign-off command's check. A rough
  check with the narrowest wire of each layer put the new grid's Metal1
  rails at 0.39 mA/um (limit 1 mA/um) and TopMetal1 and TopMetal2 under
  3 mA/um (limits 15 and 16). With the grid of run 22, a Metal1 rail beside
  the north VDD pad carried 1.7 mA/um. Section 11 gives the full check of
  every wire and via, which runs in ``make signoff`` since run ``full10``.
* Dynamic drop, decoupling and the slow corner's leakage were not analysed.

8. Power virus figures of run full5
-----------------------------------

The whole sign-off run ``full5`` on layout run 31 is the source of every
figure in this section. It will be taken again when the sign-off runs on the
final layout. ``scripts/ir_report.py`` reads the power check's per-instance
power, the ``ir`` check's voltage and current files and logs, and the final
DEF, here the frozen copy of run 31 in ``build/ref31``::

    python3 scripts/ir_report.py build/signoff/full5 build/ref31/6_final.def \
      --png doc/images/ir_map.png --full-scale 27

The script stops with exit status 2 when an input file, a report section or
a DEF section is missing, when a line does not parse, or when the DEF is not
the layout whose hash the run recorded. It also stops when the core groups'
power differs from the ``ir`` check's by more than 0.6%, when its worst drop
differs from the check's log by as much, when the pad currents miss the
core's current by more than 1%, or when a clock net has not exactly one
driver. It exits with 1 when a drop at 1.25 times the power exceeds 2%.

The table gives the power of the workload by group, from run ``full5``. The
SRAMs are told apart by their cell master, and the histogram macros from the
derandomizer by their instance names (``g_hist[N]``). The pads are the pad
ring's masters: pad cells, corners, pad fillers and bond pads. The clock tree
is every cell that drives a net marked ``USE CLOCK`` in the DEF, which gives
one buffer, inverter, clock gate or multiplexer for each of the 2,599 clock
nets. The registers are the flip-flops and latches by master, and the other
cells include 121,197 fill cells without power. The SRAM, clock and pad groups
equal the power check's own macro, clock and pad figures to 0.01 mW, and the
two logic groups equal its sequential and combinational figures.

==========================================  =========  ==========  ======
Group (run ``full5``)                       Cells      mW          Share
==========================================  =========  ==========  ======
SRAMs, 12 histogram macros                  12         100.41      39.7%
SRAM, derandomizer                          1          0.63        0.3%
Logic, registers                            9,830      74.49       29.4%
Logic, other cells                          151,422    6.29        2.5%
Clock tree                                  2,599      26.99       10.7%
Pads (not on the core rails)                310        44.18       17.5%
Total                                       164,174    252.98
Core rails, without the pads                           208.80
==========================================  =========  ==========  ======

The core draws 174.0 mA per rail at 1.2 V. The current of each core supply
pad is the sum of the currents in the grid resistors that cross the edge of
its pin shape on TopMetal2, where the check feeds the rail, from the ``ir``
check's current files. Each pin shape is named after the nearest supply pad
cell of its net. The five pads of each rail add up to the core's current
within 0.1%, and the script stops beyond 1%.

======================  ======  ==============  =============  ==================
Pad (run ``full5``)     Side    Bond pad (um)   Current (mA)   At 1.25 times (mA)
======================  ======  ==============  =============  ==================
``u_pad_vdd_west``      west    (105, 361)      8.2            10.3
``u_pad_vdd_south0``    south   (1250, 105)     33.1           41.4
``u_pad_vdd_south1``    south   (1805, 105)     33.9           42.4
``u_pad_vdd_east``      east    (2618, 1278)    41.1           51.4
``u_pad_vdd_north``     north   (1321, 2618)    57.6           72.0
``u_pad_vss_west``      west    (105, 442)      9.9            12.3
``u_pad_vss_south0``    south   (917, 105)      30.2           37.7
``u_pad_vss_south1``    south   (1472, 105)     38.5           48.1
``u_pad_vss_east``      east    (2618, 1444)    38.6           48.2
``u_pad_vss_north``     north   (1402, 2618)    56.9           71.1
======================  ======  ==============  =============  ==================

The north pair carries a third of each rail and would carry 72 mA at 1.25
times the power, against the 50 mA per pad that the specification plans in
section 16.1. The west pair carries less than 10 mA (section 7).

Both rails are worst in the third logic channel of the west column, between
macro rows 5 and 6, on the clock rib that the trunk's level 3 feeds. The
worst VDD node belongs to a fill cell, so the table also names the worst
cell that draws current, which is the place the ``ir`` check reports.

====  ================  =======  ==================  =================================================
Rail  Drop (``full5``)  Share    Place (um)          What lies there
====  ================  =======  ==================  =================================================
VDD   7.31 mV           0.609%   (1025.8, 1553.6)    fill cell ``FILLER_312_1362`` beside the clock buffer
                                                     ``clkbuf_3_2__f_clock_rib_3_w1`` (sg13g2_buf_16),
                                                     7.31 mV at (1035.1, 1553.1)
VSS   8.00 mV           0.667%   (1086.6, 1550.2)    clock buffer ``clock_pad_291`` (sg13g2_buf_4) in the
                                                     delay chain of the rib ``clock_rib_3_w1``
====  ================  =======  ==================  =================================================

The macro rows are found in the DEF by master and instance name and are
grouped by their y origin, from the south. The drop of a row is taken over
the supply nodes of its two macros in the check's voltage files (the macro's
``VDD!``, ``VDDARRAY!`` or ``VSS!`` node and its Metal1 pin nodes along the
pin edge). The west macro is the worse one in every row but VSS of row 1.

===  ========================  ======  ==========  =========  ==========  =========
Row  Macros, west and east     y (um)  VDD worst   VDD mean   VSS worst   VSS mean
===  ========================  ======  ==========  =========  ==========  =========
1    ``g_hist[0]``, ``[6]``    522     4.79 mV     4.55 mV    5.51 mV     5.49 mV
2    ``g_hist[1]``, ``[7]``    779     6.17 mV     5.86 mV    7.05 mV     6.87 mV
3    ``g_hist[2]``, ``[8]``    937     6.18 mV     5.86 mV    7.02 mV     6.84 mV
4    ``g_hist[3]``, ``[9]``    1194    6.64 mV     6.26 mV    7.49 mV     7.18 mV
5    ``g_hist[4]``, ``[10]``   1353    6.62 mV     6.28 mV    7.47 mV     7.16 mV
6    ``g_hist[5]``, ``[11]``   1610    6.52 mV     6.29 mV    7.41 mV     7.17 mV
===  ========================  ======  ==========  =========  ==========  =========

The clock root is found from the ``clk`` pad cell (``u_pad_clk.u_cell``).
The one cell on its output net is the trunk start, ``trunk_clock_buf_0``, and
the root buffers are the drivers of the nets ``trunk_clock_*``, one trunk
buffer and a west and an east branch buffer at each of six levels. The pad
cell's own node drops 0.14 mV on VDD and 0.09 mV on VSS. The table gives the
drop of each level in run ``full5``, VDD first and VSS second.

=====  ======  ===============  ===============  ===============
Level  y (um)  Trunk buffer     West branch      East branch
=====  ======  ===============  ===============  ===============
0      446     3.63, 4.33 mV    3.48, 4.33 mV    3.40, 3.87 mV
1      718     5.81, 6.29 mV    4.98, 6.29 mV    4.98, 6.29 mV
2      1134    7.03, 7.35 mV    6.15, 7.35 mV    6.14, 7.35 mV
3      1550    7.28, 7.66 mV    6.53, 7.66 mV    6.53, 7.66 mV
4      1826    6.46, 7.67 mV    6.46, 7.67 mV    6.46, 7.06 mV
5      2151    5.91, 6.80 mV    5.92, 6.41 mV    5.91, 6.42 mV
=====  ======  ===============  ===============  ===============

Static drop is linear in the current, so every drop above grows by 1.25 at
1.25 times the power. The table compares the worst of each rail with the
specification's budget of 2% (24 mV). The rows' worst becomes 9.36 mV and
the root buffers' worst 9.59 mV. Each rail then carries 217.5 mA, within the
250 mA for which the grid is planned.

====  ==================  ========================  =======  ==========
Rail  Worst (``full5``)   At 1.25 times the power   Share    Budget 2%
====  ==================  ========================  =======  ==========
VDD   7.31 mV             9.13 mV                   0.761%   met
VSS   8.00 mV             10.00 mV                  0.833%   met
====  ==================  ========================  =======  ==========

The command above drew ``doc/images/ir_map.png`` from run ``full5``, at the
27 mV scale of ``ir_map_run22.png``. That picture has since been replaced by
the map of run ``full6`` (section 9). The worst node of each rail is
marked by a white cross and the trunk start by a cyan one. ``make ir-report``
writes the text report and the map at its own worst, 8.0 mV, into
``build/ir_report``. That map shows VSS highest along the west core edge and
both rails lowest at the south and east pads.

The script was seen to fail on bad inputs. A copy of the run with one voltage
value changed to ``1.19x``, and copies without the ``ir`` check in
``report.json``, without ``VSS.current.csv``, without the log's worst-drop
line and with a short line in ``instances.tsv``, each stopped with exit
status 2, and so did the run given the placed DEF of run 31, for example::

    ir_report.py: error: .../ir/VDD.voltage.csv:5000: unparsed line (could not convert string to float: '1.19x')
    ir_report.py: error: build/ref31/3_place.def is not the layout of the run (...eco/6_final.def)

A DEF without its ``NETS`` section stopped the same way, and a factor of 5
gave exit status 1 with both rails over the budget.

The following was not measured or rests on assumptions:

* The pads' own current (44.18 mW in the power check) is left out of the
  ``ir`` check, so the pad currents above carry the core alone. The bond
  wires and the package are not in the check, which holds every pin shape
  at the ideal supply.
* The current files give magnitudes without a sign. The sum across a pin
  shape's edge is still the pad's current, because current only leaves a
  source, and the sums match the core's current.
* The voltage files list one node for each SRAM supply pin and the macro's
  Metal1 pin nodes. The row figures come from those nodes, and the drop
  across a macro along its Metal4 supply pins is not shown.
* The scaling to 1.25 times the power keeps the workload's current map. A
  workload that loads the west column or the north strip harder would raise
  the drop there by more.
* The clock tree group holds the cells that drive clock nets. The power of
  the register clock pins stays with the registers, as in the power check.
* The activity comes from a run without cell delays, so glitch power is not
  counted. Dynamic drop and decoupling were not analysed.

9. Power virus figures of run full6
-----------------------------------

Sign-off run ``full6`` ran on the final layout, layout run 46, which was
built from a clean checkout and repeats layout run 44 with the same database
hashes. Every figure in this section comes from that run. The report and the
committed map were made by the command below, which passed every consistency
check of section 8::

    python3 scripts/ir_report.py build/signoff/rishikesh_sync \
      build/flow/results/ihp-sg13g2/rishikesh_sync/eco/6_final.def \
      --png doc/images/ir_map.png --full-scale 27

The table gives the power of the workload by group. The SRAM, clock and pad
groups equal the power check's macro (101.04 mW), clock (26.38 mW) and pad
(44.18 mW) figures.

==========================================  =========  ==========  ======
Group (run ``full6``)                       Cells      mW          Share
==========================================  =========  ==========  ======
SRAMs, 12 histogram macros                  12         100.41      39.8%
SRAM, derandomizer                          1          0.63        0.3%
Logic, registers                            9,830      74.63       29.5%
Logic, other cells                          159,576    6.34        2.5%
Clock tree                                  2,303      26.38       10.4%
Pads (not on the core rails)                310        44.18       17.5%
Total                                       172,032    252.57
Core rails, without the pads                           208.39
==========================================  =========  ==========  ======

The core draws 173.7 mA per rail at 1.2 V. The table gives each core supply
pad's current, and the five pads of each rail add up to the core's current.

======================  ======  ==============  =============  ==================
Pad (run ``full6``)     Side    Bond pad (um)   Current (mA)   At 1.25 times (mA)
======================  ======  ==============  =============  ==================
``u_pad_vdd_west``      west    (105, 361)      7.8            9.7
``u_pad_vdd_south0``    south   (1250, 105)     29.6           37.1
``u_pad_vdd_south1``    south   (1805, 105)     30.4           37.9
``u_pad_vdd_east``      east    (2618, 1278)    43.7           54.7
``u_pad_vdd_north``     north   (1321, 2618)    62.2           77.7
``u_pad_vss_west``      west    (105, 442)      9.5            11.9
``u_pad_vss_south0``    south   (917, 105)      27.7           34.6
``u_pad_vss_south1``    south   (1472, 105)     35.1           43.9
``u_pad_vss_east``      east    (2618, 1444)    40.6           50.8
``u_pad_vss_north``     north   (1402, 2618)    60.7           75.9
======================  ======  ==============  =============  ==================

The north pair carries more than in run ``full5`` (62.2 and 60.7 mA against
57.6 and 56.9 mA), and 77.7 mA on VDD at 1.25 times the power, against the
50 mA per pad that the specification plans. The west pair still carries
less than 10 mA.

The worst points have moved from the third west channel. VDD is now worst at
a clock buffer of the falling-edge tree at the trunk's top level, and VSS at
a fill cell beside a clock gate buffer near the west core edge. Both lie
outside the macro array.

====  ================  =======  ==================  =================================================
Rail  Drop (``full6``)  Share    Place (um)          What lies there
====  ================  =======  ==================  =================================================
VDD   7.39 mV           0.616%   (1356.9, 2157.9)    clock buffer ``clock_falling_5_w2_buf``
                                                     (sg13g2_buf_8), north of the array
VSS   8.23 mV           0.686%   (565.9, 1716.1)     fill cell ``FILLER_356_404`` beside the clock
                                                     buffer ``clkbuf_0_clock_gate_3_w2``
                                                     (sg13g2_buf_16), 8.23 mV at (566.2, 1715.7),
                                                     west of the array
====  ================  =======  ==================  =================================================

The table gives the drop of each histogram macro row. The west macro is the
worse one in every row on both rails.

===  ========================  ======  ==========  =========  ==========  =========
Row  Macros, west and east     y (um)  VDD worst   VDD mean   VSS worst   VSS mean
===  ========================  ======  ==========  =========  ==========  =========
1    ``g_hist[0]``, ``[6]``    711     5.26 mV     4.99 mV    6.03 mV     5.95 mV
2    ``g_hist[1]``, ``[7]``    968     6.28 mV     5.91 mV    7.17 mV     6.93 mV
3    ``g_hist[2]``, ``[8]``    1126    6.34 mV     5.92 mV    7.19 mV     6.91 mV
4    ``g_hist[3]``, ``[9]``    1383    6.84 mV     6.54 mV    7.69 mV     7.31 mV
5    ``g_hist[4]``, ``[10]``   1542    6.81 mV     6.55 mV    7.65 mV     7.36 mV
6    ``g_hist[5]``, ``[11]``   1799    6.61 mV     6.48 mV    7.51 mV     7.31 mV
===  ========================  ======  ==========  =========  ==========  =========

The ``clk`` pad cell drops 0.13 mV on VDD and 0.08 mV on VSS, and the trunk
start ``trunk_clock_buf_0`` 3.71 and 4.56 mV. The table gives the drop of
the root buffers at each level, VDD first and VSS second, with the y origin
of the level's trunk buffer. Their worst is 8.21 mV and their mean over both
rails 6.61 mV.

=====  ======  ===============  ===============  ===============
Level  y (um)  Trunk buffer     West branch      East branch
=====  ======  ===============  ===============  ===============
0      541     3.71, 4.56 mV    3.71, 4.22 mV    3.71, 4.28 mV
1      907     6.03, 6.90 mV    5.48, 6.90 mV    6.02, 6.90 mV
2      1323    7.23, 8.01 mV    6.71, 8.01 mV    6.71, 8.01 mV
3      1739    7.16, 8.21 mV    6.98, 8.21 mV    6.98, 8.21 mV
4      2015    6.80, 7.50 mV    6.45, 7.54 mV    6.45, 7.54 mV
5      2162    5.84, 6.99 mV    5.85, 6.71 mV    5.86, 6.73 mV
=====  ======  ===============  ===============  ===============

At 1.25 times the power each rail carries 217.1 mA, and the worst drops
scale as the table shows. Both stay well within the budget of 2% (24 mV).

====  ==================  ========================  =======  ==========
Rail  Worst (``full6``)   At 1.25 times the power   Share    Budget 2%
====  ==================  ========================  =======  ==========
VDD   7.39 mV             9.24 mV                   0.770%   met
VSS   8.23 mV             10.28 mV                  0.857%   met
====  ==================  ========================  =======  ==========

``doc/images/ir_map.png`` is now drawn from run ``full6`` at the 27 mV scale,
with the worst node of each rail marked in white and the trunk start in cyan.
The limits listed at the end of section 8 apply to these figures unchanged.


10. Power virus figures of run full9
------------------------------------

Sign-off run ``full9`` ran on layout run 69, the final layout since commit
32e2640, and ``scripts/ir_report.py`` read it in the same make.

==============================  ========  =========
Group (run ``full9``)           Cells     mW
==============================  ========  =========
SRAM, histogram                 12        100.41
SRAM, derandomizer              1         0.63
Logic, registers                9,830     74.18
Logic, other cells              155,826   5.64
Clock tree                      2,324     25.61
Pads                            310       44.17
Total                           168,303   250.64
Core rails (without pads)                 206.46
==============================  ========  =========

======  =========  ==========  ===========  =========  =========
Rail    West (mA)  South 0     South 1      East       North
======  =========  ==========  ===========  =========  =========
VDD     8.1        29.7        29.5         43.7       61.1
VSS     9.7        28.8        33.7         37.9       61.9
======  =========  ==========  ===========  =========  =========

The worst static drop is 7.99 mV (0.666%) on VDD at (472.3, 1440.2) um, by
the rib's clock buffer ``clkbuf_4_5__f_clock_rib_2_w2`` in the west strip,
and 8.28 mV (0.690%) on VSS at (686.4, 1383.5) um, by
``clkbuf_2_4_0_clock_rib_2_w2``, both outside the array to the west. At
1.25 times the power they become 9.98 mV (0.832%) and 10.35 mV (0.863%),
within the budget of 2% (24 mV). ``doc/images/ir_map.png`` is now drawn
from run ``full9``. The north pads still carry more than the 50 mA a pad
that the specification plans.


11. Current density of the grid
-------------------------------

The sign-off command's ``ir`` check solves each rail's grid as a resistor
network and writes every resistor's current (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``), but does not judge them. ``scripts/current_density.py``
does, and ``make current-density`` runs it after each whole sign-off run in
``make signoff``. It matches each resistor of the model to the special wire,
pin shape or via of its rail in the final DEF, scales its current by 1.25
(the specification's IR condition), and compares a wire's current per um of
width and a via's current per cut with the technology LEF's
``DCCURRENTDENSITY AVERAGE`` of that layer. A via array counts as its cuts,
and where the solver splits a large via into several resistors each cut
goes to its nearest resistor. A resistor that matches no shape, a short
current file, a missing file or a rail without resistors fails the check,
as does any ratio above 1.

The kit gives these limits for 105 °C: the SG13G2 Process Specification,
section 2.15 (Maximum Current Densities, 11 years at 105 °C), lists the
LEF's values, and its note on metal lines, contacts and vias gives their
basis (electromigration tests of the process qualification, under 0.01%
failures in 11 years at 105 °C). For lines narrower than 0.36 um (Metal1)
and 0.3 um (Metal2 to Metal5) the same section gives a fixed current
instead, which is above the per-width figure at every width that the grid
uses, so the check takes the lower one.

The first run of the check was on sign-off run ``full10`` (record "Whole
sign-off runs", section 8), which is layout run 69 built again from a clean
checkout of commit 2335043. Nothing is over its limit. The table gives the worst ratio of each layer at
1.25 times the power-virus power.

==========  ===========  ===========  ======  =================================
Layer       VDD ratio    VSS ratio    Limit   Worst place, worst rail (um)
==========  ===========  ===========  ======  =================================
Metal1      0.548        0.413        1       cell pin stub, (1161.0, 2340.3)
Via1-Via3   0.044        0.041        0.4     10-cut stack, (1345.3, 2347.4)
Metal2      0.022        0.023        2       north VSS pad pin, (1402, 2582)
Metal3      0.022        0.045        2       east VSS pad strap, (2434, 1444)
Metal4      0.073        0.075        2       SRAM supply pin, (2155.2, 1437.8)
Via4        0.136        0.088        0.4     SRAM pin via, (2181.7, 1230.7)
Metal5      0.091        0.096        2       macro grid strap, (2362.2, 1413.7)
TopVia1     0.092        0.087        1.4     (2172.7, 1231.4)
TopMetal1   0.406        0.454        15      via edge in the east ring, (2364.7, 1466.6)
TopVia2     0.196        0.324        10      north VSS strap, (1481.5, 2357.3)
TopMetal2   0.252        0.212        16      north VDD pad joint, (1332.8, 2439.9)
==========  ===========  ===========  ======  =================================

Units are mA/um for wires and mA per cut for vias. The worst Metal1 entries
are cell pin stubs of 0.26 um that the model ties into the rail; the rail
beside them is at 0.32. The worst TopMetal1 entry is a resistor on a via's
1.26 um edge inside the 16 um ring. Were every resistor of a split via a
single cut, the worst ratios would be 0.567 (Via4), 0.187 (TopVia1) and
0.589 (TopVia2). The ring and the joints between the supply pads and the
ring are part of the model and are judged with the rest: the worst
TopMetal2 ratio, 0.252, is the north VDD pad's joint.

The check was run once on bad inputs, and failed each time with exit 1:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - One Metal1 resistor raised to 0.300 mA
     - ``FAIL (VDD worst 1.442 on Metal1, 1 over ...)``
   * - The Via4 limit lowered to 0.01 mA a cut (``--limit Via4=0.01``)
     - ``FAIL (VDD worst 5.729 on Via4, 124 over; VSS worst 2.208, 77 over)``
   * - Two resistors moved off the grid
     - ``lies on no VDD shape`` and ``meets no VDD via``
   * - A VSS current file cut short
     - ``has 199999 resistors, and the solver's log gives 551390``

These ran on the grid files of the release 1.0 layout (run 48), which has
the same grid apart from the TopMetal1 offset.

The core supply pads were judged against what a pad can carry. The kit
gives no current rating for ``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``: the
IO library's documents and Liberty give no supply current, and the LEF gives
only geometry. The rating is therefore taken from the LEF's supply pin
shapes on the cell's core side, rails across the 80 um cell width, times
each layer's limit. The VDD pad has Metal3, Metal4 and Metal5 rails (80 um,
160 mA each), a TopMetal1 rail (80 um, 1,200 mA) and a 65 um TopMetal2
landing (1,040 mA). The VSS pad has the same rails without the TopMetal2
landing. Summed, that is 2,720 mA and 1,680 mA, if the cell's own via stack
joins the layers in proportion, which the LEF does not show. The layers
that the grid's straps take from the pad give a firmer figure: VDD leaves
each pad on the 65 um TopMetal2 landing (1,040 mA) and VSS on the TopMetal1
rail (1,200 mA). The narrowest strap, 41.6 um of TopMetal2 at the west VDD
pad, carries 665 mA. The table gives each pad's current from ``full10``.

=================  ============  ===============  ================  =========
Pad                Current (mA)  At 1.25 times    Capacity (mA)     Ratio
=================  ============  ===============  ================  =========
VDD west           8.08          10.1             665 (strap)       0.015
VDD south 0        29.71         37.1             1,040             0.036
VDD south 1        29.46         36.8             1,040             0.035
VDD east           43.69         54.6             1,040             0.053
VDD north          61.09         76.4             1,040             0.073
VSS west           9.70          12.1             1,200             0.010
VSS south 0        28.81         36.0             1,200             0.030
VSS south 1        33.69         42.1             1,200             0.035
VSS east           37.92         47.4             1,200             0.040
VSS north          61.92         77.4             1,200             0.065
=================  ============  ===============  ================  =========

Every pad is under 8% of its rating, so no pad was moved and the grid was
not changed. The north pair's 76 and 77 mA exceed the 50 mA a pad of the
specification's plan, which is a share of the current, not a limit of the
cell.

Not covered by the check:

* The inside of the pad cells. The model joins all layers of a pad's supply
  pin without a resistor, so the cell's own metal between the bond pad and
  its rails is neither modelled nor judged.
* The SRAMs' internal grid. Their supply pins are judged.
* Signal nets, and the IOVDD and IOVSS rings of the pad ring.
* AC, RMS and peak limits. The kit gives only average DC limits, and the
  check judges the static solution.
* The slow corner's 125 °C. The limits hold at 105 °C, and the kit gives no
  derating. The worst real ratio, 0.45 in TopMetal1, leaves a wide margin.
* Resistors side by side across one wide strap or ring are each judged with
  the whole width. By the pads' whole currents, one 16 um TopMetal2 ring
  segment carrying the largest pad's 77.4 mA would be at 0.30.
* Contacts, which the model leaves out.


12. Release 1.2
---------------

Sign-off run ``full12`` (layout run 71) measured the power virus at
250.69 mW, 206.52 mW without the pads, and a static drop of 7.99 mV
(0.666%) on VDD and 8.30 mV (0.692%) on VSS, 9.99 and 10.38 mV at 1.25 times
the power. The pads' currents are those of section 11 to 0.1 mA, and the
current density check gives the same worst ratios (0.548 on VDD in a
Metal1 pin stub, 0.454 on VSS in the TopMetal1 ring), with nothing over.
The ECO level's run ``eco1-b`` gives 250.72 mW, the same drop to 0.01 mV
and the same ratios: its 40 cells draw too little to move the grid's
currents, and its line test, which never runs under the power virus, adds
only pad power at the IO supply (integration notes, section 8).
