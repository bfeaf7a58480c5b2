.. ===========================================================================
.. views.rst : hand-off views of the final layout and their read-back
.. ===========================================================================

Hand-off views
==============

The chip leaves the project as its filled GDS and as a set of views for
the tools at the next level: a LEF abstract, Liberty timing models, the
final netlist, parasitics and the constraints of each mode. ``make views``
builds them from the layout after the last repair and the fill, into
``build/views/``, and then reads each of them back with a tool that uses
it. The views are build products and are not committed. ``VIEWS_LAYOUT``
names the layout folder (by default the last repair's results folder) and
``VIEWS_SIGNOFF`` the sign-off run of the same layout whose figures the
read-back compares against (by default ``build/signoff/rishikesh_sync``,
which the full sign-off writes).

The run in this record built the views of layout run 31 (the frozen copy in
``build/ref31``) and compared them with the whole sign-off run ``full5`` on
the same layout, with the command below. With two threads the build took
under a minute and the read-back three.

.. code-block:: text

   make views VIEWS_LAYOUT=build/ref31 VIEWS_SIGNOFF=build/signoff/full5 \
     VIEWS_DIR=build/h_views/views

1. Views
--------

The table below lists the views of run 31 with the tool that wrote each.
Corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and modes
are ``func``, ``shift`` and ``mbist``.

===================  ===================================  ==================  ============
View                 File                                 Written by          Size
===================  ===================================  ==================  ============
GDS, seal ring,      ``rishikesh_sync.gds``               copy of             170 MB
fill                                                      ``6_final_filled``
LEF abstract         ``rishikesh_sync.lef``               place and route     22 kB
Logic netlist        ``rishikesh_sync.v``                 place and route     7.1 MB
Supply netlist       ``rishikesh_sync.pg.v``              place and route     15.5 MB
Parasitics           ``rishikesh_sync_<corner>.spef``     OpenROAD            57.6 MB each
Timing models        ``rishikesh_sync_<corner>.lib``      place and route     192-196 kB
Constraints          ``<mode>.sdc``                       place and route     21-24 kB
===================  ===================================  ==================  ============

The logic netlist leaves out the bond pads, corners, I/O and core fillers
and taps. It keeps the 19 antenna diodes, because the parasitics name their
pins. The supply netlist holds every one of the 164,174 instances of the
DEF, with their supply pins on ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``.

The abstract has the die's size (2,723 um square) and 80 pins, 76 signal
ports and 4 supplies. Their 94 shapes are the bond pads' TopMetal2 squares
of 70 um, one for each pad. Every routing layer from Metal1 to TopMetal2 is
obstructed over the die, except a 70 um ring at its edge on TopMetal2.

The parasitics are extracted once from the final DEF with the kit's
extraction rules and the cut resistances of the technology LEF. The corner
files scale every capacitance by 1.12 at the slow corner and 0.88 at the
fast one, with resistance unchanged, as sign-off's parasitics corners do.
The nets between the pad cells and their bond pads (76) are not extracted,
as in sign-off.

The constraints of each mode were read on the final netlist with the
typical libraries and written out again with propagated clocks, so that
every name is one of the final netlist and every generated list is flat.

Each timing model was written in a session of its own, with only that
corner's libraries and parasitics loaded, from the functional constraints
without their ``set_driving_cell`` lines. With several corners loaded, the
fast model takes the slow corner's delays and hides hold misses at the
board.

2. Read-back
------------

Every view was read back once by a tool that uses it. The table below gives
each check and its tolerance. A missing or empty view, a tool that does not
finish, or a figure that is not found fails the read-back.

============  ===============================  =====================================  ==========
View          Read by                          Compared with                          Tolerance
============  ===============================  =====================================  ==========
GDS           KLayout (Python module)          source bytes, one top cell             exact
                                               ``rishikesh_sync``, fill on
                                               datatype 22 of Metal1 to Metal5,
                                               seal ring (EdgeSeal 39/0), box
                                               within the die
LEF           OpenROAD, detailed router's      DEF pins and die, obstruction on       0 nm
              pin access on one instance       all 7 routing layers, an access
                                               point on every signal pin
Netlist,      OpenSTA, 9 sessions              sign-off's worst setup and hold        25 ps,
SPEF, SDC                                      slack in each mode and corner          10 ps
Netlist,      OpenSTA, 9 sessions with         the same figures                       1 ps
SDC           sign-off's own parasitics
SPEF          OpenSTA, as above                every driver inside the chip           none left
                                               annotated, total capacitance           5%
                                               against sign-off's figure
SDC           OpenSTA, as above                warnings and errors on reading         none
Supply        OpenROAD, linked against the     instance count of the DEF, every       exact
netlist       cell abstracts                   supply pin connected
Liberty       OpenSTA, model in a wrapper      slack at 6 ports against the           20 ps
                                               netlist with the same constraints
============  ===============================  =====================================  ==========

The run ended with 115 checks passed, none failed and 6 open (section 4).
The report is ``readback.rpt`` in the views folder, with each tool's log
under ``readback/``.

.. code-block:: text

   pass  lef       pin rectangles equal to the DEF's     94  [94, 0 nm apart]
   pass  lef       signal pins with router access points 76 of 76  [all]
   pass  netlist   instances of the supply netlist       164174  [164174 in the DEF]
   pass  spef      typ_1p20V_25C total capacitance       845.3 pF against 845.3 pF, +0.0%  [within 5%]
   115 passed, 0 failed, 6 open

2.1 Timing of the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

The final netlist with the views' parasitics and constraints reproduced
sign-off's worst slack in every mode and corner to within 0.1 ps, as the
table below shows. ``mbist`` gave the same figures as ``func``.

=====  ===============  ==============  ==============  ==============
Mode   Corner           Setup (ns)      Hold (ns)       Views - sign-off
=====  ===============  ==============  ==============  ==============
func   slow_1p08V_125C  +0.1160         +0.1878         0.0 ps
func   typ_1p20V_25C    +0.5854         +0.1511         0.0 ps
func   fast_1p32V_m40C  +0.7365         +0.0853         0.0 ps
shift  slow_1p08V_125C  +5.9725         +0.1878         0.0 ps
shift  typ_1p20V_25C    +9.3142         +0.1320         0.0 ps
shift  fast_1p32V_m40C  +11.0472        +0.0534         0.0 ps
=====  ===============  ==============  ==============  ==============

2.2 Timing models
~~~~~~~~~~~~~~~~~

Each model was placed in a wrapper netlist, given the functional
constraints that apply to ports, and timed. The netlist reference has the
same constraints and no common-path credit, since a model has no common
clock path to credit. The table below gives the slack of both at three of
the six ports, at the slow and fast corners.

===============  ============  ===============  ===============  =========
Corner           Port, check   Model (ns)       Netlist (ns)     Apart
===============  ============  ===============  ===============  =========
slow_1p08V_125C  dout[15] su   -0.0254          -0.0148          -10.6 ps
slow_1p08V_125C  dout[15] ho   +0.4481          +0.4564          -8.2 ps
slow_1p08V_125C  spi_miso su   +2.6828          +2.6846          -1.8 ps
slow_1p08V_125C  spi_mosi ho   +48.9448         +48.9443         +0.5 ps
fast_1p32V_m40C  dout[15] su   +0.6549          +0.6559          -1.0 ps
fast_1p32V_m40C  dout[15] ho   +0.9128          +0.9132          -0.4 ps
fast_1p32V_m40C  spi_miso ho   +2.3572          +2.3564          +0.8 ps
===============  ============  ===============  ===============  =========

In the table, su stands for setup and ho for hold. At ``dout[0]``,
``dout[15]``, ``dout_frame``, ``spi_miso`` and ``spi_mosi`` every check at
every corner was within 11.3 ps. ``spi_cs_n`` is open (section 4).

3. Parasitics from the place and route tool
-------------------------------------------

The parasitics were first extracted by the place and route tool, with cut
resistance from the technology LEF. The netlist and constraints then timed
as sign-off did, but these parasitics put slack up to 80 ps away from
sign-off's, beyond the tolerance. The tool's capacitance is 3.2% above
sign-off's on every corner (872.0 pF against 845.3 pF at the typical
corner), and long buffer chains gather the difference. With them the worst
``func`` path at the slow corner ran from ``rst_n`` through about 40 cells
to the reset of a sampler, at +0.057 ns, where sign-off has +0.177 ns on
the same path. OpenROAD's extractor, from which
sign-off's parasitics come, therefore writes the views' SPEF. The table
below compares the two in ``func`` and ``shift``.

