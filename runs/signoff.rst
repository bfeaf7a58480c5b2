.. ===========================================================================
.. signoff.rst : whole sign-off runs of the routed layouts
.. ===========================================================================

Whole sign-off runs
===================

The sign-off command was run in full, in all three modes and at all three
corners, on three routed layouts. The first two runs judged two layouts, each
from a snapshot of its DEF, GDS and
synthesized netlist (``build/snap_full1``, ``build/snap_full2``) with the
project's configuration pointed at the snapshot and the kit's extra DRC
rules left out (``[decks] extra_rules = false``, as the command allows over
10,000 cells):

::

    signoff run build/snap_full2/full.toml --out build/signoff/full2 -j 12

Run ``full1`` judged the routed layout of run 24 (placement without scan
chains, the first power grid), ``full2`` that of run 29 (scan chains, the
rebuilt grid). Both end in SIGNOFF FAIL; the configuration's constraints
were those of commit 570e005 for ``full2`` and the earlier ones for
``full1``.

1. Verdicts
-----------

The table gives each check's verdict. OPEN means that every failing item
is listed in ``signoff/pending``.

============  ==========================  ==========================
Check         ``full1`` (run 24)          ``full2`` (run 29)
============  ==========================  ==========================
lock          pass                        pass
design        pass                        pass
bench         pass                        pass
coverage      pass                        pass
mutants       open, 25 of 30              open, 25 of 30
gatesim       pass                        pass
size          pass                        pass
equiv         pass                        pass
rtl           pass                        pass
structure     fail, no lockup latches     pass
crossings     pass                        pass
placement     pass                        pass
macros        pass                        pass
grid          pass                        pass
antenna       pass                        pass
routing       fail, port nets             fail, port nets
power         pass, 251.4 mW              pass, 253.0 mW
ir            fail, 2.23% VDD             pass, 0.61% VDD, 0.66% VSS
drc           fail, density rules         fail, density rules
lvs           pass                        pass
corners       pass                        pass
parasitics    pass                        pass
slack         fail, -0.071 ns setup       fail, shift hold and removal
clocks        pass                        pass
electrical    fail, trunk fanout 11       pass
sdc           fail, SPI and shift ports   pass
constrained   pass                        pass
exceptions    pass                        pass
goals         pass                        pass
record        error, no recorded row      error, no recorded row
============  ==========================  ==========================

2. Report lines
---------------

``full1``, the items that failed:

::

    fail fanout/func/slow_1p08V_125C: 3 pins over; worst trunk_clock_buf_4/X 11 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.070564 ns, u_regs.read_address[0] to u_regs.rd_data[0]
    fail input_delay/func: spi_cs_n, spi_mosi: [46.26, 46.26] ns against the pin edge
    fail output_delay/func: spi_miso: [-1.265, 38.74] ns against the pin edge
    fail drop/VDD: 2.2344 % (at most 1.6), 26.8 mV
    fail top_layer: 76 nets above TopMetal1: clk on TopMetal2 at 1361.000 105.000 um
    fail rule/M2Fil.h: 34 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area'

``full2``, the items that failed:

::

    fail removal/shift/slow_1p08V_125C: -1.9728 ns, rst_n to u_spi.rd_addr[0]/RESET_B; 485 of 9822 endpoints
    fail hold/shift/slow_1p08V_125C: -2.5682 ns, fc_bcr to u_timer.u_bcr_sync.sync_q[0]/D; 3696 of 31386 endpoints
    fail hold/shift/fast_1p32V_m40C: -1.1206 ns; 3880 of 31386 endpoints
    fail top_layer: 76 nets above TopMetal1: clk on TopMetal2 at 1361.000 105.000 um
    fail rule/M2Fil.h: 33 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area'
    fail rule/M1.j: 1 of 'Min. global Metal1 density [%]: 35.00.'

3. Causes and what followed
---------------------------

* Port budgets at the pads. ``full1`` measured the SPI and shift-mode port
  delays against the pin edge, as at every pad, while the constraints gave
  them against the registers' mean clock arrival; they were off by the tree's
  latency. Commit 570e005 gives them against the clock at its pad, and
  ``full2`` passes ``sdc``.
* Shift mode. The same change moves the shift mode's 0 ns minimum input
  delay to the clk pad, so the tree's 2.7 ns insertion now falls inside the
  hold check of every input path, the scan inputs and ``scan_en`` among them,
  and inside the removal check of ``rst_n``. The flow repairs hold in
  ``func`` alone. Layout runs 30 and 31 closed it with delay chains behind
  the tester's inputs and ``rst_n`` held by case analysis in shift, with no
  hold exception (section 4 and ``runs/30_shift_hold_eco.rst``).
* IR drop. The first grid fed VDD mostly from one pad (``runs/power_ir.rst``);
  the rebuilt grid passes in ``full2``.
* Clock fanout and structure. The tree of run 24 had two trunk buffers with
  11 loads, and its placement had no scan chains; run 29 has neither fault.
