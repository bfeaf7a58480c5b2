.. ===========================================================================
.. eco1_line_test.rst : ECO 1, line test and revision 2 on the routed layout
.. ===========================================================================

ECO 1: line test and revision 2 on the routed layout
====================================================

ECO 1 adds the line test (``CONTROL.LINE_TEST``, an alternating 0xAAAA and
0x5555 on idle words) and changes ``ID`` to 0x5253_0002, as a functional
change on the routed database of release 1.2 (layout run 71). The frozen
RTL, constraints and flow scripts are left as they are, so that ``make``
still builds the base level and signs it off. ``eco/eco1.patch`` holds the
RTL, model, tests, testbench, netlist X bench, interface and specification
of the change, which ``make eco-sources`` applies to a copy in
``build/eco/src``. ``eco/eco1.tcl`` is the layout stage, and
``signoff/rishikesh_sync_eco1.toml`` the level's sign-off configuration.

1. The stage
------------

``make layout-eco1`` copies the base layout after its last repair and
before fill (``eco/5_route.odb``) into a flow variant of its own, ``eco1``,
and runs ``eco/eco1.tcl`` on it. The stage finds the changed logic by
register name: the write and read address and valid registers of
``u_regs``, the D nets of ``u_regs.rd_data[1:0]`` and of the 16
``u_readout.data`` registers, ``u_readout.clock_toggle`` and the
derandomizer's ``queue_count``, whose non-zero value is ``out_valid``. It
adds the two scan flip-flops under the names that synthesis of the patched
RTL gives them (``u_regs.line_test$_DFFE_PP0P_`` and
``u_readout.idle_phase$_DFFE_PP0P_``, checked in the patched netlist), the
``CONTROL`` write decode, the pattern select in front of the data
registers, and the read-back of ``ID`` and ``CONTROL`` bit 1 in front of
``rd_data[1:0]``. Each new cell is placed in free sites next to its loads,
with every start cell locked, and only the plain fillers where a new cell
lands are removed; gaps left are filled again. Each new flip-flop joins the
nearest leaf of its neighbours' clock branch with room under the fanout
limit of 8, the reset and scan-enable leaves of its neighbours, and the end
of the scan chain whose last flop is nearest. Repair works on the new nets
alone, with every start cell and net held. The touched nets are routed
again incrementally, and fill, seal ring and GDS follow as in the base
flow. The stage writes its own chain report and order.

2. Runs
-------

Two runs were made. ``E1`` ran the stage on release 1.1's layout (run 69)
in the working copy, before the base's clock tree changed, and its
sign-off run ``eco1-a`` was the ECO level's first. ``E2`` is the release
run: ``make signoff`` on a clean checkout of commit 4d2ae9f built layout
run 71 and its sign-off ``full12``, then the stage on it and the ECO
level's sign-off ``eco1-b``, each followed by the project's checks.

3. Cells and nets
-----------------

The stage of run E2 added 40 logic cells and no start cell moved, changed
size or was removed. The table gives them by master.

==================  =====  ====================================================
Cell                Count  Function
==================  =====  ====================================================
sg13g2_sdfrbpq_1    2      ``u_regs.line_test`` and ``u_readout.idle_phase``
sg13g2_or2_1        16     pattern into each ``u_readout.data`` D input
sg13g2_nor4_1       3      write and read address decode, idle launch
sg13g2_nor2_1       2      write and read address decode
sg13g2_nor2b_1      3      ``ID`` read, ``rd_data[0]`` input, 0xAAAA select
sg13g2_and4_1       1      ``CONTROL`` write
sg13g2_and3_1       1      read of address 0 or 1
sg13g2_and2_1       2      idle word with ``LINE_TEST``, phase next state
sg13g2_and2_2       1      0x5555 select
sg13g2_xor2_1       1      phase toggle
sg13g2_mux2_1       1      ``LINE_TEST`` next state
sg13g2_nand2b_1     1      ``CONTROL`` bit 1 select
sg13g2_a21o_1       1      ``rd_data[1]`` input
sg13g2_inv_1        1      scan output of chain 2, to keep its polarity
sg13g2_buf_1 to _4  4      repair of the new nets (``LINE_TEST`` and selects)
==================  =====  ====================================================

73 plain fillers were removed where the new cells stand, and the gaps were
filled again; no decap cell was touched. The wires of 48 start nets that
gained or lost a pin were taken off and routed again, and 63 start nets
changed in all. The sign-off command's frozen check counts 105 nets
rerouted, new nets included. Detailed routing left no violation and no
antenna fault.

The ``LINE_TEST`` flop stands in the control strip at (893, 677) um, beside
the ``CONTROL`` register, and its net crosses the die through the column
gap to the readout logic along the east margin (``doc/images/eco1_cells.png``,
``make eco-picture``). ``u_readout.idle_phase`` stands at (2259, 1913) um
beside ``u_readout.clock_toggle``.

.. image:: ../doc/images/eco1_cells.png
   :width: 450

The picture shows the ECO's cells and nets in green and ``LINE_TEST`` with
its repair buffers in yellow, over the macros and pads of layout run 71.