=====  ===============  ======================  ======================
Mode   Corner           Place and route tool    OpenROAD
                        setup, hold (ps)        setup, hold (ps)
=====  ===============  ======================  ======================
func   slow_1p08V_125C  -58.6, +7.5             0.0, 0.0
func   typ_1p20V_25C    +70.0, +4.3             0.0, 0.0
func   fast_1p32V_m40C  +79.8, +1.1             0.0, 0.0
shift  slow_1p08V_125C  -29.7, +7.5             0.0, 0.0
shift  typ_1p20V_25C    -1.1, -9.1              0.0, 0.0
shift  fast_1p32V_m40C  +13.9, +4.8             0.0, 0.0
=====  ===============  ======================  ======================

The figures are views minus sign-off. With the tool's rules file alone,
without the LEF's cut resistance, hold in ``shift`` at the fast corner came
out 9 ps under sign-off's (0.0444 against 0.0534 ns).

OpenROAD's own timing model writer was tried as well, at the slow corner.
It lost the forwarded clock's relation to the readout port and gave
-8.5 ns of setup slack at ``dout[15]``, so the place and route tool writes
the models.

4. Open items and weaknesses
----------------------------

The models' checks at ``spi_cs_n`` are open. The model writer counts the
capturing clock's insertion without its early derate, so the recovery check
from ``spi_cs_n`` into the SPI flops has 86.7 ps too much slack at the slow
corner (46.6 ps typical, 21.2 ps fast), and the removal check 46.8 ps too
little. The read-back lists the six items as open with this reason and
fails if they stop failing. The slack there is 3.87 ns, so no decision
rests on the difference.

