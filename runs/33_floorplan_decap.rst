.. ===========================================================================
.. 33_floorplan_decap.rst : floorplan for routing, decap and fill margin
.. ===========================================================================

Runs 33 to 47: floorplan for routing, decap and the fill margin
===============================================================

Run 31 left 1,243 tracks of overflow after the first global route, and the
detailed router had to clear it. These runs took the floorplan to a global
route that ends almost clean, put decoupling cells into the layout and made
the last repair allow for the metal fill. Runs 33 to 40 went from the
floorplan to global routing in ``build/flow``, runs 42, 43, 45 and 47 in a
second flow folder (``build/flow_exp``), and runs 41 and 44 through
``make gds``. Run 46 is ``make signoff`` on a clean checkout. Every layout run is deterministic at its thread count: run 41
repeated run 38's global route to the track.

1. Where run 31 overflowed
--------------------------

Global routing was run again on run 31's clock-tree database with the same
settings (run 31a), and once more with the port nets taken out (run 31b).
``scripts/congestion_map.py`` sorts the congestion report's gcells by the
floorplan's areas and draws them over the macros. The layer figures are the
router's final table of its first pass.

==========================  ===============  ===============  ===============
Area (gcells / overflow)    Run 31a          Run 31b          Run 44
==========================  ===============  ===============  ===============
Pad ring                    635 / 645        22 / 30          0 / 0
Column gap                  163 / 391        216 / 529        0 / 0
Over the macros             56 / 57          186 / 187        1 / 1
Channels                    5 / 6            9 / 11           0 / 0
South strip                 17 / 35          37 / 59          0 / 0
North strip                 1 / 1            0 / 0            1 / 1
West strip                  34 / 83          37 / 115         5 / 8
East margin                 2 / 2            20 / 20          0 / 0
Total                       913 / 1,220      527 / 951        7 / 10
==========================  ===============  ===============  ===============

==========================  ===============  ===============  ===============
Layer, first pass           Run 31a          Run 31b          Run 44
==========================  ===============  ===============  ===============
Metal2                      325              454              3
Metal3                      9                10               0
Metal4                      222              280              6
Metal5                      173              4                0
TopMetal1                   491              203              2
Total                       1,220            951              11
==========================  ===============  ===============  ===============

Three causes showed in run 31a.

- Half of the overflow sat in the pad ring, one track on each gcell between
  a bond pad and its pad cell. Each port net joins its bond pad to the pad
  cell's pin by abutment, but global routing still led it across the pad
  cells, where no track is free. ``flow/route_pre.tcl`` now marks the 76
  port nets special, which both routers leave alone, and
  ``flow/finish_ports.tcl`` makes them plain nets again before the final
  DEF. Timing still sees them (checked on run 31's database: the paths from
  ``hit_in[3]`` and to ``dout[3]`` keep their slack).
- The SRAMs take every layer up to Metal4, so the array is a wall to
  vertical wires below TopMetal1. Every net between the south strip (register
  file, SPI, MBIST, reset tree) and the three channels climbed through the
  50 um column gap, which also holds the clock trunk, or over the bottom row
  on TopMetal1. Run 31b shows it once the pad ring is out of the way.
- The bottom row stood beside the keep-out, so the west front ends reached
  the south strip only through the 13 um between the keep-out's corner and
  the first macro.

2. Floorplan changes
--------------------

The table gives each run's change and global routing's overflow, after the
first pass and at the end of the stage (after repair and power recovery).

===  ==============================================================  ======  =====
Run  Change                                                          First   Final
===  ==============================================================  ======  =====
33   port nets special; column gap 110 um; west column 60 um          277     177
     clear of the keep-out
34   west column 120 um clear of the keep-out                         89      33
35   soft blockage beside the keep-out; control strip starts at       97      72
     the west column's line
36   array 60 um clear of the keep-out east and north (south strip    109     98
     330 um); reset tree's root found through split buffers
37   clearance 80 um                                                  57      111
38   each channel's registers of the register file join its front     32      25
     end
39   blockage beside the keep-out raised to the array's bottom        57      57
40   front end's record and engine registers join their channel and   1,524   1,549
     engine (taken back)
41   run 38's floorplan through ``make gds``; stopped at the decap    32      25
     hook (a variable outside its procedure)
