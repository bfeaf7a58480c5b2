.. ===========================================================================
.. 49_west_strip_routing.rst : global routing without overflow
.. ===========================================================================

Runs 49 to 69: the west strip's routes and a global route without overflow
============================================================================

Layout run 44 ended global routing with 10 tracks of overflow in 7 gcells,
at the west mouths of the channels, in the west strip and over a macro. These
runs found what crowds the west strip and took global routing to its end
with no overflow (run 67). Runs 49 to 67 went from the floorplan to the end
of the global-route stage, each in a checkout of its own with its own build
folder, at 8 threads (run 66 at 4 threads, which gave run 67's floorplan the
same result to the track). Runs 49 to 66 were made on commit 2e97ca0 with the
change in ``runs/patches/NN.patch`` (``git apply`` on that commit repeats
them). Run 67 was made with the experiment's form of the change, and the
flow of commit d996f98, which writes it out cleanly, gave the same
clock-tree DEF to the byte and the same global route. Runs 68 and 69 are
``make signoff`` on clean checkouts of commits b3e2d11 and 32e2640.

Overflow is given twice: after the stage's first full route, and at the end
of the stage, after the repairs of design rules, setup and hold, each of
which routes the changed nets again. The end figure is what detailed routing
starts from.

1. What crowds the west strip
-----------------------------

``scripts/route_cut.py`` counts the global-route guides that cross a
horizontal line on the vertical layers (Metal2, Metal4, TopMetal1), by area,
and sorts the crossing nets by the endpoints that they reach through buffers
and inverters. The SRAMs take every layer up to Metal4, so over the array
only TopMetal1 runs north and south, and the 340 um between the core's west
edge and the west column carry the rest: the front-end strip (the 24 west
channels' slices, 174 um) and the band between it and the column (156 um).

==========================================  ===============  ===============
Line y = 1,700 um, run                      44               67
==========================================  ===============  ===============
Front-end strip, tracks M2/M4/TM1           209/248/14       93/91/5
Band, tracks M2/M4/TM1                      223/270/17       146/180/9
Band, tracks a micron                       3.1              2.0
Nets across the west strip                  899              483
  serving north channels, east engines      263              35
  serving west channels, west engines       305              154
  control logic                             44               53
  other, local wiring included              258              223
  added by the stage's repairs              29               18
==========================================  ===============  ===============

Metal2, Metal4 and TopMetal1 offer 3.6 tracks a micron after the router's
reserve (1.46, 1.77 and 0.37), about 3.2 once the straps' lines and via
stacks are taken off. In run 44 the band used 3.1 at y = 1,700 um and 2.3
to 3.1 from the array's bottom to its top. Three groups of cells caused
most of it:

- The record registers of the 48 channels (``u_fe.record_hit``,
  ``u_fe.record_fine``) belong to no unit, and the placer put all of them in
  the band, the north channels' too. Each north channel's hits came down
  the west strip to its record registers and went back up to the
  zero-suppressor north of the array: 263 of the 899 nets at y = 1,700 um
  and 315 of 739 at y = 1,900 um served the north channels or the east
  column's engines.
- The register file's readback multiplexers, about 700 unnamed cells (566
  of them ``sg13g2_a22oi_1``), touch one or two engines' read data and the
  register file's select lines. 537 of them stood in the band, most at the
  channels' west mouths, and led every engine's 32 raw read-data bits out
  through the mouths.
- The logic between the records and the zero-suppressor (358 cells) touches
  front ends and the zero-suppressor and stood in the band and at the
  array's north-west corner.

A TopMetal1 strap pair stood on the west column's edge (x 682.5 to
707.5 um), and its via stacks took Metal2 to Metal5 tracks at every row
just where the wires between the south strip and the north pass the array's
corners: the last two overflowing gcells of run 66 lay in the stacks'
column.

2. Runs
-------

===  ===============================================================  =====  ===
Run  Change on commit 2e97ca0                                         First  End
===  ===============================================================  =====  ===
44   (reference, release layout)                                      11     10
49   TopMetal1 pairs from 53 um: none within 25 um of a column's      17     56
     west edge
50   run 49 with the trunk in the middle of the gap                   16     66
51   30 um hard blockage along the west column's west side            23     25
52   run 51, global route again from scratch after the repairs        23     31
53   run 44, global route again from scratch after the repairs        11     21
54   array 60 um further east (west column 140 um from the keep-out)  32     25
55   array 40 um further east                                         60     109
56   run 44, global routing blind to timing (critical nets at 0 %)    5      31
57   run 44 with 300 congestion iterations (same route as run 44)     11     10
58   run 56 with via stacks of 5 cuts from Metal1 to TopMetal1        27     59
59   run 44 with via stacks of 5 cuts                                 10     10
60   readback multiplexers join their engine (409 cells)              13     43
61   run 60 with run 54's array                                       54     51
62   run 60, north channels' record registers in their front ends     82     93
63   TopMetal1 pitch 113.4 um                                         104    107
64   run 63 with run 60's guides                                      25     25
65   run 60 with run 56's routing                                     21     32
66   run 62, logic between records and zero-suppressor joins it       3      2
67   run 66 with run 49's straps (commit d996f98)                     2      0
===  ===============================================================  =====  ===