=============  =========  ==================================  =========================  ==========
Flop           Chain      After                               Clock leaf                 Length
=============  =========  ==================================  =========================  ==========
line_test      2          ``u_regs.g_channel[12].enable``     rib ``clock_rib_0_w1``     1,229
idle_phase     5          ``u_fe.g_chan[47]`` history flop    ``clock_output_e2``        1,229
=============  =========  ==================================  =========================  ==========

Both chains end on rising-edge flops, so no lockup latch was needed. The
leaves of ``u_regs.run``'s own branch all carry the fanout limit of 8, so
``line_test`` joined the next branch of the same rib.

4. Timing before and after
--------------------------

The table gives the worst slack of every mode and corner, from the base's
sign-off ``full12`` and the ECO level's ``eco1-b``, in ns.

=====  ===============  ============  ============  ============  ============
Mode   Corner           Setup, base   Setup, ECO    Hold, base    Hold, ECO
=====  ===============  ============  ============  ============  ============
func   slow_1p08V_125C  +0.212        +0.212        +0.198        +0.198
func   typ_1p20V_25C    +0.665        +0.657        +0.143        +0.143
func   fast_1p32V_m40C  +0.827        +0.825        +0.084        +0.084
mbist  slow_1p08V_125C  +0.212        +0.212        +0.198        +0.198
mbist  typ_1p20V_25C    +0.665        +0.657        +0.143        +0.143
mbist  fast_1p32V_m40C  +0.827        +0.825        +0.084        +0.084
shift  slow_1p08V_125C  +6.301        +6.301        +0.185        +0.184
shift  typ_1p20V_25C    +9.543        +9.543        +0.105        +0.105
shift  fast_1p32V_m40C  +11.214       +11.214       +0.050        +0.050
=====  ===============  ============  ============  ============  ============

The new and changed endpoints, from the same runs' endpoint slacks in
``func`` (``mbist`` gives the same), are given below in ns. The
``rd_data[1]`` setup path from the read address decode is the thinnest new
one; ``LINE_TEST`` itself, over 2 mm from its flop to the data registers,
leaves the data registers at least 2.42 ns of setup.

==========================  ==================  ==================  ==================
Endpoints (D)               Slow, setup/hold    Typ, setup/hold     Fast, setup/hold
==========================  ==================  ==================  ==================
``line_test``               +4.519 / +0.806     +5.464 / +0.459     +6.011 / +0.253
``idle_phase``              +4.324 / +1.119     +5.322 / +0.670     +5.852 / +0.411
``data[15:0]``, ECO         +2.423 / +0.737     +4.266 / +0.444     +5.278 / +0.282
``data[15:0]``, base        +2.646 / +0.582     +4.405 / +0.355     +5.372 / +0.218
``rd_data[1:0]``, ECO       +0.461 / +0.667     +3.029 / +0.381     +4.484 / +0.223
``rd_data[1:0]``, base      +0.722 / +0.557     +3.248 / +0.325     +4.624 / +0.182
==========================  ==================  ==================  ==================

With the fill as grounded shapes (``make fill-timing`` on the ECO's
layout), every slack stays met: the smallest are +0.161 ns of setup in
``func`` at the slow corner and +0.027 ns of hold in ``shift`` at the fast
corner, the base's figures to the picosecond.

5. Clock tree
-------------

The ECO's clock report on its own parasitics gives the same insertion and
skew as the base to the picosecond at every corner, now over 9,785 sinks of
``clk`` (9,884 in ``shift``): insertion 2.312 to 2.600 ns and skew
0.288 ns at the slow corner, 0.202 and 0.165 ns at the typical and fast
corners, and ``spi_sclk`` unchanged at 0.388 ns. Neither new flop is the
earliest or the latest sink.

6. Sign-off of the ECO level
----------------------------

The configuration ``signoff/rishikesh_sync_eco1.toml`` includes the same
locked limits and the settings shared with the base, reads the patched
design through ``build/eco/design.json`` and the patched RTL's own
synthesis, and holds a ``[frozen]`` table that starts from the base's final
DEF after its last repair and keeps ports, pins, pin order, outline,
placement and clock tree, with the two new flip-flops excepted. Its goals
were set from the plan's estimate before the first run: at most 70 logic
cells added and 150 nets rerouted.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        57 of 57 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN rishikesh_sync_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree outside the two excepted flops, and the goals read
40 logic cells added and 105 nets rerouted. The final netlist is proved
equal to the patched RTL's synthesis (9,824 registers), and the ``rtl``
check matches it to the patched RTL, with 48 points on random cycles as at
the base. The testbench's 12 runs pass on the patched RTL, with lines and
branches covered at 100% and 98.8%. The mutant check draws from the patched
RTL and caught 25 of 30 (the same five survivors as the base's) and 18 of
20 in control logic; the row stands in ``signoff/pending``. Power is
250.72 mW against the base's 250.69 mW, the static drop 0.666% on VDD and
0.692% on VSS as at the base, and DRC and LVS are clean.

The project's checks on the ECO's results: the clock report (``CLOCK PASS``), the floorplan check
on the routed DEF (core utilization 56.0%, the keep-out empty, every flop a
scan flop), the slack with the fill, the views' read-back (117 passed, none
failed, 4 open at ``spi_cs_n``'s timing models, as at the base), the scan
shift of the final netlist with the ECO's chain report (8 chains, 1,227 to
1,229 flops, no mismatch, 100 of 100 capture rules), the patched netlist X
bench and the three MBIST runs on the final netlist, the pinout check (12 of
12 rules, with the patched interface), the IR report (9.99 and 10.38 mV at
1.25 times the power) and the current density check (0.548 and 0.454, none
over). All passed.