* Routing. The check counts each port net's pin on its bond pad, which is
  on TopMetal2 in the kit's pad ring. No signal or clock wire is on
  TopMetal2 (the floorplan check's TopMetal2 item on the routed DEF), so the
  item is listed as a fault of the check.
* DRC. The GDS had no metal or active fill, so the kit's density rules
  failed; every other rule passed. The fill came with layout run 31
  (section 4).
* Record. No run was recorded with ``--record`` until ``full3``
  (section 4).

``full2`` ends with 25 checks passed, mutants open, and routing, drc,
slack and record failed (setup +0.026 ns, hold -2.568 ns in shift, power
252.98 mW, cell area 959,670 um2 without fill and macros, signal wire
length 6.53 m).


4. Runs on layout run 31
------------------------

Runs ``full3`` and ``full4`` judged the routed and filled layout of run 31
(``runs/30_shift_hold_eco.rst``) straight from the build, with the committed
configuration, which now leaves the kit's extra rules out itself and reads
the layout of the last repair:

::

    signoff run signoff/rishikesh_sync.toml --record --out build/signoff/full4 -j 12

``full3`` ran on the flow of commit 98e8e32, ``full4`` on commit 472d1b5,
whose only changes are the Metal5 fill over the SRAMs and the configuration's
shift-mode reset crossing. The table gives each check's verdict where it
differs from ``full2`` or changed between the two.

============  ==========================  ==========================
Check         ``full3`` (run 31)          ``full4`` (run 31)
============  ==========================  ==========================
crossings     fail, a stale entry         pass
routing       open, port nets             open, port nets
power         pass, 253.0 mW              pass, 253.0 mW
ir            pass, 0.61% VDD, 0.67% VSS  pass, 0.61% VDD, 0.67% VSS
drc           fail, one Metal5 window     pass
lvs           pass                        pass
slack         pass, +0.116 ns, +0.053 ns  pass, +0.116 ns, +0.053 ns
record        written                     written
============  ==========================  ==========================

``full3``, the items that failed:

::

    fail other/rst_n#2: rst_n: matches no crossing that an earlier entry has not taken
    fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00)
    fail top_layer: 76 nets above TopMetal1: clk on TopMetal2 at 1361.000 105.000 um
    fail all: 83.333 % (at least 85), 25 of 30 caught

With ``rst_n`` held by case analysis in ``shift``, the configuration's
crossing entry for ``rst_n`` in that mode matched nothing, and it was
removed. The fill left Metal5 at 25% or a little more in the windows over
the east macro column, where the SRAMs took no fill; they draw no Metal5, so
the fill script now covers them on Metal5, clear of the grid's stripes.

``full4`` ends in SIGNOFF OPEN, with 27 checks passed and the two open
items of ``signoff/pending``:

::

    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 1034 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          24 of 24 items passed
            compared 164174 instances, 43604 nets and 80 ports
    OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  routing      top_layer: 76 nets above TopMetal1: clk on TopMetal2 at 1361.000 105.000 um
    SIGNOFF OPEN rishikesh_sync (not signed off): 27 passed; open: mutants, routing

Its figures are in ``runs/signoff.csv``: setup +0.116 ns, hold +0.053 ns,
power 252.98 mW, cell area 968,750 um2 without fill and macros, signal wire
length 5.53 m, no DRC marker and no router violation. The ``record`` check
wrote them and compared nothing, as on every run with ``--record``; a later
run compares its figures with them. The ``rtl`` check's note says that 48 of
33,240 compare points rest on 20,000 random cycles rather than a proof
(``u_zs.entry_count`` and ``u_zs.entry_left``).

Run ``full5`` repeated ``full4`` without ``--record`` on the same build and
configuration (commit 0657433). It ends in SIGNOFF OPEN with 28 checks
passed, the same two open items, and ``record`` passed, its 21 figures
within 2% of ``runs/signoff.csv``:

::

    PASS  record       21 of 21 items passed
    SIGNOFF OPEN rishikesh_sync (not signed off): 28 passed; open: mutants, routing

The kit's antenna deck was also run by hand on the filled GDS of run 31, in
a copy that counts a diode only where it is joined to the gate up to the
metal being checked, rather than anywhere on the finished net. It took 31 minutes and
reported no marker in any of its 31 rule categories.

The kit's extra DRC rules were not run, and the parasitics of the sign-off
timing leave the fill out, so the fill's coupling capacitance is not in the
slack figures. The fill script's own look at fill width, spacing among the
fill shapes and the 5 um size limit found no fault.


5. Run from a clean checkout
----------------------------

Run ``full6`` is the whole sign-off of ``make signoff`` on a clean checkout
of commit 0ad7a25, with ``build/`` empty:

::

    git clone <repository> clean && cd clean
    make signoff SIGNOFF_ARGS=--record

The make built layout run 46 from the RTL (synthesis, placement with the
scan chains, the clock tree, routing with the decoupling cells, the sign-off
timing run before the last repair, the fill and its extraction, the last
repair and the fill again). Every stage's database has the same hash as in
layout run 44, so the two runs are one layout. The sign-off ran with
``--record`` and wrote ``runs/signoff.csv``. It ends in SIGNOFF OPEN with
the mutant check as the only open item:

::

    PASS  slack        57 of 57 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          24 of 24 items passed
    PASS  goals        4 of 4 items passed
    N/A   lock         (no lock folder beside the checkout, so nothing was compared)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The clean checkout stood where no lock folder lies beside it, so the lock
check was not applicable in this run. Its figures are setup +0.274 ns
(slow corner, ``func`` and ``mbist``), hold +0.052 ns (``shift``, fast
corner), power 252.6 mW, static drop 0.616% on VDD (7.39 mV) and 0.686% on
VSS (8.23 mV), cell area 958,310 um2 without fill and macros, signal wire
length 4.88 m, no DRC marker and LVS clean. The DRC check took 27 minutes
and LVS 32, with the 22,501 decap cells.

The project's own checks ran after it in the same make: the clock report
(insertion 2.62, 1.66 and 1.14 ns and skew 0.31, 0.21 and 0.16 ns at the
slow, typical and fast corners), the floorplan check on the placed and the
routed DEF, the netlist X, MBIST and scan shift simulations on the placed
and final netlists, the slack with the fill (``--require-met``), the hand-off
views with their read-back, the pinout check and the IR report. Their
results are in the records of each (``fill_margin.rst``, ``views.rst``,
``netlist_simulations.rst``, ``power_ir.rst``). Every one passed: the clock
report (``CLOCK PASS``), both floorplan checks, the 11 netlist simulations,
the slack with the fill (smallest +0.175 ns setup and +0.037 ns hold), the
views' read-back (117 passed, none failed, 4 open at ``spi_cs_n``'s timing
models), the pinout check (12 of 12 rules) and the IR report (9.24 and
10.28 mV at 1.25 times the power, within 24 mV). The make ended with exit
0, because sign-off exits with 0 where every open item is listed in
``signoff/pending``.


6. Release run
--------------

Run ``full7`` is the whole sign-off of ``make signoff`` on a clean checkout
of the release commit d57283a, whose ``runs/signoff.csv`` holds the figures
of ``full6``. The checkout stood beside the locked limits, so the lock check
ran, and the run was made without ``--record``, so that the ``record`` check
compared its figures with those of ``full6``. The make built layout run 48,
whose databases have the same hashes as those of runs 44 and 46.

::

    make signoff
    PASS  lock         2 of 2 items passed
    PASS  slack        57 of 57 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN rishikesh_sync (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The only open item is the mutant check (25 of 30), listed in
``signoff/pending``. No run with ``--release`` was made, since that item is
open and the release bars fail on it. The design is therefore released as
1.0 from this layout without being signed off.

The project's own checks in the same make repeated those of ``full6`` on the
same layout: ``CLOCK PASS``, both floorplan checks, the 11 netlist
simulations, the slack with the fill (``with fill, setup and hold are met in
every mode and corner``), the views' read-back (117 passed, none failed, 4
open), the pinout check (12 of 12) and the IR report (within 2% at 1.25
times the power). The make ended with exit 0.


7. Runs on the floorplan without global-route overflow
------------------------------------------------------

