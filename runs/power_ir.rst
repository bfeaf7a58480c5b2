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
on the clock rib of the third west channel, about (1,035, 1,553) um, and
``doc/images/ir_map.png`` is drawn from that run's ``ir`` check at the same
27 mV scale as the maps above. The reset and scan enable trees, the hold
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
* Current density is not judged by the check. A rough check with the
  narrowest wire of each layer puts the new grid's Metal1 rails at
  0.39 mA/um (limit 1 mA/um) and TopMetal1 and TopMetal2 under 3 mA/um
  (limits 15 and 16). With the grid of run 22, a Metal1 rail beside the
  north VDD pad carried 1.7 mA/um. Vias were not checked against their
  per-cut limits.
* Dynamic drop, decoupling and the slow corner's leakage were not analysed.
