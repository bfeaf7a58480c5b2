.. ===========================================================================
.. 72_spare_cells.rst : spare cells, the data-net slew limit and extra rules
.. ===========================================================================

Runs 72 to 74: spare cells, the data-net slew limit and the full rule deck
==========================================================================

Release 1.3 changes the base's layout in three ways. Clusters of spare cells
are placed for later metal-only changes (``flow/spare_cells.tcl``), the
flow's repair holds every data net to a slew limit of 1.0 ns at the slow
corner (``flow/slew_limit.tcl``), and the core supply pads' straps are drawn
as stripes, which the kit's extra DRC rules want. The RTL, constraints, pad
ring, grid, macro placement and clock plan are release 1.2's. Runs 72a to
72h were judged at global routing, runs 72, 73 and 74 were taken to GDS, and
run 74w ran run 74's last repair again with the readout window (section
6). Release 1.3's release run built layout run 75 from commit f09c4ef,
which repeats run 74w (record "Whole sign-off runs", section 11). Section
7 finds why global routing of runs 73 to 75 ended over its reserve and
takes the reserve off TopMetal1 (runs 75t and 75u). A release run on
commit d4e4be7 built layout run 76 so; its base closed global routing,
but ECO 1 on it (run E5) moved more nets than its goal allows, and commit
561dcc3 gave the reserve back. Section 8 tries two ways to set the reserve
on TopMetal1 other than layer-wide (runs 77 and 77b, ECO 1's stage on run
77 as run E6) and one placement of the readback's gates (run 78); none was
taken. Section 9 leads the array's nets to the column gap by placement
(runs 79 and 79b); neither was taken.

1. Extra rules on release 1.2
-----------------------------

The kit's extra rules had never run on the chip. ``signoff run --only drc``
with ``decks.extra_rules`` at the command's default ran them on release
1.2's final GDS of both levels, each in its own output folder, at 4 cores:
863 KLayout rules in all (main, density, wells, front and back end, and six
parts of the maximal set).

=====================  ============  ========  =============================================
Level                  Time          Markers   Rules with markers
=====================  ============  ========  =============================================
base (run 71)          3,449 s       10        ``Slt.c.TM1`` 3, ``Slt.c.TM2`` 7
ECO 1 (run E2)         3,504 s       10        the same 10
=====================  ============  ========  =============================================

The longest part of the maximal set runs on one core and took 3,240 s; the
others took 380 to 880 s each, the main rules 534 s and the density rules
922 s. Every marker sits where a core supply pad's strap leaves the pad for
the supply ring (for example (917.0, 332.7) and (1250.0, 313.0) um on the
south side): a single 60 um wide strap of TopMetal1 or TopMetal2, wider than
the 30 um that the rule allows without a slit outside the pad. The straps
are the design's own shapes (``flow/pad_straps.tcl``), so the fix is in the
layout. Each strap is now drawn as two stripes of 27 um with 6 um between
them, and no marker is inside a kit cell. The 1,034 ``Pad.fR`` markers where
each bond pad meets its I/O cell are inside the kit's cells, and the command
notes them and does not count them, as on every run before.

2. Spare cells
--------------

