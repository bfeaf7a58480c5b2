.. ===========================================================================
.. README.rst : layout runs of the chip and their results
.. ===========================================================================

Layout runs
===========

Each run below took the synthesized netlist of the full chip through the
floorplan and placement stages of the flow, at the slow corner (1.08 V,
125 C) for setup and the fast corner (1.32 V, -40 C) for hold, in the
functional mode, with ideal clocks and placement parasitics. Every figure
comes from the run named in its row, and each run has a record beside this
file.

1. Results
----------

The table lists the stage each run reached and its figures after detailed
placement. WNS and TNS count all path groups; the forwarded clock
``dout_clk`` has no latency until the clock tree is built, which alone
leaves -4.0 to -5.6 ns on the output port in runs 03 to 06. Overflow and DRC counts
wait for global and detailed routing.

===  ==========================  ===========  ===========  ==========  ========  =====  ==============
Run  Stage reached               WNS (ns)     TNS (ns)     Hold (ns)   Overflow  DRC    Cell area, um2
===  ==========================  ===========  ===========  ==========  ========  =====  ==============
01   floorplan, skeleton top     no paths     no paths     n/a         n/a       n/a    n/a
02   detailed placement          -15.300      -1,642.7     -0.277      n/a       n/a    2,077,659
03   detailed placement          -14.806      -3,320.9     -0.278      n/a       n/a    2,129,046
04   detailed placement          -17.281      -320.8       n/a         n/a       n/a    2,067,654
05   detailed placement          -4.029       -67.4        -0.275      n/a       n/a    2,069,120
06   detailed placement          -5.633       -76.0        -0.274      n/a       n/a    2,062,998
11   detailed placement          -0.216       -78.19       -0.68       n/a       n/a    2,056,336
12   detailed placement          +0.690       -84.61       -0.68       n/a       n/a    2,056,456
13   detailed placement, scan    +0.210       -75.81       -0.67       n/a       n/a    2,070,664
20   global route, stopped       -0.25        -0.9         +0.10       10,084    n/a    n/a
21   global route, stopped       -0.41        -4.5         +0.10       1,223     n/a    n/a
22   GDS                         -1.972       -69.7        +0.010      2,040     0      2,211,529
23   GDS                         -0.198       -0.45        -0.552      2,730     0      2,204,004
24   GDS                         -0.071       -0.07        -0.003      2,259     0      2,202,273
25   GDS                         -0.178       -0.62        +0.010      3,019     0      2,202,919
26   GDS                         +0.047       0.0          +0.010      2,216     0      2,207,911
27   GDS, scan                   +0.026       0.0          -2.568      4,304     0      2,211,135
28   GDS, scan                   -0.529       -8.15        -2.574      3,912     0      2,210,973
29   GDS, scan                   +0.026       0.0          -2.568      4,304     0      2,211,135
30   GDS, last repair            +0.237       0.0          +0.029      4,138     0      not kept
31   GDS, last repair            +0.116       0.0          +0.053      1,270     0      2,220,216
32   global route, experiment    n/a          n/a          n/a         1,678     n/a    n/a
31a  global route, run 31 again  n/a          n/a          n/a         1,220     n/a    n/a
31b  global route, port nets     n/a          n/a          n/a         951       n/a    n/a
33   global route                n/a          n/a          n/a         177       n/a    n/a
34   global route                n/a          n/a          n/a         33        n/a    n/a
35   global route                n/a          n/a          n/a         72        n/a    n/a
36   global route                n/a          n/a          n/a         98        n/a    n/a
37   global route                n/a          n/a          n/a         111       n/a    n/a
38   global route                n/a          n/a          n/a         25        n/a    n/a
39   global route                n/a          n/a          n/a         57        n/a    n/a
40   global route, taken back    n/a          n/a          n/a         1,549     n/a    n/a
41   detailed route, stopped     n/a          n/a          n/a         25        n/a    n/a
42   global route                n/a          n/a          n/a         10        n/a    n/a
43   global route, taken back    n/a          n/a          n/a         33        n/a    n/a
44   GDS, last repair, decap     +0.274       0.0          +0.052      10        0      2,209,776
45   global route, taken back    n/a          n/a          n/a         92        n/a    n/a
46   GDS, clean checkout         +0.274       0.0          +0.052      10        0      2,209,776
47   global route, taken back    n/a          n/a          n/a         92        n/a    n/a
48   GDS, clean checkout         +0.274       0.0          +0.052      10        0      2,209,776
49   global route, taken back    n/a          n/a          n/a         56        n/a    n/a
50   global route, taken back    n/a          n/a          n/a         66        n/a    n/a
51   global route, taken back    n/a          n/a          n/a         25        n/a    n/a
52   global route, taken back    n/a          n/a          n/a         31        n/a    n/a
53   global route, taken back    n/a          n/a          n/a         21        n/a    n/a
54   global route, taken back    n/a          n/a          n/a         25        n/a    n/a
55   global route, taken back    n/a          n/a          n/a         109       n/a    n/a
56   global route, taken back    n/a          n/a          n/a         31        n/a    n/a
57   global route, taken back    n/a          n/a          n/a         10        n/a    n/a
58   global route, taken back    n/a          n/a          n/a         59        n/a    n/a
59   global route, taken back    n/a          n/a          n/a         10        n/a    n/a
60   global route, taken back    n/a          n/a          n/a         43        n/a    n/a
61   global route, taken back    n/a          n/a          n/a         51        n/a    n/a
62   global route, taken back    n/a          n/a          n/a         93        n/a    n/a
63   global route, taken back    n/a          n/a          n/a         107       n/a    n/a
64   global route, taken back    n/a          n/a          n/a         25        n/a    n/a
65   global route, taken back    n/a          n/a          n/a         32        n/a    n/a
66   global route                n/a          n/a          n/a         2         n/a    n/a
67   global route                n/a          n/a          n/a         0         n/a    n/a
68   GDS, Metal5 density failed  not kept     not kept     not kept    0         0      not kept
69   GDS, clean checkout         +0.235       0.0          +0.050      0         0      2,205,095
70   GDS, SPI falling branch     +0.282       0.0          +0.051      not kept  n/k    not kept
71   GDS, clean checkout         +0.212       0.0          +0.050      7         0      2,204,282
E1   ECO 1 on run 69             +0.235       0.0          +0.050      n/a       0      2,205,603
E2   ECO 1 on run 71             +0.212       0.0          +0.050      n/a       0      2,204,785
72   GDS, 44 spare clusters      not timed    not timed    not timed   435       0      not kept
72a  global route, 44 clusters   n/a          n/a          n/a         1         n/a    n/a
72b  global route                n/a          n/a          n/a         228       n/a    n/a
72c  global route                n/a          n/a          n/a         144       n/a    n/a
72d  global route                n/a          n/a          n/a         65        n/a    n/a
72e  global route, 69 clusters   n/a          n/a          n/a         6         n/a    n/a
72f  global route                n/a          n/a          n/a         18        n/a    n/a
72g  global route                n/a          n/a          n/a         32        n/a    n/a
72h  global route                n/a          n/a          n/a         21        n/a    n/a
73   GDS, 69 spare clusters      +0.241       0.0          +0.050      11        0      2,242,355
73a  last repair again on 73     not timed    not timed    not timed   n/a       0      not kept
73b  last repair again on 73     +0.274       0.0          +0.050      n/a       0      not kept
74   GDS, 94 spare clusters      +0.098       0.0          +0.047      11        0      2,248,201
E3   ECO 1 on run 74             +0.221       0.0          +0.047      n/a       0      2,248,762
74w  last repair again on 74     +0.321       0.0          +0.047      n/a       0      not kept
74x  global route                n/a          n/a          n/a         46        n/a    n/a
75   GDS, clean checkout         +0.321       0.0          +0.047      11        0      2,248,121
E4   ECO 1 on run 75             +0.321       0.0          +0.047      n/a       0      2,248,682
75u  route, no timing in GRT     n/a          n/a          n/a         10        0      n/a
75t  GDS, TopMetal1 whole        +0.414       0.0          +0.033      0         0      not kept
76   GDS, clean checkout         +0.414       0.0          +0.033      0         0      2,248,212
E5   ECO 1 on run 76             +0.435       0.0          +0.033      n/a       0      2,248,773
77   GDS, TopMetal1 by columns   -0.135       -1.571       +0.044      0         0      not kept
E6   ECO 1 stage on run 77       not timed    not timed    not timed   n/a       0      not kept
E4r  ECO 1 stage on run 75       not timed    not timed    not timed   n/a       0      not kept
77b  route, TopMetal1 by rows    n/a          n/a          n/a         11        0      n/a
78   GDS, readback gates moved   +0.426       0.0          +0.025      7         0      not kept
E7   ECO 1 stage on run 78       not timed    not timed    not timed   n/a       0      not kept
79   route, ends at the gap      not timed    not timed    not timed   22        0      not kept
79b  route, ends and hub at gap  not timed    not timed    not timed   5,397     2,165  not kept
80   GDS, MBIST nets below TM1   +0.432       0.0          +0.047      4         0      not kept
E8   ECO 1 stage on run 80       not timed    not timed    not timed   n/a       0      not kept
80d  route, host nets below TM1  n/a          n/a          n/a         11        0      n/a
81   GDS, release run stopped    +0.432       0.0          +0.047      4         0      not kept
E9   ECO 1 stage on run 81       not timed    not timed    not timed   n/a       0      not kept
82   GDS, new packer             +0.369       0.0          -0.001      36        0      not kept
82a  last repair again on 82     +0.369       0.0          +0.027      n/a       0      not kept
E10  ECO 1 stage on run 82a      not timed    not timed    not timed   n/a       0      not kept
83   GDS, clean checkout         +0.369       0.0          +0.027      36        0      2,254,430
E11  ECO 1 on run 83             +0.369       0.0          +0.025      n/a       0      not kept
84   GDS, clean checkout again   +0.369       0.0          +0.027      36        0      2,254,430
E12  ECO 1 on run 84             +0.369       0.0          +0.025      n/a       0      2,255,000
85   GDS, commit 6e00552         +0.369       0.0          +0.027      36        0      not kept
86   GDS, clean checkout         +0.257       0.0          +0.027      25        0      2,254,675
E13  ECO 1 on run 86             +0.257       0.0          +0.027      n/a       0      2,255,245
===  ==========================  ===========  ===========  ==========  ========  =====  ==============