Runs ``full8`` and ``full9`` are the whole sign-off of ``make signoff`` on
clean checkouts of commits b3e2d11 and 32e2640, with ``--record``, beside the
locked limits. Both built the floorplan of layout run 67, whose global
routing ends with no overflow (record "Runs 49 to 69: the west strip's
routes and a global route without overflow"), as layout runs 68 and 69.

``full8`` (layout run 68) ended in SIGNOFF FAIL with 27 checks passed: the
fill had taken Metal5 to 61.16% of the die, over the 60% of rule M5.k.

::

    FAIL  drc          3 of 4 items passed, 1548 s
            fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.' at (1361.50, 1361.50) in rishikesh_sync
    PASS  lvs          24 of 24 items passed, 1919 s
    SIGNOFF FAIL rishikesh_sync (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Commit 32e2640 gives Metal5 fill bars no wider than 1.2 um. ``full9``
(layout run 69) ends in SIGNOFF OPEN with the mutant check as its only open
item, and wrote its figures to ``runs/signoff.csv``:

::

    make signoff SIGNOFF_ARGS=--record
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 186 s
    PASS  power        4 of 4 items passed, 478 s
    PASS  routing      6 of 6 items passed, 586 s
    PASS  ir           2 of 2 items passed, 733 s
    OPEN  mutants      1 of 2 items passed, 1029 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1611 s
    PASS  lvs          24 of 24 items passed, 2073 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.235 ns (slow corner, ``func`` and ``mbist``, from the
synchronized reset to the enable of a north channel's clock gate), hold
+0.050 ns (``shift``, fast corner), power 250.6 mW (206.5 mW without the
pads), static drop 0.666% on VDD (7.99 mV) and 0.690% on VSS (8.28 mV),
cell area 953,629 um2 without fill and macros, signal wire length 4.06 m
(4.88 m in ``full6``), no router violation, no DRC marker with Metal5 at
55.1% of the die, and LVS clean with 23,257 decap cells.

The project's own checks ran after it in the same make, and every one
passed: the clock report (insertion 2.574, 1.638 and 1.137 ns and skew
0.293, 0.210 and 0.179 ns at the slow, typical and fast corners,
``CLOCK PASS``), the floorplan check on the placed and the routed DEF (core
utilization 54.1% placed, 56.0% routed), the 11 netlist simulations on the
placed and final netlists (X, MBIST clean and with forced faults, scan shift
of all eight chains), the slack with the fill (smallest +0.084 ns setup and
+0.023 ns hold), the views' read-back (117 passed, none failed, 4 open at
``spi_cs_n``'s timing models), the pinout check (12 of 12 rules) and the IR
report (9.98 and 10.35 mV at 1.25 times the power, within 24 mV). The make
took 69 minutes on 8 threads.


8. Release 1.1 again, with the grid's current density
-----------------------------------------------------

Run ``full10`` is ``make signoff`` on a clean checkout of commit 2335043,
whose build is that of release 1.1, beside the locked limits and without
``--record``. It rebuilt layout run 69 with the same figures to the last
digit (setup +0.235 ns, hold +0.050 ns, power 250.64 mW, static drop
0.666% and 0.690%), so the record check compared its 21 figures with
``runs/signoff.csv`` and passed.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 163 s
    PASS  ir           2 of 2 items passed, 572 s
    OPEN  mutants      1 of 2 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1191 s
    PASS  lvs          24 of 24 items passed, 1392 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN rishikesh_sync (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The make took 48 minutes on 8 threads, and every project check of that
commit passed. Its ``ir`` folder gave the current density check its first
run (record "Power and static IR drop under the power virus", section 11):
nothing over its limit, worst ratio 0.548 on VDD and 0.454 on VSS. Its
parasitics gave the clock report of every tree its first run, which failed
at ``spi_sclk`` and at ``clk`` in ``shift`` (record "Run 70: skew of every
clock tree at its active edges"). Its ``clock_skew_ns`` of 0.754 ns is the
figure that the record explains.


9. Release 1.2: both levels from one checkout
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout builds and signs
off both levels in turn: the base, then ECO 1's stage on the base's layout,
timed on the base's sign-off parasitics, then the ECO level's sign-off,
each followed by the project's checks on its own results.

The first release run, ``full11`` on commit 1faa234, built layout run 70
again and ended the base's sign-off in SIGNOFF OPEN with the mutant item
open, setup +0.282 ns and hold +0.051 ns. Its views' read-back then failed
9 items: the hand-off parasitics left ``clkbuf_leaf_1_clock_spi/Y``
unannotated, a tree cell that had fed only the moved inverter and drove
nothing. The run was stopped there, and commit 4d2ae9f removes such cells
(record "Run 70: skew of every clock tree at its active edges").

The release run on commit 4d2ae9f built layout run 71 and its sign-off
``full12``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 119 s
    PASS  power        4 of 4 items passed, 350 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  ir           2 of 2 items passed, 710 s
    OPEN  mutants      1 of 2 items passed, 815 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  lvs          24 of 24 items passed, 1376 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.212 ns (slow corner, ``func`` and ``mbist``, a BIST
collar's fail flag), hold +0.050 ns (``shift``, fast corner), power
250.69 mW, static drop 0.666% on VDD (7.99 mV) and 0.692% on VSS
(8.30 mV), cell area 952,816 um2 without fill and macros, signal wire
length 4.05 m, no router violation, no DRC marker and LVS clean. The
project's checks that followed all passed: the clock report of every tree
(insertion 2.600 ns, skew 0.388 ns at the slow corner, ``CLOCK PASS``), the
floorplan check on the placed and routed DEF, the 11 netlist simulations,
the slack with the fill (smallest +0.161 ns setup and +0.027 ns hold), the
views' read-back (117 passed, none failed, 4 open), the pinout check (12 of
12 rules), the IR report and the current density check (worst ratio 0.548
on VDD and 0.454 on VSS).

The ECO level's stage then ran on run 71 (run E2) and its sign-off
``eco1-b`` followed:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        57 of 57 items passed, 155 s
    PASS  frozen       7 of 7 items passed, 228 s
    PASS  ir           2 of 2 items passed, 565 s
    PASS  rtl          7 of 7 items passed, 825 s
    OPEN  mutants      1 of 2 items passed, 938 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  lvs          24 of 24 items passed, 1416 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN rishikesh_sync_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Its figures are in the record "ECO 1: line test and revision 2 on the
routed layout": setup +0.212 ns and hold +0.050 ns as at the base, 40 logic
cells added, 105 nets rerouted, power 250.72 mW, the same static drop, DRC
and LVS clean. Its project checks all passed. Both levels wrote their
figures to ``runs/signoff.csv`` (19 for each level),
and the make ended with exit 0 after 90 minutes on 8 threads.

10. Toward release 1.3: the spare cells' base with the extra rules
------------------------------------------------------------------

Three whole sign-off runs were made on the layouts with spare cells, each
with the kit's extra DRC rules, one at a time and without ``--record``:
``full13a`` on layout run 73 in the working tree, ``full13b`` on layout run
74 in a clean clone of commit 067932d (configuration of commit f96b2d0),
and ``eco1-c`` on ECO 1's run E3 on run 74. The table gives their verdicts.

==========  ======  =======  ========================================  ========
Run         Passed  Open     Failed                                    DRC time
==========  ======  =======  ========================================  ========
full13a     28      mutants  record (cell area, wire length)           3,953 s
full13b     28      mutants  record (cell area, wire length)           4,112 s
eco1-c      29      mutants  record (cell area, wire length)           4,698 s
==========  ======  =======  ========================================  ========

The ``record`` check holds each figure to the one last recorded in
``runs/signoff.csv``, which is release 1.2's. Cell area grew 4.0% (run 73)
and 4.6% (run 74) with the spare cells and the slew repair's buffers, and
wire length 6.1% and 4.4%, beyond its 2%. The release run's ``--record``
writes the new figures; until it runs, the failure stands and says only
that the layout has changed. The sign-off lines of ``full13b``:

::

    PASS  drc          3 of 3 items passed, 4112 s
    PASS  lvs          24 of 24 items passed, 1785 s
    FAIL  record       19 of 21 items passed, 0 s
            fail cell_area_um2: 9.9674e+05, recorded as 9.5282e+05 (within 1.91e+04)
            fail wire_length_um: 4.2316e+06, recorded as 4.0536e+06 (within 8.11e+04)
    figures: ... power_mw=252.97 period_ns=7.102 setup_slack_ns=0.097995 hold_slack_ns=0.047054 ...
    SIGNOFF FAIL rishikesh_sync (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The release 1.2 runs of the extra rules alone, on that release's final GDS,
are in the record "Runs 72 to 74: spare cells, the data-net slew limit and
the full rule deck", section 1.

11. Release 1.3: both levels from one checkout, with the extra rules
--------------------------------------------------------------------

The release run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit f09c4ef beside the locked limits, with ``build/`` an empty folder,
on 8 threads. A first start on commit 0a1c643 was stopped by its process
group 24 minutes in, during the base's sign-off, once the readout window
step of commit f09c4ef was ready; nothing of it was kept. The run built
layout run 75, which repeats run 74w (the readout step included): the two
give the same slack at each of about 63,000 endpoints in each of the four
mode and corner pairs compared (``func`` slow and fast, ``shift`` fast,
``mbist`` typical). Its whole sign-off ``full13``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 252 s
    PASS  clocks       21 of 21 items passed, 431 s
    PASS  power        4 of 4 items passed, 488 s
    PASS  routing      6 of 6 items passed, 621 s
    PASS  ir           2 of 2 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 805 s
    OPEN  mutants      1 of 2 items passed, 1207 s
    PASS  lvs          24 of 24 items passed, 1670 s
    PASS  drc          3 of 3 items passed, 4064 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.321 ns (slow corner, ``func`` and ``mbist``, an
engine's read data to its write data), +0.430 ns at the output port
(``dout_frame``), hold +0.047 ns (``shift``, fast corner) and +0.073 ns in
``func``, +0.644 ns at the output port; power 252.97 mW; static drop
0.622% on VDD (7.47 mV) and 0.695% on VSS (8.34 mV); cell area 996,655 um2
without fill and macros; signal wire length 4.23 m; no router violation;
DRC with the main, density and extra rules (863 rules) without a marker in
4,064 s; LVS clean. The 1,034 markers where a bond pad meets its I/O cell
lie inside black boxes and are not counted, as before.

The base's project checks all passed on run 75: the clock report of every
tree with the 188 spare flops among the ``clk`` sinks (insertion 2.700 ns,
skew 0.421 ns on ``spi_sclk`` and 0.393 ns on ``clk`` at the slow corner,
``CLOCK PASS``), the floorplan check with the spare clusters on the placed
and routed DEF, the X, MBIST and scan shift simulations on the placed and
final netlists, the slack with the fill (smallest +0.249 ns setup and
+0.031 ns hold), the views' read-back (117 passed, none failed, 4 open),
the pinout check (12 of 12 rules), the IR report, the current density
check (worst ratio 0.531 on VDD's TopMetal1 and 0.573 on VSS's Metal1) and
the slew report (none of 37,476 data nets over 1.0 ns).

ECO 1's unchanged stage then ran on run 75 (run E4), and its sign-off
``eco1-d`` followed:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  slack        57 of 57 items passed, 175 s
    PASS  frozen       7 of 7 items passed, 254 s
    PASS  ir           2 of 2 items passed, 703 s
    PASS  rtl          7 of 7 items passed, 863 s
    OPEN  mutants      1 of 2 items passed, 1007 s
    PASS  lvs          24 of 24 items passed, 1800 s
    PASS  drc          3 of 3 items passed, 4298 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Its figures: 44 logic cells added (at most 70) and 133 nets rerouted (at
most 150), no change to the frozen ports, pins, outline, placement or
tree; setup +0.321 ns, +0.546 ns at the output port; hold +0.047 ns; power
253.00 mW; the same static drop; DRC with the extra rules without a marker
and LVS clean. Both levels wrote their figures to ``runs/signoff.csv`` (19
for each level).


12. Commit d4e4be7: TopMetal1 without a reserve, not released
--------------------------------------------------------------

A release run, ``make signoff SIGNOFF_ARGS=--record``, ran on a clean
clone of commit d4e4be7 beside the locked limits, with ``build/`` an empty
folder, on 8 threads; the make took 3 h 47 min and ended with exit 2,
since the ECO level's sign-off did not pass. Commit d4e4be7 differs from
release 1.3 (commit f09c4ef) in global routing alone, which keeps no
reserve on TopMetal1 (record "Runs 72 to 74: spare cells, the data-net
slew limit and the full rule deck", section 7). The run built
layout run 76. Its databases up to the tree are those of run 75 to the
byte, and from global routing to the base's final DEF those of run 75t.
Global routing ends its stage without overflow (first full route one track
on Metal3, none after the stage's setup and hold repair). Its whole
sign-off ``full14``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        57 of 57 items passed, 271 s
    PASS  clocks       21 of 21 items passed, 458 s
    PASS  power        4 of 4 items passed, 521 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  rtl          7 of 7 items passed, 864 s
    OPEN  mutants      1 of 2 items passed, 1294 s
    PASS  lvs          24 of 24 items passed, 1992 s
    PASS  drc          3 of 3 items passed, 4458 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.414 ns at the output port (``dout[15]``) and
+0.557 ns between registers (slow corner, ``func`` and ``mbist``, a BIST
collar's port-B check to its fail flag), hold +0.033 ns (``shift``, fast
corner, ``hit_in[5]`` to its sampler) and +0.079 ns in ``func``, +0.520 ns
at the output port; power 252.95 mW; static drop 0.622% on VDD (7.47 mV)
and 0.693% on VSS (8.31 mV); cell area 996,746 um2 without fill and
macros; signal wire length 4.24 m; no router violation; DRC with the main,
density and extra rules without a marker in 4,458 s; LVS clean. The 1,034
markers where a bond pad meets its I/O cell lie inside black boxes and are
not counted, as before.

Before its last repair, sign-off's timing of run 76 gave +0.414 ns of setup
and +0.033 ns of hold; the last repair's readout step changed 17 delay
cells and left every readout port at least +0.415 ns of setup and
+0.358 ns of hold in the worse of its two views. Register-to-register
setup rose from +0.321 ns on run 75 to +0.557 ns. The worst hold fell
from +0.047 to +0.033 ns on the same path, ``hit_in[5]`` through its delay
chain to its sampler's data pin in ``shift`` at the fast corner; the last
repair pads only scan inputs in ``shift`` (it lists this pin with
FLW-0791), so the chain behind the pad sets that margin.

The base's project checks all passed on run 76: the clock report of every
tree with the 188 spare flops among the ``clk`` sinks (insertion 2.691 ns,
skew 0.411 ns on ``spi_sclk`` and 0.382 ns on ``clk`` at the slow corner,
``CLOCK PASS``), the floorplan check with the spare clusters on the placed
and routed DEF, the X, MBIST and scan shift simulations on the placed and
final netlists, the slack with the fill (smallest +0.254 ns setup and
+0.017 ns hold), the views' read-back (117 passed, none failed, 4 open,
``spi_cs_n`` up to 52.3 ps), the pinout check (12 of 12 rules), the IR
report, the current density check (worst ratio 0.532 on VDD's Metal1 and
0.574 on VSS's Metal1) and the slew report (none of 37,432 data nets over
1.0 ns).

ECO 1's unchanged stage then ran on run 76 (run E5), and its sign-off
``eco1-e`` followed:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  slack        57 of 57 items passed, 197 s
    PASS  frozen       7 of 7 items passed, 273 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 940 s
    OPEN  mutants      1 of 2 items passed, 1122 s
    PASS  lvs          24 of 24 items passed, 2375 s
    PASS  drc          3 of 3 items passed, 5073 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 185 (at most 150)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rishikesh_sync_eco1 (not signed off): 28 passed; failed: goals; open: mutants; not applicable: rebuilt, levels, faults, record

Its figures: 44 logic cells added (at most 70) and 185 nets rerouted (at
most 150), no change to the frozen ports, pins, outline, placement or
tree; setup +0.435 ns (the register file's read address to its read data)
and +0.462 ns at the output port; hold +0.033 ns; power 252.98 mW. Every project check of the ECO level passed: the clock
report, the floorplan check on the routed DEF, the slack with the fill,
the views' read-back, the scan shift, X and MBIST simulations of the final
netlist, the pinout check, the IR report, the current density check, the
slew report and the map onto the spares (34 gates and 2 flops, no gap,
worst 127 um).

The ECO's goal on rerouted nets failed, so this run is not a release, and
commit 561dcc3 restores TopMetal1's reserve; the flow then builds run 75's
layout again, and release 1.3 (commit f09c4ef) stays the release. The
record "Runs 72 to 74: spare cells, the data-net slew limit and the full
rule deck", section 7, gives what the ECO's routing met on run 76 and the
changes to its stage that were tried. The run's ``--record`` wrote its
figures into its own clone's ``runs/signoff.csv``; the committed file keeps
release 1.3's, which the flow builds again.


13. Commit 2a6b93b: the MBIST nets below TopMetal1, stopped
-----------------------------------------------------------

A release run, ``make signoff SIGNOFF_ARGS=--record``, ran on a clean
clone of commit 2a6b93b beside the locked limits, with ``build/`` an empty
folder, on 8 threads. Commit 2a6b93b differs from release 1.3 in global
routing's hook alone, which holds the MBIST sequencer's nets and the BIST
collars' fail flags below TopMetal1 (record "Runs 72 to 74: spare cells,
the data-net slew limit and the full rule deck", section 10). The run built
layout run 81: global routing ended its stage 4 tracks over the reserve,
detailed routing without a violation, and sign-off's timing before the
last repair gave +0.432 ns of setup and +0.047 ns of hold. While the
base's whole sign-off ran, ECO 1's unchanged stage on a copy of run 81's
final layout (run E9) changed 120 start nets, where the same stage on run
80, the same layout built in a scratch copy, had led to 167 nets rerouted
in the sign-off command's ``goals`` check, over the ECO's 150. The run was
then stopped by its process group. Of the base's sign-off, the checks that
had ended passed (among them ``slack`` 57 of 57, ``clocks``, ``power``,
``routing``, ``ir`` and ``rtl``) and ``mutants`` was open as before; DRC
and LVS had not ended, and no sign-off figure of it was kept. Commit
3eb8731 takes the hook back, so the flow builds run 75's layout again and
release 1.3 (commit f09c4ef) stays the release.


14. Release 1.4: the new packer's base and ECO 1 on it
------------------------------------------------------

The release run is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit 1ebb2f3 beside the locked limits, with ``build/`` an empty
folder, on 8 threads. Two earlier starts were stopped by their process
groups: one on commit 50e34fa after its base layout, which the last
repair's data-input step of commit 3eaceb7 then changed, and one on
3eaceb7 13 minutes in, when the testbench's 15-hit rate check of commit
1ebb2f3 was ready; nothing of them was kept but the first's DEF, which
equals layout run 82's. The run built layout run 83, whose final DEF
equals run 82a's (sha256 2839411...). Its whole sign-off ``full15``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  slack        57 of 57 items passed, 288 s
    PASS  clocks       21 of 21 items passed, 409 s
    PASS  power        4 of 4 items passed, 718 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  routing      6 of 6 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 1362 s
    OPEN  mutants      1 of 2 items passed, 1509 s
    PASS  lvs          24 of 24 items passed, 1945 s
    PASS  drc          3 of 3 items passed, 5669 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.369 ns (slow corner, ``func`` and ``mbist``, an
engine's read data to its write data), +0.389 ns at the output port
(``dout[11]``), hold +0.027 ns (``shift``, fast corner, ``hit_in[8]`` to
its sampler) and +0.070 ns in ``func``, +0.563 ns at the output port;
power 253.66 mW; static drop 0.627% on VDD (7.53 mV) and 0.712% on VSS
(8.54 mV); cell area 1,002,964 um2 without fill and macros; signal wire
length 4.33 m; no router violation; DRC with the main, density and extra
rules (863 rules) without a marker in 5,669 s; LVS clean. The mutant draw
caught 25 of 30 and 18 of 20, as on release 1.3. The 1,034 markers where a
bond pad meets its I/O cell lie inside black boxes and are not counted, as
before.

The make was stopped by its process group once the base's sign-off had
ended, and the rest of its recipe ran by hand from the same checkout, the
base's project checks beside ECO 1's layout (``make eco1-gds``), which
the recipe runs one after the other, to start the ECO level's sign-off
about 20 minutes sooner. The commands, options and output folders are
those of the recipe.

The base's project checks all passed on run 83: the clock report of every
tree with the 186 spare flops among the ``clk`` sinks (insertion 2.716 ns,
skew 0.383 ns on ``spi_sclk`` and 0.337 ns on ``clk`` at the slow corner,
``CLOCK PASS``), the floorplan check with the spare clusters on the placed
and routed DEF, the X, MBIST and scan shift simulations on the placed and
final netlists (8 chains of 1,232 and 1,233 flops, no mismatch), the slack
with the fill (smallest +0.237 ns setup and +0.010 ns hold, the latter
``hit_in[8]`` to its sampler in the shift mode at the fast corner), the
views' read-back (117 passed, none failed, 4 open, ``spi_cs_n`` up to
52.6 ps), the pinout check (12 of 12 rules), the IR report (at 1.25 times
the power 0.784% on VDD and 0.889% on VSS, the north VDD pad at 76.5 mA),
the current density check (worst ratio 0.533 on VDD's Metal1 and 0.449 on
VSS's Metal1), the slew report (none of 37,882 data nets over 1.0 ns) and
the hit inputs' sampling spread (at most 0.313 ns, the rising stages at the
slow corner, against 0.444 ns).

ECO 1's unchanged stage then ran on run 83 (run E11), with the same final
DEF as run E10, and its sign-off ``eco1-f`` followed. When this record was
written it had passed 27 checks, among them ``frozen`` (7 of 7), ``slack``
(57 of 57, setup +0.369 ns, hold +0.025 ns), ``power``, ``ir``,
``routing``, ``rtl`` and ``lvs``, with ``mutants`` open as on the base, and
its DRC with the extra rules was still running after 92 minutes in the
longest part of the maximal set (81 minutes on the base). The ECO level's
project checks that do not read the sign-off's report passed: the clock
report, the routed floorplan check, the final netlist's X, MBIST and scan
shift simulations (chains 2 and 4 at 1,233 and 1,234 flops), the pinout
check, the slew report (none of 37,927 data nets over 1.0 ns), the hit
inputs' sampling spread (at most 0.313 ns) and the spare map (0 gaps). The
slack with the fill, the views' read-back, the IR report and the current
density check wait for the report and had not run. ``runs/signoff.csv``
holds ``full15``'s 19 figures for the base and still ``eco1-d``'s for the
ECO level.


15. Release 1.4 again, to the end of ECO 1's level
---------------------------------------------------

ECO 1's sign-off ``eco1-f`` of section 14 ran every check, the last being
``goals``, and was stopped with its workplace before it wrote its report
and verdict, so it gave none. Its build folder did not survive, and the
release run was made again: ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit 1ebb2f3 beside the locked limits, with ``build/`` an
empty folder, on 8 threads, from 21:57 to 00:30 (2 h 32 min).

Synthesis and the base's layout gave layout run 84, whose final DEF after
the last repair equals run 83's (sha256 2839411...). Its whole sign-off
``full16`` ran from 22:15 to 23:22 and repeated ``full15``: the same 28
checks passed, ``mutants`` open with 25 of 30 and 18 of 20 caught, and the
same 19 figures, which ``--record`` wrote to ``runs/signoff.csv`` without a
change. DRC with the main, density and extra rules (863 rules) passed in
3,940 s, LVS in 1,417 s.

The make was stopped by its process id once ``full16`` had started (the
sign-off's own process went on), and the rest of the recipe ran by hand
from the same checkout with its commands, options and output folders, in
another order: ``make eco1-gds`` from 22:25, once ``full16``'s
``parasitics`` check had written the parasitics that ECO 1's stage reads;
ECO 1's whole sign-off when ``full16`` had ended; the base's project checks
beside it, then the ECO level's checks that do not read its report, then,
once it had ended, those that do (the slack with the fill, the views'
read-back, the IR report and the current density check). Every make of
them ended with exit 0.

ECO 1's stage on run 84 (run E12, final DEF sha256 480e6399...) and its
sign-off ``eco1-g``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  slack        57 of 57 items passed, 157 s
    PASS  clocks       21 of 21 items passed, 211 s
    PASS  frozen       7 of 7 items passed, 214 s
    PASS  power        4 of 4 items passed, 390 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  rtl          7 of 7 items passed, 530 s
    PASS  ir           2 of 2 items passed, 582 s
    OPEN  mutants      1 of 2 items passed, 784 s
    PASS  lvs          24 of 24 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 3533 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rishikesh_sync_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.369 ns (slow corner, ``func`` and ``mbist``, the
same engine path as the base), +0.557 ns at the output port
(``dout[11]``), hold +0.025 ns (``shift``, fast corner, ``hit_in[8]`` to
its sampler) and +0.070 ns in ``func``; ``frozen`` with no change but the
two new flops; ``goals`` with 45 cells added and 104 nets rerouted
(against 70 and 150), as on runs E10 and E11; power 253.68 mW (209.5 mW
without the pads), 0.02 mW above the base; static drop 0.628% on VDD
(7.53 mV) and 0.712% on VSS (8.54 mV); cell area 1,003,534 um2 without
fill and macros, utilization 57.4%; signal wire length 4.34 m; no router
violation; ``clock_skew_ns`` 0.754 ns; DRC with the main, density and
extra rules (863 rules) without a marker, LVS clean. The mutant draw
caught 25 of 30 and 18 of 20, the base's survivors.

The base's project checks on run 84 gave every figure of section 14 again.
The ECO level's project checks all passed on run E12: the clock report
(insertion 2.717 ns, skew 0.383 ns on ``spi_sclk`` and 0.335 ns on
``clk`` at the slow corner), the routed floorplan check, the final
netlist's X, MBIST and scan shift simulations (chains 2 and 4 at 1,233 and
1,234 flops, no mismatch), the pinout check (12 of 12 rules), the slew
report (none of 37,927 data nets over 1.0 ns), the hit inputs' sampling
spread (at most 0.313 ns, the rising stages at the slow corner, against
0.444 ns), the spare map (33 gates, 2 flops and 9 of 10 repair buffers on
65 spare cells of 12 clusters, the worst 101 um from its loads, 0 gaps),
the slack with the fill (smallest +0.232 ns setup and +0.0085 ns hold, the
latter ``hit_in[8]`` to its sampler in the shift mode at the fast
corner), the views' read-back (117 passed, none failed, 4 open,
``spi_cs_n`` up to 52.6 ps), the IR report (at 1.25 times the power
0.784% on VDD and 0.890% on VSS, the north VDD pad at 76.5 mA) and the
current density check (worst ratio 0.533 on VDD's Metal1 and 0.449 on
VSS's Metal1). ``runs/signoff.csv`` holds ``full16``'s figures for the
base, equal to ``full15``'s, and ``eco1-g``'s for the ECO level.