The stage runs on the first global placement, before the chains and the
scan-enable tree are built, and places each cluster as fixed cells in two
abutting rows of 42.7 um. Its regions come from the placement guides. Run
72 placed one cluster for each 800 logic cells and one for each 300 um of the
east margin, 44 clusters of 1,012 cells. The first map of ECO 1 onto them
(on run 72's placement) left 11 gates with no spare within 150 um: six of
the output data path's OR gates, where up to six registers gather below the
derandomizer, and five of the register file's decode gates in the control
strip, which had four clusters over 1,500 um. Run 73's rules follow from
that:

- One cluster per 150 um of the output data registers' span on the east
  margin (10 clusters).
- In the control strip and the readout, more clusters until every flop
  there has one within 150 um (4 to 14, and 9 to 19).
- Coverage of every region at 150 um was tried at the first placement and
  gave 112 clusters (97 at 175 um, 90 at 200 um), about 9% more cells, and
  was not taken.

ECO 1 rebuilt on run 73 and mapped onto its 69 clusters (``make
eco-spare-map``) left two gaps, the register file's write and read address
decodes, 173 and 278 um from their loads. Each decode is a NOR of four
address bits beside an AND of four, which take more NOR and AND gates in one
place than a cluster holds, and the clusters beside the address registers
were used by the neighbouring gates. Two tries on the first placement left
two gaps each (one cluster per 400 logic cells in the two regions, 75
clusters; reach 110 um, 84 clusters). Run 74 asks for two clusters within
150 um of every flop of the control strip and the readout (25 and 33
clusters, 94 in all), and ECO 1 on it maps with no gap, the worst gate
127 um from its loads.

=============  =======  ========  ========  ========
Region         Logic    Clusters  Clusters  Clusters
               cells    run 72    run 73    run 74
=============  =======  ========  ========  ========
west           5,351    7         7         7
north          5,517    7         7         7
channel1w-3e   1,306-   2 each    2 each    2 each
               1,381
south          2,954    4         14        25
readout        6,890    9         19        33
east           (guide)  5         10        10
total                   44        69        94
=============  =======  ========  ========  ========

Run 74 holds 94 clusters, 2,162 cells: 1,598 logic cells and 564 tie
cells, 188 of them spare flops, each on a leaf of its clock, reset and
scan-enable trees. The chains keep their 1,227 and 1,228 flops. The spares
and the slew repair's buffers took free sites from the decoupling cells,
which fell from 824.8 pF (run 71) to 767.7 pF on run 73, under the 800 pF
of the plan. They now take the middle 56% of each free gap rather than half,
and run 74 holds 24,638 of them, 874.6 pF.

3. The data-net slew limit
--------------------------

The worst setup path of release 1.2 spent 3.05 ns in two gates whose
outputs rose in 1.68 and 1.22 ns, which repair left because the path met
timing. The specification now limits every data net to 1.0 ns at the slow
corner (section 12), and the flow sets that limit with
``set_max_transition`` before its slew repairs. Where the limit is set
decides what it costs, as the runs below show. Overflow is global routing's
last count over the pin-access reserve, in tracks.

=====  ========  =========================================  ==========  ==========  ========
Run    Clusters  Limit, set where                           Placement   Tree        Overflow
                                                            setup       setup
                                                            buffers     buffers
=====  ========  =========================================  ==========  ==========  ========
71     none      none (release 1.2)                         612         314         7
72     44        0.7 ns, before placement's repairs         3,779       10          435
72a    44        none                                       908         0           1
72b    44        0.7 ns, before the tree's setup repair     908         3,654       228
72c    44        0.7 ns, after each setup repair            908         0           144
72d    44        1.0 ns, as run 72                          2,646       279         65
72e    69        none                                       927         102         6
72f    69        1.0 ns, as run 72c                         927         281         18
72g    69        0.7 ns, as run 72c                         927         319         32
72h    69        1.0 ns, after the tree's setup repair      927         102         21
73     69        1.0 ns, as run 72c, striped straps         998         266         11
=====  ========  =========================================  ==========  ==========  ========

Set before a setup repair, the limit made that repair string three to
four times its buffers (run 72: 3,779 against 612), which crowded the
channels of the west column, and global routing ended 435 tracks over. Set
after each setup repair, the slew repair that follows it adds about 1,000
buffers at placement, 540 after the tree and 200 after global routing at
1.0 ns (run 73), and about twice that at 0.7 ns. The limit of 1.0 ns was
taken: it is a seventh of the 7.102 ns period, and it clears both gates of
release 1.2's worst path. On run 73 the placement's slew repair found 288
nets over, the tree's 204 and global routing's 51.

The slew of every data net at the slow corner, from ``make slew-report`` on
sign-off's parasitics of the final layout, is given below for run 71
(``full12``) and runs 73 and 74. Nets that the functional mode's case
analysis holds constant (the scan enable's and test mode's, which switch
only under the 50 ns shift clock) are counted apart: 1,544, 1,593 and 1,593,
worst 1.46, 1.58 and 1.45 ns.

=================  ==========  ==========  ==========
Slew, ns           Run 71      Run 73      Run 74
=================  ==========  ==========  ==========
0 to 0.25          30,131      30,986      30,906
0.25 to 0.5        3,652       4,774       4,503
0.5 to 0.75        1,158       1,831       1,863
0.75 to 1.0        741         179         208
1.0 to 1.5         532         1           0
1.5 to 2.0         64          0           0
2.0 to 2.5         2           0           0
over 1.0           598         1           0
=================  ==========  ==========  ==========

The one net over 1.0 ns on run 73 (1.026 ns) is driven by a ``buf_1`` that
the last repair added 253 um from its load. Its wire had no parasitics when
the repair chose it. A 10% margin in that repair left the same case
(1.033 ns, run 73a, the last repair again on run 73's routed layout). With
``buf_1`` kept out of the last repair, the same rerun (run 73b) ended with no
net over the limit and every timing item of sign-off passed (setup
+0.274 ns, hold +0.050 ns), and run 74 was built so.

4. Global routing before and after the spares
---------------------------------------------

``make congestion`` gives 7 tracks for run 71 without spares, 1 for run 72a
with 44 clusters and 6 for run 72e with 69, both without the slew limit, so
the spares cost global routing nothing that the count shows beyond its
run-to-run spread. The slew repair adds the rest: runs 73 and 74 end 11
tracks over in 11 gcells, all with free tracks, where run 72e ended at 6.

============  ======  ======  ==========  ========
Area          Run 73  Run 74  Run 74,     Run 74,
              gcells  gcells  horizontal  vertical
============  ======  ======  ==========  ========
over macros   3       7       0           7
channels      6       1       1           0
south strip   1       3       1           2
west strip    1       0       0           0
============  ======  ======  ==========  ========

On run 74 the seven over the macros are single tracks of TopMetal1, the
only vertical layer there, at gcells whose capacity is 1 or 2 between the
supply straps. The south strip's three lie at the west column's south-west
corner (x 705.6 to 763.2 um, y 691.2 to 705.6 um), beside run 71's gcells
there, which the clusters keep clear of. On run 73 three were horizontal at
the west mouths of the west column's channels (x 712.8 um, one over 22 or
23 tracks), where the hit streams from the west strip and the slew repair's
buffers meet. Detailed routing clears them all. The count is above run 71's
7 tracks, and three placements of the limit were tried against it (runs
72b, 72c and 72h, with 72d, 73 and 74 at 1.0 ns); the best with the limit,
11 tracks, was listed open with this cause. One more variant (run 74x,
taken to global routing in a scratch copy of commit 6b4ddf2) set a region
adjustment of 0 on TopMetal1 over each macro, on the reading that the
reserve rounds a gcell's two tracks down to one there. It ended 46 tracks
over, 36 of them at gcells over the macros that still had a capacity of
one, and the variant was not taken. That run was first read as refuting
the reading; section 7 shows that the region adjustment never lifted the
layer's reserve (its resource table gives TopMetal1 74,960 tracks, 196
fewer than run 74's 75,156), so run 74x did not test it, and that the
layer's reserve is the cause.

Layout run 75 of the release ends global routing over the same 11 gcells
as run 74, on the same nets. Read from its global-route database, the
nine vertical ones (the table above sorts them by the area each gcell lies
in) are where nets cross the edges of the west column's macros: four over
the south edge of ``g_hist[0]``'s macro (x 979 to 986 um), where an
``and4_1`` in the south strip takes an input from channel 1, one at the
column's south-west corner, three at the north edge of ``g_hist[4]``'s
macro and one at that of ``g_hist[5]``'s. Their nets run from the channels to the
south strip or the readout, or along the column: the BIST address that
reaches the collars of ``g_hist[2]`` to ``g_hist[5]`` (``net21160``), a
collar's fail flag and the readback gates' inputs; on all but one of the
pairs one net is driven by a buffer that a slew repair put in
(``load_slew*``). Each of those gcells
leaves these nets one TopMetal1 track between the supply straps. Leading
such nets through the column gap, which the soft blockage keeps free for
wires that climb past the array, or keeping their buffers on the side of
the macro where their loads are, was the next step planned. Neither was
tried yet. Section 7 finds the cause in the reserve on TopMetal1; taking it
off closed global routing but cost ECO 1 its goal on rerouted nets, and it
was given back.

5. Sign-off of runs 73 and 74
-----------------------------

Run 73 was signed off whole in the working tree (``full13a``), and run 74,
built by ``make gds`` in a clean clone of commit 067932d, with the
configuration of commit f96b2d0 (``full13b``). Both end in SIGNOFF FAIL with
28 checks passed: the mutant item is open as before (25 of 30), and
``record`` fails because cell area and wire length moved more than 2% from
release 1.2's recorded figures, which the release run's ``--record``
replaces. DRC ran the main, density and extra rules with no marker (3,953 s
and 4,112 s at 8 cores), so the striped straps cleared ``Slt.c``. LVS, the
structure check with no ``[[allow]]`` entry for the spares, the equivalence
and rtl checks with the 188 spare flops, and the electrical check with tie
nets of at most 8 pins all passed.

=========================================  ==========  ==========  ==========
Figure                                     Run 71      Run 73      Run 74
=========================================  ==========  ==========  ==========
Setup, register to register, slow          +0.212      +0.538      +0.321
Setup, output port, slow                   +0.333      +0.241      +0.098
Hold, every mode and corner                +0.050      +0.050      +0.047
Setup and hold with the fill               +0.161,     not run     +0.249,
                                           +0.027                  +0.031
Power, mW                                  250.7       253.0       253.0
IR drop, VDD and VSS                       0.67%,      0.70%       0.62%,
                                           0.69%       (worst)     0.70%
Clock skew, ``clk`` slow, ns               0.288       0.383       0.367
Cell area, um2                             952,820     990,889     996,735
=========================================  ==========  ==========  ==========

Register-to-register setup gained 0.11 ns on run 74. The gates of release
1.2's worst path, whose outputs rose in 1.68 and 1.22 ns, are held under
1.0 ns now, and the worst path is an engine's read-to-write path at
+0.321 ns. The clock pads' delay chains were therefore left where they are.
The output port is thinner: ``u_readout.data[5]`` reaches its pad through
four hold cells of 1.47 ns in all, while sign-off gives the port 0.99 ns
of hold slack at the fast corner. Section 6 finds where the cells came from
and takes the surplus out in the last repair.

Every project check passed on run 74: the clock report with the 188 spare
flops among the ``clk`` sinks in every mode, the floorplan check on the
placed and routed DEF, the X, MBIST and scan shift simulations on the
placed and final netlists, the slack with the fill, the views read-back
(after the fix for the spares' open outputs, 117 items passed and the 4
``spi_cs_n`` model items open as before, up to 22.4 ps), the pinout check,
the IR report, the current density check (worst ratio 0.53 on VDD's
TopMetal1, 0.57 on VSS's Metal1) and the slew report. On run 73 the
floorplan check first failed a spare flop whose scan enable sits behind a
buffer that the last repair put on its leaf; the check now follows plain
buffers up to the tree.


6. The readout window in the last repair
----------------------------------------

Each readout word and ``dout_frame`` must reach its pad within 1.5 ns of
``dout_clk``'s edge on either side (specification, section 12), so the
port's setup and hold slacks share one window of about 1.2 ns at the slow
corner after the pad's rise and fall and the derates. The table gives the
worst slack over the three corners of ``func`` at each port, in ns, from
sign-off's timing: run 74 before its last repair (the ``make gds`` step's
own timing run), run 74 as built (``full13b``) and run 74w, the last repair
again on run 74's routed base with the step below, in a scratch copy, timed
by ``signoff run --only timing``.

==============  ===============  ===============  ===============
Port            Run 74 before    Run 74           Run 74w
                last repair
                setup / hold     setup / hold     setup / hold
==============  ===============  ===============  ===============
``dout[0]``     +0.605 / +0.607  +0.227 / +0.953  +0.535 / +0.675
``dout[1]``     +0.740 / +0.563  +0.338 / +0.930  +0.642 / +0.659
``dout[2]``     +0.552 / +0.585  +0.236 / +0.898  +0.439 / +0.690
``dout[3]``     +0.682 / +0.621  +0.293 / +0.977  +0.601 / +0.703
``dout[4]``     +0.590 / +0.716  +0.282 / +0.992  +0.589 / +0.720
``dout[5]``     +0.579 / +0.715  +0.098 / +1.071  +0.482 / +0.790
``dout[6]``     +0.591 / +0.713  +0.285 / +0.987  +0.592 / +0.714
``dout[7]``     +0.594 / +0.710  +0.286 / +0.986  +0.593 / +0.713
``dout[8]``     +0.562 / +0.572  +0.161 / +0.973  +0.471 / +0.698
``dout[9]``     +0.596 / +0.538  +0.191 / +0.939  +0.499 / +0.660
``dout[10]``    +0.499 / +0.711  +0.499 / +0.711  +0.505 / +0.708
``dout[11]``    +0.438 / +0.746  +0.231 / +0.958  +0.444 / +0.742
``dout[12]``    +0.425 / +0.793  +0.221 / +1.002  +0.550 / +0.706
``dout[13]``    +0.657 / +0.612  +0.280 / +1.000  +0.582 / +0.730
``dout[14]``    +0.662 / +0.605  +0.268 / +0.966  +0.577 / +0.691
``dout[15]``    +0.420 / +0.781  +0.246 / +0.925  +0.552 / +0.644
``dout_frame``  +0.562 / +0.625  +0.192 / +0.912  +0.430 / +0.720
worst           +0.420 / +0.538  +0.098 / +0.711  +0.430 / +0.644
==============  ===============  ===============  ===============

The repairs up to routing left the words centred in their window. The last
repair then took 0.2 to 0.5 ns of setup from every port but ``dout[10]``:
its hold repair found no endpoint under its margin, but it pads endpoints
whose hold it judges narrow, and on run 74 it put a delay cell or a buffer
on every readout path but ``dout[10]``'s (its cells there are numbered
``hold22670`` to ``hold22699``), where its own view gave hold +0.28 to
+0.50 ns. Two more delay cells of ``dout[5]``'s four
(``hold22110``, ``hold22111``) came from global routing's repair, whose
setup repair first took 138 buffers out, the output ports' among them, so
that its hold repair began at -0.45 ns on ``dout[11]`` and put them back.