The WNS of runs 11 to 13 is the main clock group's; with the forwarded
clock's ideal-clock artifact their all-group figures are -5.07, -6.08 and
-4.68 ns, which the TNS includes. Their hold figure is the slow corner's, before hold
repair. Runs 07 to 13 are in one record.

Runs 20 to 26 went on from run 12's placement through the clock tree and
routing, and runs 27 to 29 from a placement with the scan chains. The
figures of runs 20 and 21 are the flow's own after the clock tree, with
placement parasitics. Those of runs 22 to 29 are the sign-off command's on
the routed DEF, setup at the slow corner in ``func`` and ``mbist`` and hold
over all modes and corners. The hold misses of runs 27 to 29 are the
``shift`` mode's, and run 29 holds +0.050 ns in the other two. Run 29 is
the routed layout of the second whole sign-off run. Their overflow is what
global routing left before the detailed router cleared it.

Runs 30 and 31 went from synthesis to GDS with the delay chains behind the
tester's inputs and the last repair on sign-off's parasitics, and run 31 with
the planned reset tree as well. Their figures are the sign-off command's
after the last repair, over all modes and corners. Run 31 is the current
layout. Run 32 ran global routing alone on run 30's clock tree database,
with routing allowed over the keep-out on the upper metals.

Runs 33 to 47 changed the floorplan for global routing and added the
decoupling cells and the fill margin (``33_floorplan_decap.rst``). Their
overflow is global routing's at the end of its stage, after repair. The
figures of runs 44 and 46 are the sign-off command's after the last repair,
over all modes and corners (run 44: ``--only timing``; run 46: the whole
sign-off ``full6``). Run 46 is ``make signoff`` on a clean checkout of
commit 0ad7a25 and repeats run 44 to the bit; run 48 repeats it again from
a clean checkout of the release commit d57283a (sign-off ``full7``).