42   west strip starts level with the array's bottom halo             11      10
43   soft blockages 20 um deep at the 12 channel mouths (taken        16      33
     back)
44   run 42's floorplan through ``make gds``                          11      10
45   TopMetal1 straps 6 um wide in place of 10 um (taken back)        82      92
47   run 44's floorplan with the trunk in the middle of the gap       13      92
     (taken back)
===  ==============================================================  ======  =====

The register-file change of run 38 took the channel registers (enable, taps
and their clock gate) out of the south strip. Until then they joined the
control logic through their write bus, and each of the 48 channels pulled a
bundle of wires from the south strip to its front end. Run 40's assignment
of the front end's record and engine registers to units spread the hit
streams of the north channels across the north and west strips and was taken
back. The soft blockages at the channel mouths (run 43) and the narrower
TopMetal1 straps (run 45), whose via stacks take 10 um of Metal2 to Metal5
at every row, did not lower the overflow.

Run 44 ends global routing with 10 tracks of overflow in 7 gcells, each one
or two tracks over: three at the west mouth of the top channel, where a
TopMetal1 strap pair stands at the array's edge, the others in the west
strip and over a macro. The target of no overflow is not met here, and the
detailed router cleared the rest (0 violations); runs 49 to 67 met it (record
"Runs 49 to 69: the west strip's routes and a global route without
overflow"). The congestion pictures
are ``doc/images/congestion_run31.png`` (run 31a) and
``doc/images/congestion_run44.png``.

The clock tree's planning hook (``flow/cts_plan.tcl``) puts the trunk
midway between the two columns' inner edges, but it starts each edge's
search from the opposite core edge and takes the larger or smaller value the
wrong way round, so the trunk lands midway between the core's edges. With
the array centred on the die, as in run 31, the two were the same place. In
run 44 the trunk runs at x 1,361.5 um, the ``clk`` pad's middle, over the
east end of the west column and 51 um west of the gap, with its buffers in
the channels there. The clock report and sign-off pass with it (insertion
2.62 ns, skew 0.31 ns at the slow corner), and the specification, section
15, describes the tree as built. Run 47 repeated run 44's floorplan with the
hook mended, which put the trunk at x 1,467.7 um in the middle of the gap:
global routing then ended with 92 tracks of overflow (13 after its first
pass), against 10 with the trunk at the pad's middle, because the trunk and
its side buffers take the gap's tracks from the nets that climb through it.
The trunk's place at the pad's middle is the better one on this floorplan.
Commit e0b6b38 mended the hook: it finds the gap's edges and reports them,
and places the trunk on the core's middle line by choice. Its clock-tree
DEF of run 44's floorplan is the same to the byte as runs 44 and 48.

3. Decoupling cells
-------------------

``flow/decap.tcl`` (``PRE_DETAIL_ROUTE_TCL``) places ``sg13g2_decap_8``
cells before detailed routing, where the kit's cells stay clean. They take
the middle half of each free gap of the rows in the engines' channels, the
front-end strips, the control strip and a box from the ``clk`` pad to 100 um
past the first trunk buffer, keeping two sites free at each end of a gap.
The other half stays free for the repairs after routing. The placement
guides leave their boxes on the block as properties, since the guides
themselves are removed before the clock tree. ``remove_fillers`` would take
the decap cells too, so the last repair removes only the plain fillers.

``scripts/decap_capacitance.sp`` simulates the kit's cells at 1.2 V and
27 °C with the typical models: 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4``. Run 44 placed 22,501 cells, 798.8 pF between VDD and
VSS, which each rail sees alike. The router left 0 violations and 0 antenna
violations with them in place.

4. Fill margin in the last repair
---------------------------------

The record "Metal fill and timing margin" measured on run 31 that the fill,
modelled as grounded shapes, takes setup from +0.116 to -0.120 ns. The last
repair now reads the slow corner's wires from that extraction. ``make gds``
fills the routed layout, runs ``scripts/fill_timing.py`` against the
sign-off timing run of it, and hands the extraction with fill to
``flow/eco.tcl`` (``ECO_FILL``), which repairs setup on it and hold on
sign-off's own fast-corner wires. After the last repair the layout is filled
again, and ``make signoff`` runs the same script against the whole sign-off
run with ``--require-met``, which fails where any slack with the fill is
below 0.