The last repair's view differs from sign-off's. It times setup on the slow
corner's wires with the fill as grounded shapes, and there the fill loads
the forwarded clock's inverters more than the data's cells: on run 74's
base, ``dout[5]`` reads +0.832 ns of setup and +0.425 ns of hold there
against +0.586 and +0.716 on sign-off's wires, and ``dout[11]`` +0.678 and
+0.457 against +0.437 and +0.746 (``make readout-probe``). Setup with the
grounded fill is therefore no lower bound at these ports; both views bound
the floating fill for each net, so each port is judged by the worse of the
two, though not for a mix of the two on its launch and capture.

The tool notes say that with both corners loaded in one session a divided
clock takes the slow corner's latency up to its divider at the fast one
too, so that the flow repairs hold misses that sign-off does not see. The
probe timed ``dout[5]`` and ``dout[11]`` with one and with both corners
loaded. On run 74's final database with sign-off's parasitics the fast
corner's slacks agree to the picosecond (hold +0.982 and +1.007 ns in
both), and on its tree database with global routing's estimates they
differ by 8 to 17 ps (hold +1.130 and +1.226 ns with both corners, +1.147
and +1.234 ns with the fast corner alone). The mixing of corners is thus
not the cause here. The same estimates give ``dout[5]`` -0.168 ns of setup
and ``dout[11]`` -0.247 ns at the slow corner after the tree, against
+0.586 and +0.437 ns at sign-off, which is why the repairs before routing
trade the output ports' buffers back and forth.