The following weaknesses were found and are not mended.

* A model gives no common-path credit. At the readout port the forwarded
  clock and the data share the clock tree, and flat timing credits the
  derates on the shared part. Without driving cells, ``dout[15]`` has
  +0.228 ns of setup slack with the credit and -0.025 ns in the model at
  the slow corner. The credit is 243 ps at the slow corner, 156 ps at the
  typical one and 108 ps at the fast one. A board or package level timed
  with the models sees a false miss there.
* The model writer leaves out exceptions given with ``-to`` or
  ``-through``, and says so in its log. That removes the readout port's
  multicycle paths from the model. The user must apply them again, as the
  wrapper does.
* The models cover the functional mode only.
* The TopMetal2 obstruction covers the bond pads. OpenROAD's router finds
  access points on them regardless, and another tool may not.
* The nets between the pad cells and the bond pads carry no parasitics in
  the views or in sign-off. The place and route tool's extraction gave
  26 fF on ``rst_n`` for such a net.
* The corner parasitics are one extraction scaled in capacitance, not
  extractions at corner rules.

5. Bad inputs
-------------

Each read-back was run once on views made bad on purpose
(``make views-bad-inputs``), and failed each time. The table below gives
the four runs.

=====================================  ==============  ==========================================
Bad input                              Checks run      Result
=====================================  ==============  ==========================================
fast model removed                     files           FAIL, 12 of 13 views present
LEF with the ``clk`` pin removed       lef             FAIL, 79 pins and 93 pin rectangles
                                                       against 80 and 94
slow model standing in for the fast    models          FAIL at 10 checks, ``spi_miso`` hold
one                                                    slack 6.284 ns against 2.356 ns
slow parasitics standing in for the    timing, shift   FAIL, setup -55.9 ps, hold -22.4 ps,
fast ones                              fast            capacitance +27.3%
=====================================  ==============  ==========================================

The third run is the trap of several corners in one session: the model
with slow delays at the fast corner shows 3.9 ns more hold slack at
``spi_miso`` than the netlist has.

6. Not checked
--------------

The read-back ran on layout run 31 only. ``make views`` on the last
repair's results folder was not run, because that folder was being rebuilt
by other runs. The supply netlist was linked and counted, not compared by
layout against schematic, and the GDS was not checked for design rules
here, as sign-off checks both on the layout. The models' power tables,
pin capacitances and transition limits were not compared. The models were
timed at six ports, not at the hit inputs, ``fc_bcr``, ``fc_cal`` or
``rst_n``, whose functional constraints are bounds on asynchronous inputs.

7. Final layout
---------------

The views were written again from the final layout, layout run 46, and read
back against sign-off run ``full6`` by ``make views`` within the sign-off
target. Layout run 46 was built from a clean checkout and repeats layout run
44 with the same database hashes. The read-back ran every check of section 2
in 178 s and ended with 117 passed, none failed and 4 open.

.. code-block:: text

   pass  lef       pin rectangles equal to the DEF's           94  [94, 0 nm apart]
   pass  lef       signal pins with router access points       76 of 76  [all]
   pass  netlist   instances of the supply netlist             172032  [172032 in the DEF]
   pass  spef      typ_1p20V_25C total capacitance             785.1 pF against 785.1 pF, +0.0%  [within 5%]
   117 passed, 0 failed, 4 open

The final netlist with the views' parasitics reproduced sign-off's worst
slack in every mode and corner to 0.0 ps, as the table below shows.
``mbist`` gave the same figures as ``func``.

=====  ===============  ==============  ==============  ==============
Mode   Corner           Setup (ns)      Hold (ns)       Views - sign-off
=====  ===============  ==============  ==============  ==============
func   slow_1p08V_125C  +0.2745         +0.1839         0.0 ps
func   typ_1p20V_25C    +0.6332         +0.1270         0.0 ps
func   fast_1p32V_m40C  +0.8053         +0.0756         0.0 ps
shift  slow_1p08V_125C  +5.9838         +0.1811         0.0 ps
shift  typ_1p20V_25C    +9.3260         +0.0871         0.0 ps
shift  fast_1p32V_m40C  +11.0497        +0.0520         0.0 ps
=====  ===============  ==============  ==============  ==============