Runs 49 to 67 looked for what crowds the west strip and took global routing
to its end without overflow (record "Runs 49 to 69: the west strip's routes
and a global route without overflow"); their overflow
is global routing's at the end of its stage. Runs 68 and 69 are
``make signoff`` on clean checkouts of commits b3e2d11 and 32e2640 with run
67's floorplan, and their figures are those of the whole sign-off runs
``full8`` and ``full9``. Run 68 failed DRC on the global Metal5 density,
which the fill of commit 32e2640 mends; run 69 is release 1.1's layout, and
``full10`` built it again to the last digit.

Run 70 rebuilt run 69 from the clock tree on with the falling-edge SPI
register's branch at the tree's root, in a scratch copy, and was timed by
``signoff run --only timing``. Run 71 is ``make signoff`` on a clean
checkout of commit 4d2ae9f, which also removes the tree cell that the move
left without loads, and its figures are those of the whole sign-off run
``full12`` (record "Run 70: skew of every clock tree at its active
edges"). Run 71 ends global routing with 7 tracks over the pin-access
reserve, all with free tracks, where run 69 ended with none; run 70's
routing logs were not kept (n/k). Run 71 is the base
layout of release 1.2. Runs E1 and E2 are ECO 1's stage on runs 69 and 71,
with the figures of their sign-off runs ``eco1-a`` and ``eco1-b`` (record
"ECO 1: line test and revision 2 on the routed layout"); the stage routes
only the touched nets, so global routing's overflow does not apply.

Runs 72 to 74 add the spare clusters and the data-net slew limit (record
"Runs 72 to 74: spare cells, the data-net slew limit and the full rule
deck"). Runs 72a to 72h were taken to global routing alone, in scratch
copies, to place the limit in the flow. Run 72 was taken to GDS and not
signed off. Run 73 is ``make gds`` in the working tree with the whole
sign-off ``full13a``; runs 73a and 73b ran its last repair again, 73b
timed by ``signoff run --only timing``. Run 74 is ``make gds`` in a clean
clone of commit 067932d with the whole sign-off ``full13b``, and run E3 is
ECO 1's stage on it with ``eco1-c``; their WNS is the output port's, the
worst of all groups. Run 74w ran the last repair again on run 74's routed
base, in a scratch copy, with the step that centres the readout words in
their window, and was timed by ``signoff run --only timing``; its WNS is
register to register, the output port's worst is +0.430 ns (record, section
6). Run 74x took a variant of the global routing layers to global routing
alone, in a scratch copy (record, section 4). Run 75 is ``make signoff`` on
a clean checkout of commit f09c4ef, the release run of release 1.3, with the
whole sign-off ``full13`` (record "Whole sign-off runs", section 11); it
repeats run 74w, and its WNS is register to register. Run 75 is the base
layout of release 1.3. Run E4 is ECO 1's stage on run 75 in the same
release run, with the whole sign-off ``eco1-d``. Runs 75u and 75t took
run 75's tree database through the flow's routing stage in scratch copies,
75u with global routing without timing and 75t with no reserve on
TopMetal1 (record, section 7); run 75t went on to its GDS, and its figures
are sign-off's timing before the last repair (``signoff run --only
timing``). Run 76 is ``make signoff`` on a clean checkout of commit d4e4be7,
which kept TopMetal1 whole, with the whole sign-off ``full14``, and run E5
is ECO 1's stage on it with ``eco1-e``, which failed the ECO's goal on
rerouted nets (185 of at most 150); commit 561dcc3 gave TopMetal1 its
reserve back, and run 76 is not a release (record "Whole sign-off runs",
section 12). Their WNS is the worst of all groups: run 76's is at the
output port, E5's between registers.
Runs 77 and 77b set the reserve on TopMetal1 in other ways
(``runs/patches/77.patch`` and ``77b.patch`` on commit 32ffa0b) and took
run 75's tree database on in scratch copies at 7 threads, run 77 through
the steps of ``make gds`` and run 77b through the routing stage (record,
section 8). Run 77's figures are sign-off's timing of its final layout
(``signoff run --only timing``), whose miss is the recovery check from
``rst_n``; it was not signed off whole. Runs E6 and E4r are ECO 1's
unchanged stage on the final layouts of runs 77 and 75 with the
parasitics of that timing run; their DRC count is the stage's detailed
routing's. Run 78 (``runs/patches/78.patch`` on commit 328a2d8) moved
the readback's combining gates into a channel and took the layout from
the floorplan through ``make gds`` in a scratch copy; its figures are
sign-off's timing of its final layout. ECO 1's stage on it (E7) first
stopped with an error, which the stage's guard on wires that its own
repair took off now avoids; E7's count is from the guarded stage, and run
E4r gave the same count with the stage before and after the guard (record,
section 8).
Runs 79 and 79b (``runs/patches/79.patch`` on commit 41afb79) put the
engines' cells with nets to other units at their channels' gap ends, and
run 79b the south strip's cells that touch them at the gap's foot as well;
both took the layout from the floorplan through the routing stage in a
scratch copy at 7 threads (record, section 9). Run 79b's DRC count is that
of its detailed routing's last iteration, after which the flow's
extraction refused the layout.
Run 80 (``runs/patches/80.patch``, commits de427d3 and 2a6b93b) held the
MBIST sequencer's nets and the collars' fail flags below TopMetal1 and took
run 75's tree database through ``make gds`` in a scratch copy at 7
threads; its figures are sign-off's timing of its final layout, and run
80d held the register file's host-access nets down as well, through the
routing stage. Run E8 is ECO 1's stage on run 80 with the parasitics of
that timing run; the sign-off command's ``goals`` check on it counted 167
nets rerouted, over the ECO's 150. Run 81 is the release run on commit
2a6b93b, stopped during the base's sign-off once run E9, ECO 1's stage on
a copy of its final layout, had changed as many start nets as E8; its
figures are sign-off's timing before the last repair. Commit 3eb8731
takes the change back (record, section 10).
Runs 82 and 82a built the changed packer and derandomizer with release
1.3's flow in a scratch copy (record "Runs 82 and 83: the packer's
hold-back and the hit inputs' sampling spread"). Run 82's figures are
sign-off's timing of its final layout, whose miss is a data input in the
shift mode, and run 82a ran its last repair again with the delay cell that
now mends it. Run E10 is ECO 1's stage on run 82a with the parasitics of
that timing run; the sign-off command's ``goals`` check on it counted 45
cells added and 104 nets rerouted. Run 83 is ``make signoff`` on a clean
checkout of commit 1ebb2f3, the release run of release 1.4, with the whole
sign-off ``full15``, and run E11 is ECO 1's stage on it in the same release
run with ``eco1-f``, which was stopped before its report (record "Whole
sign-off runs", section 14). Run 84 is the release run made again on a
clean checkout of commit 1ebb2f3, with the same final DEF as run 83 and the
whole sign-off ``full16``, and run E12 is ECO 1's stage on it with
``eco1-g`` (same record, section 15).
Run 85 is ``make gds`` on commit 6e00552 (release 1.4's layout scripts),
whose final DEF after the last repair equals run 84's (sha256
2839411...); its final filled GDS is the bad input on which the I/O ring
rule check fails (record "The project's own checks on bad inputs"), and
its figures are run 84's. Run 86 is ``make signoff`` on a clean checkout of
commit 8e782ed, the release run of release 1.5, with the whole sign-off
``full17``, and run E13 is ECO 1's stage on it with ``eco1-h`` (record
"Whole sign-off runs", section 16). Run 86's placement is run 83's; the
five vias that it no longer draws inside the VDD pads moved two cells in
the tree's legalization, and its routing differs from there on.

The cell area includes the 13 SRAM macros (1,251,466 um2) and counts
against the core of 3.928 mm2.

2. Records
----------

* ``01_skeleton.rst``: pad ring, grid and scan swap on a stand-in top.
* ``02_first_placement.rst``: unit guides by register name only.
* ``03_connectivity_guides.rst``: logic joins its unit's guide.
* ``04_placement_repair.rst``: setup repair before legalisation.
* ``05_soft_trunk.rst``: soft clock-trunk blockage.
* ``06_current_rtl.rst``: the same flow on the RTL with its constraints.
* ``07_placed_timing.rst``: runs 07 to 13, placed timing by mode and the
  RTL fixes it called for; run 13, with the scan chains, is the current
  layout.
* ``20_clock_tree_routing.rst``: runs 20 to 29, the planned clock tree,
  routing, the repair after routing and the GDS.
* ``30_shift_hold_eco.rst``: runs 30 to 32, hold in the shift mode, the
  reset tree, the last repair and routing over the keep-out.
* ``33_floorplan_decap.rst``: runs 33 to 47, the floorplan for global
  routing, the decoupling cells and the fill margin in the last repair.
* ``49_west_strip_routing.rst``: runs 49 to 69, the routes across the west
  strip and a global route without overflow; ``patches/`` holds the change
  of each of runs 49 to 66.
* ``70_clock_trees.rst``: runs 70 and 71, the skew of every clock tree at
  its active edges and the SPI tree's falling-edge branch.
* ``eco1_line_test.rst``: runs E1 and E2, ECO 1's line test and revision
  on the routed layout, and run E3 on layout run 74.
* ``72_spare_cells.rst``: runs 72 to 74, the spare cells, the data-net slew
  limit, the kit's extra DRC rules and the supply straps.
* ``82_extraction_rate.rst``: runs 82 and 83, the packer's hold-back after
  a three-word last group and the hit inputs' sampling spread.
* ``fill_margin.rst``: the metal fill's effect on slack.
* ``views.rst``: the hand-off views and their read-back.
* ``signoff.rst``: the whole sign-off runs.
* ``power_ir.rst``: power of the power virus, static IR drop and the grid.
* ``check_scripts.rst``: the project's own checks, each seen to fail.
* ``netlist_simulations.rst``: the netlist X, MBIST and scan simulations.
* ``mutants.rst``: the mutants that survive the testbench.
* ``delay_depth.rst``: the cell count at each delay depth at first
  synthesis.