``flow/readout_window.tcl`` now runs in the last repair after its hold
repair. Before anything changes it takes, for each readout port, how far
sign-off's slacks (from the timing run that the repair reads) lie below
the repair's own, and counts that against the repair's figures from then
on. For each port it then times every change to a delay cell on the port's
setup path, taking it out or swapping it for a faster delay cell, undoes
each, and keeps the one that raises the smaller of the two slacks most,
while hold stays above ``ECO_READOUT_HOLD_FLOOR`` (0.3 ns); it repeats
until no change gains 5 ps. Plain buffers stay, since one may drive the
long wire to the pad; removing one on ``dout[13]`` in a first version lost
0.16 ns of setup. On run 74w it changed 16 cells: 12 ``dlygate4sd3_1`` became
``dlygate4sd2_1`` and 4 cells of the last repair's padding went. In the
worse of the two views every port then holds at least +0.430 ns of setup
and +0.392 ns of hold, and on sign-off's wires alone the table's last
column. Register-to-register setup (+0.321 ns) and the worst hold
(+0.047 ns, shift) are unchanged, and with the fill as grounded shapes
(``make fill-timing`` on run 74w) the smallest slacks are +0.249 ns of
setup and +0.031 ns of hold, as on run 74. ECO 1's unchanged stage on run
74w, timed by ``signoff run --only timing,frozen,goals``, passed the slack
and frozen checks with 44 cells added and 133 nets rerouted (130 on run
E3, at most 150), setup +0.321 ns, +0.546 ns at the output port, and hold
+0.047 ns; its goals could not be judged in a run without the bench.


7. The reserve on TopMetal1
---------------------------