At ``dout[0]``, ``dout[15]``, ``dout_frame``, ``spi_miso`` and ``spi_mosi``
every model check at every corner was within 9.3 ps of the netlist. The four
open items are the ``spi_cs_n`` checks that the read-back lists as open
(section 4). The table below gives them.

===============  ============  ===============  ===============  =========
Corner           Port, check   Model (ns)       Netlist (ns)     Apart
===============  ============  ===============  ===============  =========
slow_1p08V_125C  spi_cs_n su   +3.1613          +3.1203          +41.0 ps
slow_1p08V_125C  spi_cs_n ho   +46.6464         +46.7431         -96.6 ps
typ_1p20V_25C    spi_cs_n ho   +45.9745         +46.0382         -63.7 ps
fast_1p32V_m40C  spi_cs_n ho   +45.5879         +45.6298         -41.9 ps
===============  ============  ===============  ===============  =========

The setup check at the typical corner was 19.3 ps apart, within its 20 ps.
The bad-input runs of section 5 were not repeated on these views.


8. Layout run 69
----------------

The views were written again from layout run 69, the final layout since
commit 32e2640, and read back against sign-off run ``full9`` by
``make views`` within the sign-off target (``make signoff`` on a clean
checkout of that commit). The read-back ended with 117 passed, none failed
and 4 open, the same ``spi_cs_n`` checks. The final netlist with the views'
parasitics reproduced sign-off's worst slack in every mode and corner to
0.0 ps.

=====  ===============  ==============  ==============  ==============
Mode   Corner           Setup (ns)      Hold (ns)       Views - sign-off
=====  ===============  ==============  ==============  ==============
func   slow_1p08V_125C  +0.2350         +0.1962         0.0 ps
func   typ_1p20V_25C    +0.6421         +0.1339         0.0 ps
func   fast_1p32V_m40C  +0.8008         +0.0763         0.0 ps
shift  slow_1p08V_125C  +5.9752         +0.1962         0.0 ps
shift  typ_1p20V_25C    +9.3193         +0.1066         0.0 ps
shift  fast_1p32V_m40C  +11.0465        +0.0497         0.0 ps
=====  ===============  ==============  ==============  ==============

===============  ============  ===============  ===============  =========
Corner           Port, check   Model (ns)       Netlist (ns)     Apart
===============  ============  ===============  ===============  =========
slow_1p08V_125C  spi_cs_n su   +3.2755          +3.2452          +30.4 ps
slow_1p08V_125C  spi_cs_n ho   +46.8516         +46.9015         -49.9 ps
typ_1p20V_25C    spi_cs_n ho   +46.1060         +46.1391         -33.1 ps
fast_1p32V_m40C  spi_cs_n ho   +45.6781         +45.7005         -22.4 ps
===============  ============  ===============  ===============  =========

The typical corner's setup check at ``spi_cs_n`` was 15.0 ps apart, within
its 20 ps; every other model check was within 20 ps of the netlist.

9. Release 1.2
--------------

The first release run (``full11``) failed 9 items of the read-back: in every
mode and corner the hand-off parasitics left one driver inside the chip
unannotated, ``clkbuf_leaf_1_clock_spi/Y``, a clock tree cell that drove
nothing once the falling-edge SPI register's inverter had moved to the
tree's root (record "Run 70: skew of every clock tree at its active
edges"). Commit 4d2ae9f removes such cells. On layout run 71 (``full12``)
and on the ECO level (``eco1-b``) the views were written and read back
with 117 items passed, none failed and 4 open, the timing models of
``spi_cs_n`` being up to 51.9 ps off the netlist (hold, slow corner).

10. Release 1.3
---------------

On layout run 74 the read-back first failed in every mode and corner on
the spare cells' 1,692 open outputs (1,598 logic cells and 94 tie-high
cells), which drive no net and so have nothing in the hand-off parasitics;
since commit 72286ae it counts an output that the netlist leaves open
apart, and a parasitics file with one real net taken out still fails. On layout run 75 of the release run
(``full13``) the views were written and read back with 117 items passed,
none failed and 4 open, as before. The four open items are ``spi_cs_n``'s
model slacks against the netlist's:

===================  ==============  ==========  ==========  ==========
Corner               Check           Model, ns   Netlist,    Difference
                                                 ns
===================  ==============  ==========  ==========  ==========
slow_1p08V_125C      setup           3.2739      3.2530      +20.9 ps
slow_1p08V_125C      hold            46.4583     46.5106     -52.3 ps
typ_1p20V_25C        hold            45.8673     45.9014     -34.2 ps
fast_1p32V_m40C      hold            45.5287     45.5510     -22.4 ps
===================  ==============  ==========  ==========  ==========