7. Run E1 on release 1.1
------------------------

Run E1 put the same stage on release 1.1's layout (run 69), before the
base's clock tree changed. It added the same 40 cells and removed 70
fillers, and its sign-off ``eco1-a`` passed every check but two: the mutant
item, and the record check, for want of the level's rows in
``runs/signoff.csv``, which a run with ``--record`` writes. Its setup and
hold slack equalled run 69's (+0.235 and +0.050 ns), the new paths kept at
least +0.460 ns of setup (``rd_data[1]``) and +0.226 ns of hold, and the
goals read 40 cells and 100 nets. Its project checks passed but for the
clock report, which failed at ``spi_sclk`` as on run 69 itself. The
release then moved to layout run 71, and E2 is E1 repeated on it, with 3
more fillers removed and 5 more nets rerouted.

8. Run E3 on layout run 74
--------------------------

Release 1.3 rebuilds ECO 1 on the new base, layout run 74 with its 94 spare
clusters, by the unchanged stage, as run E3 with the whole sign-off
``eco1-c``. The stage added 44 logic cells (E2: 40), since the last repair's
buffers on the new nets were eight rather than four, and removed 81 plain
fillers. It took the wires off 47 start nets and changed 85 in all. The
sign-off command counts 130 nets rerouted against the goal of 150 (E2: 105)
and 44 cells added against 70, and its frozen check passed with the two
flops' clock leaves as the only changes. ``u_regs.line_test`` again ends
chain 2, now 1,409 um from the chain's last flop, and
``u_readout.idle_phase`` ends chain 5, 362 um away.

``eco1-c`` ends in SIGNOFF FAIL with 29 checks passed, equivalence with the
patched RTL's synthesis, the rtl check and DRC with the extra rules among
them. The mutant item is open as at the base, and ``record`` fails because
cell area and wire length moved more than 2% from release 1.2's recorded
ECO figures. Setup is +0.221 ns at the output port and +0.321 ns between
registers, and hold +0.047 ns. The new paths read at least +1.000 ns of
setup and +0.202 ns of hold on the stage's own extraction.

9. ECO 1 on the spares of layout run 74
---------------------------------------

A metal-only change would build ECO 1 from the base's spare cells rather
than from new cells. ``make eco-spare-map`` maps each of E3's new cells onto
named spares of run 74 by function and place, and fails on a gate with no
spare within 150 um of its loads. ``eco1_spare_map.rst`` beside this record
is its output for run E3. All 34 gates, both flops and the 8 repair buffers
find spares: 62 cells of 16 clusters, the worst gate, the read address
decode's NOR of four bits built from two ``nor2_1`` and an ``and2_1``,
127 um from its load. Gates that the clusters lack are built from two or
three of their cells: ``nor4_1`` as above, ``and4_1`` from a ``nor2_1`` and
two ``nand2_1``, ``a21o_1`` from an ``a21oi_1`` and an ``inv_2``, and five of
the 16 output ORs from a ``nor2_1`` and an ``inv_2`` or from the
``mux2_1`` with the tie-high cell.

The two flops take spare flops that already hang on leaves of the clock,
reset and scan-enable trees: ``line_test`` takes
``spare_south_20_sdfrbpq_1_1`` in the control strip and would end chain 2,
and ``idle_phase`` takes ``spare_readout_10_sdfrbpq_1_0`` and would end
chain 5. Each needs only its ``D`` and ``SCD`` rewired and the chain's scan
output moved to its ``Q``.

The first map, on run 73's 69 clusters, left the write and read address
decodes 173 and 278 um from their loads, where the register file needs more
NOR and AND gates in one place than one cluster holds; run 74 covers every
flop of the control strip and readout with two clusters (record "Runs 72 to
74: spare cells, the data-net slew limit and the full rule deck").

10. Not checked
---------------

* The project's own equivalence job (``make equiv-place``) is run on the
  base's placed netlist only. Run by hand on the ECO's final netlist
  against the patched RTL, it ended undecided, as it does on the base's
  final netlist against the base's RTL (lockup latches and cloned clock
  gates without partners). The sign-off command's ``equiv`` and ``rtl``
  checks are the proof of the ECO netlist.
* The stage has no second try for a pin without access point
  (``DRT-1231``), which did not occur.
* The line test's pad power is computed, not simulated (integration notes,
  section 8).