Global routing keeps a reserve of each layer back from its capacity
(``flow/route_pre.tcl``): 30% of Metal2 and Metal3 for pin access and, up
to layout run 75, 15% of Metal4, Metal5 and TopMetal1. Its resource table
in run 75's log gives TopMetal1 126,205 tracks and 75,156 after the
reserve, 40% off rather than 15%. A gcell is 7.2 um square; three of
TopMetal1's 2.28 um tracks fit in it, but global routing counts the layer
at its line-to-via pitch of 3.21 um, two tracks a gcell (section 8), and
takes the reserve in whole tracks per gcell: of two, one is left. Over the macros TopMetal1 is the only vertical layer, and
the congestion report of run 75 gives each of the nine vertical gcells
where global routing ended over its reserve a capacity of one and a usage
of two. No pin of a standard cell or of the SRAM macro lies on TopMetal1
(neither LEF file names the layer), so the reserve held nothing back for
pin access there. Run 74x's region adjustment of 0 over the macros never
lifted the layer's reserve: its resource table gives TopMetal1 74,960
tracks, 196 fewer than run 74's, and its gcells over the macros kept a
capacity of one.

``make grt-probe`` (``scripts/grt_probe.tcl``) routes the tree database
globally once, with the flow's layers, reserves and pin access, and prints
the resource table and the overflow at the end of the first full route,
before the stage's repairs. On run 75's tree database (run 76's is the same
file, since the change below comes after the tree), at 4 threads:

============================================  ==============  =================
Setting                                       TopMetal1       First route ends
                                              tracks          over the reserve
============================================  ==============  =================
TopMetal1 15% (runs up to 75)                 75,156          14 tracks
TopMetal1 15%, routing without timing         75,156          1 track
TopMetal1 without reserve (commit d4e4be7)    126,205         1 track
============================================  ==============  =================