The changes that widen the band or free tracks alone (runs 49, 51, 54, 55,
59, 63) moved the overflow rather than removing it: the band's wires hug the
array's edge, and each change's new placement put its hot spots elsewhere,
at the channels' mouths or the array's corners. Routing blind to timing
(run 56, ``-critical_nets_percentage 0``) halved the first route's overflow, but the repairs' incremental
routes brought it back. Routing again from scratch after the repairs (runs
52, 53) ended worse than the stage's own incremental routes. With
``-congestion_iterations`` at 300 (run 57) the router still stopped at the
26th extra round, at its first round without gain, as it does at 100.

Run 60's rule took the readback multiplexers into their channels and
removed the overflow at the mouths at the first route; the crowding moved to
the array's north-west corner, where the band turns into the
zero-suppressor's area. Moving the north channels' records into their
front ends as well (run 62) cut the nets across the west strip at
y = 1,700 um from 899 to 726, those of the north channels from 263 to 133,
but left the logic between the records and the
zero-suppressor in the band, with its wires now running up to the
north strip; run 66 put that logic with the zero-suppressor and ended with
2 tracks, both in the column of the TopMetal1 pair on the west column's
edge. Run 67 moved the pairs off the edge and ended global routing with no
overflow.

3. Run 67
---------

The floorplan of run 67 is that of run 44 with three placement rules and
one grid offset (``flow/placement_guides.tcl``, ``flow/pdn.tcl``):

- the record registers of channels 24 to 47 join their channel's front end,
  in the north strip;
- an unnamed cell that touches the engines of one channel and nothing else
  but the control logic joins the lower engine (403 cells);
- an unnamed cell that touches only front ends and the zero-suppressor
  joins the zero-suppressor (646 cells); 876 cells belong to no unit
  (1,659 in run 44);
- the TopMetal1 strap pairs start 53 um from the core's west edge instead of
  10 um: the pair nearest the west column stands 25 um clear of its halo,
  the others over the macros and in the gap.

Global routing: 2 tracks after the first route (both on Metal3, in the
array's south-west corner beside the bottom row's halo), 9 after the design-rule repair, and none after the setup
and hold repairs and at the end of the stage. The router's congestion
report then keeps the markers of the earlier route (GRT-1279);
``scripts/congestion_map.py`` reads the log to tell the two apart. Setup
slack after the stage's repair was +0.617 ns (run 44: +0.501 ns).

4. Runs 68 and 69
-----------------

Run 68 is the layout that ``make signoff`` built from a clean checkout of
commit b3e2d11, with global routing as in run 67 (no overflow at the end of
the stage) and 0 violations after detailed routing. Its whole sign-off
``full8`` ended in SIGNOFF FAIL, with 27 checks passed, the mutant check
open as listed, and the DRC check failed on one marker:

::

    FAIL  drc          3 of 4 items passed, 1548 s
            fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.' at (1361.50, 1361.50) in rishikesh_sync
    PASS  lvs          24 of 24 items passed, 1919 s

The metal fill had taken Metal5 to 61.16% of the die: 31.83% drawn and
29.33% fill, against 32.71% and 25.98% (58.69%) on the release layout, run
48. The new floorplan leaves more free Metal5 where the routes moved, and
the fill's 4.8 um squares filled it. Commit 32e2640 gives Metal5 fill bars
no wider than 1.2 um; on run 68's routed layout that fill gives 23.30%, and
Metal5 55.13% in all.

Run 69 is ``make signoff`` on a clean checkout of commit 32e2640, and
``full9`` its whole sign-off (record "Whole sign-off runs", section 7).
Run 69 repeats run 68 up to the routed layout (global routing ends with no
overflow, the detailed router with 0 violations); its fill takes Metal5 to
55.1%. ``full9`` ends in SIGNOFF OPEN with 28 checks passed, the lock check
among them, and the mutant check as the only open item. Against the release
layout (run 48, sign-off ``full7``):

=====================================  ================  ================
Figure                                 Run 48            Run 69
=====================================  ================  ================
Global-route overflow, end of stage    10                0
Setup, slow corner                     +0.274 ns         +0.235 ns
Hold, all modes and corners            +0.052 ns         +0.050 ns
Setup and hold with the fill           +0.175, +0.037    +0.084, +0.023
Signal wire length                     4.88 m            4.06 m
Power virus, typical corner            252.6 mW          250.6 mW
Static drop, VDD and VSS               0.616%, 0.686%    0.666%, 0.690%
Clock insertion and skew, slow         2.62, 0.31 ns     2.57, 0.29 ns
Decap cells                            22,501            23,257
Metal5 of the die, with fill           58.7%             55.1%
=====================================  ================  ================

The congestion map of run 69 (``doc/images/congestion_run69.png``, ``make
congestion``) shows no overflowing gcell at the end of global routing.