Both changes end the first route one track over, but only one holds
through the stage. Run 75u took the flow's routing stage on run 75's tree
database, in a scratch copy at 7 threads, with routing without timing: the
incremental route after the slew and capacitance repair ended 244 tracks
over in 218 gcells and the stage 10 tracks over, and it was not taken. Run
75t took the same stage with TopMetal1 kept whole, in a scratch copy at 7
threads: the first route ends one track over, on Metal3 at the west mouth
of the channel between ``g_hist[4]`` and ``g_hist[5]`` (x 727.2 um,
y 1713.6 um, 25 of 24 tracks), the route after the slew repair one, and
the route after the setup and hold repair none, so that global routing ends
its stage without overflow, as run 69 did. Detailed routing ended without
a violation, with 156.5 mm of TopMetal1 wire against 151.2 mm on run 75.
``make congestion`` on it reads the last route's end from the log
(GRT-1279: the route stored no marker, and the report's one entry is the
first route's) and gives 0 gcells by area. Commit d4e4be7 kept TopMetal1
whole in the flow, and a release run on a clean clone of it (record "Whole
sign-off runs", section 12) built layout run 76, whose databases from the
tree to the routed and final DEF are those of run 75t to the byte (run 75t
ran at 7 threads, the release run at 8). Before its last repair,
sign-off's timing of run 76 gives +0.414 ns of setup and +0.033 ns of hold
(run 75: +0.322 and +0.047 ns). Its base passed every check but the
mutant item, with +0.557 ns of setup between registers.

``make congestion``'s map of run 75 (``doc/images/congestion_run75.png``)
draws the eleven gcells of section 4 in red; that of run 76 has none.

ECO 1's unchanged stage on run 76 (run E5) then failed a goal of the ECO
level: its sign-off ``eco1-e`` counts 185 nets rerouted, over the 150 that
the change may move (run E4 on run 75: 133). The stage's own count of start
nets whose wires changed rose from 87 to 136, with the same 47 nets taken
off and routed again. Its detailed routing began with 175 violations, 110
of them on TopMetal1 (62 shorts, 48 spacing), where on run 75 it began with
70, 37 on TopMetal1, and the nets it moved to clear them lie over the west
column's macros (``net3801`` and ``net3815`` over ``g_hist[2]``, for
example). The reading is that with every TopMetal1 track open to the
base's global routing the base fills them, so that the ECO's routing finds
no free track there; the runs below agree with it but do not prove it.
Four changes to the ECO's stage were tried on run 76 in scratch copies and
none was taken: the base's layer reserves set in the stage's own session,
with TopMetal1 at 0 or at 15% (run E5a), and every other start net marked
``dont_touch`` for its detailed routing, in the database and by
``set_dont_touch`` (E5b), changed nothing, to the same 136 nets; the ECO's nets held
below TopMetal1 (E5c, ``set_net_routing``) still began detailed routing
with 171 violations, 110 on TopMetal1; and signal routing held to Metal5 in
the session (E5d) made the router take every net with TopMetal1 wire anew
(21,519 violations) and was stopped.

A chip whose metal-only changes go over their goal is not one to release,
so commit 561dcc3 gives TopMetal1 its reserve back, and the flow builds run
75's layout again. Global routing's 11 tracks over the reserve stay listed
open, now with their cause: the reserve, taken in whole tracks, leaves one
track a gcell over the macros, and the base's nets that cross the west
column's macros need more than that at their edges, while the ECO needs
the tracks that the reserve keeps free. The next step is to leave room on
TopMetal1 over the macros in another way, fewer of the base's nets
crossing them, so that the reserve can go where it costs nothing.

``scripts/tm1_over_macros.py`` measures the vertical TopMetal1 wire over
the 13 SRAM macros in a routed DEF, net by net, and splits the nets into
those that synthesis named and those that the layout's repairs made. On
the base's final DEF of each run:

=======================  ========  ===========  ==============  ==============
Layout run               Nets      Wire, um     Nets made by    Their wire,
                                                repairs         um
=======================  ========  ===========  ==============  ==============
71 (release 1.2)         403       89,281       270             70,255
75 (release 1.3)         441       89,565       345             76,541
76 (TopMetal1 whole)     511       94,073       422             82,398
=======================  ========  ===========  ==============  ==============

The slew limit left the wire over the macros where it was (89.3 against
89.6 mm from run 71 to run 75) but cut it into 38 more nets, nearly all of
them behind repair buffers; each of them must come down from TopMetal1
outside the macros, in the channels and strips beside their edges, where
the reserve leaves one track a gcell. Without the reserve the base put 4.5 mm more wire on
TopMetal1 over the macros in 70 more nets. The script stopped with exit 1
on a DEF cut short before its COMPONENTS section.


8. Other ways to hold the reserve on TopMetal1
----------------------------------------------

Section 7 left open how a reserve on TopMetal1 could keep room for a
metal-only change without rounding the capacity over the macros down to
one. This section reads how global routing counts the layer, tries two
other ways to set the reserve (layout runs 77 and 77b), times ECO 1's
unchanged stage on run 77 (run E6), and tries one placement change that
should lead fewer nets across the west column (run 78). None was taken;
the flow keeps the layer-wide reserve of commit 561dcc3.

**How global routing counts TopMetal1.** Its log gives the layer a
line-to-via pitch of 3.21 um. ``make grt-probe`` with the variants of
``GRT_PROBE_VARIANTS`` (``scripts/grt_probe.tcl``) on run 75's tree
database, at 4 threads, gives:

================  ==============  =================  ==========================
Variant           TopMetal1       First route ends   Setting
                  tracks          over the reserve
================  ==============  =================  ==========================
``flow``          75,156          14 tracks          15% on the layer (run 75)
``tm1_whole``     126,205         1 track            none (run 76)
``column_15``     125,889         not read           15% on one gcell column
``column_50``     125,889         not read           50% on the same column
``row_15``        126,149         not read           15% on one gcell row
                                                     across ``g_hist[0]``
``columns_2_0``   96,494          11 tracks          15% on every second column
``columns_3_0``   107,772         2 tracks           15% on every third column
``columns_3_1``   105,681         7 tracks           the same from column 1
``columns_4_0``   111,296         4 tracks           15% on every fourth column
``edge_rows_0``   66,666          26 tracks          15% as regions, none on
                                                     the row of a macro's edge
``edge_rows_1``   69,546          19 tracks          none within one row of
                                                     it
``edge_rows_2``   71,982          8 tracks           within two rows (run 77b)
``edge_rows_3``   74,426          10 tracks          within three rows
``blocked_3``     96,504          183 tracks         no reserve; every third
                                                     track over the macros
                                                     blocked
``blocked_4``     96,532          217 tracks         every fourth blocked
================  ==============  =================  ==========================

The column at x 979.2 to 986.4 um loses 316 tracks at 15% and at 50%
alike: a gcell of three tracks would lose one and two, so global routing
counts two TopMetal1 tracks a gcell wherever the straps leave the layer
free, three of whose 2.28 um tracks fit in it. A reserve can leave such a
gcell two tracks or one, nothing between; a share of the layer can only be
held by leaving the reserve off some gcells. Set as regions over every
gcell but the rows that hold a macro's edge (``edge_rows_0``), the reserve
still takes more than the layer-wide one (66,666 tracks left against
75,156), so region and layer adjustments do
not count alike at some gcells, such as those beside the straps; the
probe does not tell which. An obstruction of TopMetal1's width on one
track in three or in four over the macros (``blocked_3``, ``blocked_4``),
which the detailed router would also keep free for a later change, costs
global routing nearly all of the gcell column it stands in (about 30,000
of its tracks for 1,333 or 1,001 obstructions) and ends the first route
far over; it was not taken further.

**Run 77: one column in three.** ``runs/patches/77.patch`` on commit
32ffa0b sets the reserve on every third gcell column from the die's west
edge (14.6% of the layer) and none elsewhere. Run 77 took run 75's tree
database through the routing stage and the further steps of ``make gds``
in a scratch copy at 7 threads. Global routing's first route ended 2
tracks over the reserve, the route after the slew repair 1, and the stage
with none; detailed routing ended without a violation. The base put
97,258 um of vertical TopMetal1 over the macros, in 492 nets (413 made by
repairs), more than run 76 (section 7).

Sign-off's timing before the last repair (``signoff run --only timing``)
gave setup -0.138 ns and hold +0.044 ns. The miss is the recovery check
from ``rst_n`` to the front end's sampler synchronizers (12 endpoints, by
1.611 ns in all), timed by its maximum delay of one period. The reset runs
from its pad (x 766, y 140 um) to the gate that joins it with the
falling-edge reset release (``_38365_``, an ``a21o_2``), which global
placement put at the east margin (x 2249, y 771 um) beside
``u_fe.u_rst_falling``, and from there back across the chip to the west
strip. On run 77 the first leg, along the south strip, holds 16 buffers of
``buf_16`` (1.8 ns), and the path lost 1.29 ns against run 75, where it
holds +1.152 ns; the second leg is run 75's. The last repair could not
mend it (its own view -0.332 ns), and the final layout has -0.135 ns of
setup. Run 77 was not signed off whole.

**Run E6: ECO 1 on run 77.** ECO 1's unchanged stage (``make
layout-eco1``) wants the base's sign-off parasitics; they were taken from
``signoff run --only timing`` on run 77's final layout, in place of a
whole sign-off. The same steps on run 75's final layout (run E4r) repeat
E4's stage to the count: 70 violations at the start of detailed routing,
87 start nets changed. On run 77 the stage began detailed routing with 139
violations, 90 on TopMetal1, and changed 163 start nets, against 87 on run
75 and 136 on run 76, whose sign-offs counted 133 and 185 nets rerouted
(at most 150). In a scratch copy of the stage, detailed routing was held
to its first iteration (``-droute_end_iter 0``): after that iteration's own
clean-up 15 violations were left, all on TopMetal1 ("more nets than
tracks"), each between one new net and one of 8 base nets on the same
track at x 824.5 um, from y 709 to 1265 um over the macros of
``g_hist[0]`` to ``g_hist[2]``. The new net (``net22394``) runs from the repair buffer
behind the new LINE_TEST register in the south strip to
``eco1_line_test_next`` and ``eco1_read_select``. The ECO's new nets run
from the south strip up the west column, and their first route takes
tracks that the base's wires hold.

**Run 77b: the reserve off at the macros' edges.** Section 4 found the
eleven gcells of run 75 at the edges of the west column's macros.
``runs/patches/77b.patch`` sets the reserve as regions, gcell row by gcell
row, and leaves it off over each macro's columns within two rows of its
south and north edges. Run 77b took the tree database through the routing
stage in a scratch copy at 7 threads: the first route ended 8 tracks over,
the routes after the repairs 6 and 12, and the stage 11, now at gcells of
``g_hist[0]``'s macro 17 to 46 um inside its south edge (x 849.6 and
1051.2 um), where two nets share a column. The overflow moved from the
edges into the macro, and run 77b was stopped before its GDS.

**What TopMetal1 carries over the macros.** In run 75's final DEF
(``scripts/tm1_over_macros.py --nets``) the 30 longest nets run 453 to
675 um over four or five macros: the MBIST sequencer's outputs to the
collars of a column (address bits, enable and the read, write and mask
enables, most of them driven by a buffer of the slew repair), nets that
reach ``a22oi`` gates of the readback in several channels, and
single nets between a channel and a gate in the south strip. Each collar
and each readback gate stands in its channel, so each such net comes down
from TopMetal1 in every channel that it serves.

**Demand against capacity.** ``row_15`` (``make grt-probe``, as above) takes one
track from each gcell column that holds TopMetal1 along one gcell row
across ``g_hist[0]``'s macro, and the layer loses 56 tracks: of the 97
gcell columns across a macro, 56 hold TopMetal1 between the straps, so
global routing has at most 56 vertical tracks across a macro with the
reserve and at most 112 without it.
``scripts/tm1_over_macros.py --macros`` counts, on a final DEF, the nets
whose TopMetal1 crosses each macro from edge to edge:

=============  =========  =========  =========  =========  =========  =========
Layout run     g_hist[0]  g_hist[1]  g_hist[2]  g_hist[3]  g_hist[4]  g_hist[5]
=============  =========  =========  =========  =========  =========  =========
71             57         54         53         55         53         54
75             55         53         51         53         55         33
=============  =========  =========  =========  =========  =========  =========

The east column's macros (``g_hist[6]`` to ``g_hist[11]``) are crossed by
26 to 52 nets on run 75. Across the five lower macros of the west column
the base's crossings fill 51 to 55 of the at most 56 tracks that the
reserve leaves, before the nets that end over a macro's edge or jog between
columns; the west column's TopMetal1 is full with the reserve on release
1.2's base already. Any setting of the
reserve trades the base's tracks there against the ECO's; more room needs
fewer crossings of the west column or more TopMetal1 between its straps,
which the floorplan, grid and RTL of this release hold fixed.

**Run 78: the readback's combining gates in a channel.** The readback
multiplexer's first gates (``a22oi``) stand with their engines, and the
gates that combine the bits of several channels stood in the south strip,
so that each channel sent its bits out of the array. ``runs/patches/78.patch``
on commit 328a2d8 puts each gate whose inputs all come from readback gates
of two or more channels into the channel nearest the south strip among
them (82 cells), with the layer-wide reserve kept. Run 78 took the layout
from the floorplan through the steps of ``make gds`` in a scratch copy at
7 threads. Global routing ended its first route 15 tracks over, the route
after the slew repair 20 and the stage 7, all vertical, at the south edge
of ``g_hist[3]``'s macro and the north edge of ``g_hist[4]``'s;
detailed routing ended without a violation. Sign-off's timing of its
final layout gave setup +0.426 ns and hold +0.025 ns. But the crossings of
the west column did not fall (56, 62, 59, 49 and 50 nets across
``g_hist[0]`` to ``g_hist[4]``, against 55, 53, 51, 53 and 55 on run 75),
and the base put 95,038 um of vertical TopMetal1 over the macros against
89,565: the channels' bits now climb to the lowest channel over the
macros, where before many went down the west strip. The 7 tracks are the
spread of global routing between layouts, not a cause removed, and run 78
was not taken. ECO 1's stage on it (run E7) first stopped with an error
where it takes off the wires of the nets that it changed: on run 78 it
continues scan chain 0 rather than chain 2, behind
``g_hist[6].u_hist.u_collar.b_data_q[31]``, and its own slew repair had
already taken off that net's wires when it buffered it. The stage
(``eco/eco1.tcl``) now takes off only the wires that are there; on run 75's
final layout the stage then repeats E4 to the count (47 nets taken off, 44
cells added, 87 start nets changed), and on run 78 it added 46 cells,
began detailed routing with 11 violations and changed 53 start nets.

**Reading.** The ECO's start nets changed rise with the base's TopMetal1
over the macros: 87 at 89.6 mm (run 75), 136 at 94.1 mm (run 76) and 163
at 97.3 mm (run 77). Wherever the reserve is lifted over the macros, the
base's global routing takes the tracks, and the ECO's new nets, whose
stage routes them without the base's reserve, find them held; where it is
kept, two of the base's nets in one column over a macro exceed it. Of the
settings tried, none holds both. Global routing's 11 tracks over the
reserve on release 1.3's base stay open with this cause.


9. Leading the array's nets through the column gap
--------------------------------------------------

Section 4 named two next steps that had not been tried: leading the nets
that cross the west column through the column gap, and keeping their
ends on the side where the other end lies. The gap between the two macro
columns (x 1412.8 to 1522.6 um) holds no macro, so Metal2 and Metal4 run
vertically there beside TopMetal1; the soft blockage keeps placed logic
out of it. Runs 79 and 79b took the layout from the floorplan through the
routing stage in a scratch copy of commit 41afb79 at 7 threads, with
``runs/patches/79.patch`` applied. The patch adds two guides to
``flow/placement_guides.tcl``, each switched on by a setting:

* ``ENGINE_PORT_DENSITY``: each engine of the west column puts the cells
  that drive or take a net of another unit (the south strip's registers
  and MBIST sequencer, another channel's engines, or logic that belongs to
  no unit, such as the readback's combining gates) into a box of its own
  at its channel's gap end, sized for that density. With
  ``ENGINE_PORT_BOTH`` the east column's engines do the same at their
  channel's west end, which also faces the gap.
* ``CONTROL_HUB``: the south strip's cells and the cells of no unit that
  touch those port cells go into a box at the foot of the gap, reaching
  the given width beyond either side of it.

**Run 79: the west column's ends at the gap** (``ENGINE_PORT_DENSITY=0.5``).
The six engines put 37 to 152 cells each into boxes 50 to 137 um wide.
Global routing ended its first route 24 tracks over the reserve and the
stage 22; ``make congestion`` counts 3 gcells over the macros, 13 in the
channels (12 horizontal, at the port boxes, such as 23 nets on 22 tracks
at x 1324.8 um, y 921.6 um), 1 in the south strip and 5 in the west strip.
Detailed routing ended without a violation. On its routed DEF,
``scripts/tm1_over_macros.py --macros`` counts the nets whose TopMetal1
crosses each macro from edge to edge:

==============  ======  ======  ==========
Macro           Run 75  Run 79  Column
==============  ======  ======  ==========
``g_hist[0]``   55      49      west
``g_hist[1]``   53      49      west
``g_hist[2]``   51      51      west
``g_hist[3]``   53      43      west
``g_hist[4]``   55      46      west
``g_hist[5]``   33      40      west
``g_hist[6]``   41      54      east
``g_hist[7]``   51      59      east
``g_hist[8]``   52      60      east
``g_hist[9]``   41      49      east
``g_hist[10]``  45      50      east
``g_hist[11]``  26      39      east
==============  ======  ======  ==========

The west column's crossings fell by 0 to 10 on its five lower macros, the
east column's rose by 5 to 13, and TopMetal1 over the macros grew to
95,426 um in 553 nets (run 75: 89,565 um in 441). Of the 142 nets that
still cross the west column's lower macros, those that reach the south
strip end there at the registers and the readback's combining gates,
which global placement left at x 750 to 1200 um under the west column; the
slew repair's buffers stand on the straight line between the two ends. The
capture flags of the MBIST fail signals of engines 9 to 11 and of the
derandomizer (``u_regs.mbist_fail_arrived``), for example, are driven
through buffers at x 1100 to 1160 um in the channel between ``g_hist[2]``
and ``g_hist[3]``, so each of those flags crosses the west column's three
lowest macros.

**Run 79b: both columns' ends at the gap and the south strip's at its
foot** (``ENGINE_PORT_DENSITY=0.4``, ``ENGINE_PORT_BOTH=1``,
``CONTROL_HUB=150``). The twelve engines put 37 to 152 cells each at their
gap ends, and 746 cells of the south strip and of no unit went into the
box at the gap's foot (x 1262.8 to 1672.6 um, y 370.4 to 700.6 um). Global
routing's first route ended 35,475 tracks over and the stage 5,397 tracks
over in 3,936 gcells, at the channels' gap ends and in the gap (such as
x 1497.6 to 1519.2 um, y 1670.4 um). Detailed routing ran for 29 minutes,
ended with 2,165 violations, and the flow's extraction then refused the
layout (RCX-0577, 887 faults); the run was stopped there.

**Reading.** The gap and the channels' ends beside it cannot carry the
array's traffic: with every engine's outside nets led there (run 79b) both
overflow by thousands of tracks, and with one column's led there (run 79)
the other ends in the south strip pull the routes back over the macros
and the crossings move to the east column. Neither run was taken, and
neither went on to its GDS. The runs agree with section 8's reading: the
nets that the array sends to the south strip and along its columns need
the TopMetal1 that they hold over the macros, and more room there needs
fewer such nets (the RTL or the floorplan) or more TopMetal1 between the
straps (the grid), which this release holds fixed.
