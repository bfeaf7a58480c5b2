.. ===========================================================================
.. check_scripts.rst : the project's checks run on bad inputs
.. ===========================================================================

The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on
purpose, most of them from the placed layout of run 12, and failed as it
should. The bad
inputs are made by the scripts named below, into build/checks/, and are not
kept.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_placed.tcl`` with ``scan_sdc_log.py``
     - the functional SDC with a false path to an unknown pin and an input
       delay on an unknown port
     - ``SDC CHECK FAIL: 3 messages while the constraints were read``
   * - ``scripts/check_placed.tcl``
     - the functional SDC without the hit inputs' bounds
     - ``CHECK FAIL: 48 input ports start no timed path``
   * - ``scripts/check_placed.tcl``
     - ``tests/cases/bad_placed.py``: engine 1's macro moved onto engine 0's,
       the SRAM array supply taken off VDD
     - ``CHECK FAIL: macros ... overlap`` and ``CHECK FAIL: 13 supply pins
       are not on a supply net``
   * - ``scripts/check_floorplan.py``
     - ``tests/cases/bad_floorplan.py``: engine 0's macro turned upright, one
       scan flop plain
     - ``FAIL array orientation and pins`` and ``FAIL scan flops``, exit 1
   * - ``scripts/check_floorplan.py``
     - ``tests/cases/bad_spares.py`` on the placed layout with spare cells: a
       NAND2 of ``spare_channel1w_1`` moved into the column gap, an input of
       ``spare_west_2`` left open, a spare flop's SCD put on a register's Q
       and the flop added to chain 0 of a chain order beside the DEF, another
       spare flop's CLK put on its reset net, and the XOR2 of
       ``spare_readout_3`` removed
     - ``FAIL spare clusters complete``, ``spare placement``, ``spare inputs
       tied``, ``spare flops off chains`` and ``spare flop clock``, exit 1
   * - ``scripts/check_floorplan.py``
     - the placed DEF of release 1.2 and its final DEF after the last
       repair, which hold no spare cells
     - ``FAIL spare regions``, none in any of the 11 regions, exit 1
   * - ``scripts/check_floorplan.py``
     - ``tests/cases/bad_spare_clock.py`` on the routed layout with spare
       cells: the CLK of ``spare_readout_2_sdfrbpq_1_0`` moved to a leaf of
       the ``spi_sclk`` tree
     - ``FAIL spare flop clock``, exit 1
   * - ``scripts/check_placed.tcl``
     - ``tests/cases/bad_spare_pins.py`` on the placed layout with spare
       cells: a register flop's D tied to a spare tie-low, one spare flop's D
       and another's CLK left open
     - ``CHECK FAIL: 175 spare flop pins held by their own tie-low, 176
       expected, 1 off it``, ``CHECK FAIL: 1 register data pins outside the
       spares held by a tie cell`` and ``CHECK FAIL: check_setup reported 2
       unconstrained endpoints or clocking faults``, exit 1
   * - Equivalence (``make equiv-synth``)
     - the synthesized netlist with one NAND2 that reads the record queue's
       valid bit made a NOR2
     - not equivalent, exit 1, at ``dout_frame``
   * - ``scripts/pinout.py``
     - the final DEF of run 31 with the component lines of the ``hit_in[3]``
       and ``hit_in[4]`` pads swapped by name, and a copy without the
       ``spi_miso`` pad
     - ``PINOUT FAIL: 94 pads, 4 of 13 rules not met`` and ``PINOUT FAIL:
       93 pads, 6 of 13 rules not met``, exit 1
   * - ``scripts/congestion_map.py``
     - run 44's congestion report with its last entry removed, and the
       global-route log pointed at it
     - ``9 tracks of overflow, the log says 10``, exit 1
   * - ``scripts/clock_tree_report.tcl``
     - the final DEF of release 1.0 (run 48) with ``scan_lockup_6``'s
       ``GATE_N`` taken off its net, and a mode without an SDC
     - ``UNCLOCKED func scan_lockup_6/GATE_N`` in each mode, exit 1, and a
       failed mode session. On layout run 69 itself the report fails at
       ``spi_sclk`` (record "Run 70: skew of every clock tree at its active
       edges")
   * - ``scripts/clock_tree_report.tcl``
     - the routed DEF from ``tests/cases/bad_spare_clock.py``
     - ``SPARE func spare_readout_2_sdfrbpq_1_0/CLK is no sink of clk`` and
       ``87 among the sinks of clk FAIL`` in func and mbist, exit 1. In
       shift the SPI tree carries clk, so the flop is still a sink there
   * - ``scripts/current_density.py``
     - release 1.0's grid currents with one Metal1 resistor raised to
       0.300 mA, with the Via4 limit lowered to 0.01 mA, with two resistors
       moved off the grid, and with a VSS file cut short
     - ``FAIL (VDD worst 1.442 on Metal1, 1 over ...)``, ``124 over``,
       ``lies on no VDD shape``, ``resistors missing``, each exit 1
   * - ECO 1's line test phase (testbench run ``derandomizer``)
     - the patched testbench on release 1.1's RTL, and on five broken
       copies of the idle logic (frame words advancing the pattern, the
       phase not cleared with ``LINE_TEST``, 0x5555 first, frames
       restarting the pattern, header-only frames advancing it)
     - ``BENCH FAIL`` on each, first error ``ID reads 0x52530001, expected
       0x52530002`` on release 1.1
   * - ECO 1's netlist X bench
     - release 1.1's synthesized netlist
     - fails at ``ID`` 0x52530001 and ``CONTROL`` 0x1, no pattern words

Note that ``check_setup`` alone did not notice the missing hit-input
bounds. The gate accepted a listed endpoint unless ``report_checks`` printed
"No paths found", and in this OpenROAD ``report_checks`` prints nothing into
``with_output_to_variable``, so every listed pin was accepted. The paths are
now counted with ``find_timing_paths``, and the same SDC on the placed layout
with spare cells fails with 104 ``check_setup`` lines besides the 48 input
ports. The placed-layout gate still requires every input that is no clock
and is not held by case analysis to start a timed path.

Spare cells
-----------

The spare-cell rows were made from layout run 72 (44 clusters, 88 spare
flops), placed, routed and after the last repair. The unchanged inputs pass,
as the following table shows. Layout run 73 (69 clusters) passes the same
checks, with 276 of 276 tie-held pins and 138 spare flops among the ``clk``
sinks.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Input
     - Result
   * - ``scripts/check_floorplan.py``
     - placed, clock-tree, routed and final DEF
     - every spare item passes, 44 clusters in the 11 regions (west 7,
       north 7, each channel half 2, south 4, readout 9, east 5)
   * - ``scripts/check_placed.tcl``
     - placed DEF
     - 176 of 176 spare flop pins on their own tie-low, 2 synchronizer first
       stages held high, ``PLACED CHECK PASS``
   * - ``scripts/clock_tree_report.tcl``
     - routed DEF of the base level with its sign-off parasitics
     - ``88 among the sinks of clk PASS`` in func, shift and mbist, ``CLOCK
       PASS``

The scripts that report on the spares and on the slew of data nets were
run on bad inputs too.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - Result
   * - ``scripts/slew_report.tcl`` (``make slew-report``)
     - layout run 73 before the last repair, with a limit of 0.3 ns
     - ``SLEW FAIL: 5217 data nets over 0.30 ns``, exit 1
   * - ``scripts/slew_report.tcl``
     - a sign-off folder without parasitics
     - ``SLEW_SPEF names no readable file``, exit 2
   * - ``scripts/spare_table.py``
     - release 1.2's final DEF (no spares); a spare's component line cut
       short; a tie-low net cut short; a spare flop's CLK taken off its net;
       a clock-tree DEF given as the guides
     - ``SPARE TABLE ERROR`` naming the fault, exit 2, in each case
   * - ``scripts/eco_spare_map.py``
     - a missing or malformed chain order; a base without spares; the ECO
       compared with a start that it was not built on
     - ``ECO SPARE MAP ERROR`` naming the fault, exit 2, in each case
   * - ``scripts/check_floorplan.py``
     - layout run 73's final DEF with a spare flop's SCE moved onto its
       cluster's tie-low
     - ``FAIL  spare flop scan enable ... 1 not behind a scan_en_buf_*
       leaf``; the unchanged DEF, where the last repair put a buffer
       between a leaf and a spare's SCE, passes
   * - ``scripts/views_check.py``
     - layout run 74's fast SPEF view with one net taken out
     - ``FAIL  spef  func fast_1p32V_m40C unannotated drivers inside the
       chip 1 (1769 with the ports and 1692 open outputs)``, exit 1; the
       unchanged views pass, their 1,692 unannotated drivers being the
       spare cells' open outputs
   * - ``scripts/eco_spare_map.py`` with ``--fail-on-gap``
     - release 1.2's ECO 1 on layout run 72's placed spares
     - 11 gaps listed, ``ECO SPARE MAP GAPS``, exit 1; with a limit of
       500 um, no gap and exit 0

``check_setup`` lists no pin that a tie cell holds constant, so neither a
spare's D and SCD nor a register's D tied low appears in it, and an open
spare CLK is listed only with ``-no_clock``. The gate therefore counts the register
data pins on tie cells from the netlist and runs ``check_setup`` with
``-no_clock`` as well. A spare flop's D and SCD must sit on a tie-low of its
own cluster, four pins in each cluster, and a synchronizer's first stage may
take its D from a tie-high. Any other data pin on a tie cell fails. A spare's
tie-held pin is still accepted and counted if ``check_setup`` lists it. The
former gate passed the DEF from ``tests/cases/bad_spare_pins.py``.

The floorplan check takes a spare flop's CLK before clock tree synthesis on
the net of the ``clk`` pad. After it, the CLK net must be driven by a
``clkbuf_*`` or ``clock_*`` buffer or inverter whose chain reaches the pad
through buffers and an even number of inverters. Four spare flops hang from
a ``clkbuf_0_clock_rib_*`` buffer rather than a leaf inverter, which is
accepted. RESET_B must hang from a ``reset_buf_*`` buffer whose chain of
buffers leads back to the reset test-mode multiplexer, and SCE from a
``scan_en_buf_*`` buffer whose chain leads back to the ``scan_en`` pad.

The clock report was run on the base level with the parasitics of its
sign-off run before the last repair, because the sign-off parasitics of the
final layout were not yet there. With the flow's own SPEF of the base level
instead, the trees miss the skew limit (clk 1.507 ns at the slow corner), as
they do on release 1.2's base layout with its own (1.524 ns), while the spare
lines are the same.

Pinout check
------------

The pinout check reads the final DEF and the interface document, and its bad
inputs were made from the frozen DEF of layout run 31 into
``build/h_pinout/`` rather than from run 12. The swap renames the two pad
instances in their component lines, so that each port's net reaches the pad
at the other's place:

::

    sed -e 's/^\(    - \)u_pad_hit_in_3\.u_cell /\1SWAP_TMP /' \
        -e 's/^\(    - \)u_pad_hit_in_4\.u_cell /\1u_pad_hit_in_3.u_cell /' \
        -e 's/^\(    - \)SWAP_TMP /\1u_pad_hit_in_4.u_cell /' \
        build/ref31/6_final.def > build/h_pinout/swapped.def
    grep -v '^    - u_pad_spi_miso\.u_cell ' build/ref31/6_final.def \
        | sed 's/^COMPONENTS 164174 ;/COMPONENTS 164173 ;/' > build/h_pinout/missing.def
    python3 scripts/pinout.py build/h_pinout/swapped.def

On layout run 31 the unchanged DEF missed three rules of the pad order as
the specification then gave it (west supply pair, south filler and the
``clk`` pad's place). Section 14.3 of the specification now gives the pad
ring as built, and the script's rules follow it. The unchanged DEF of layout
run 44 passes all 12 rules, and the same swap made from it fails the west
side's order:

::

    FAIL  specification 14.3 west: hit_in[0] to hit_in[23] from the south end to the north end
            order 0 1 2 4 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
    PINOUT FAIL: 94 pads, 1 of 12 rules not met

The copy without the ``spi_miso`` pad fails the count, the port and the
south side's pad count:

::

    FAIL  count        exactly 94 pads
            93 pads found
    FAIL  interface 1  every signal port has one pad of its cell and direction on its side
            spi_miso: 0 pads
    FAIL  interface 2  pads and supply pads of each side
            south: 17 pads, 18 wanted

When an input cannot be read, the check stops with ``PINOUT ERROR`` and
exit 2. This was seen with a missing interface document, with a DEF cut off
inside its nets (``end of file inside a section that END NETS should
close``) and with the ``spi_miso`` copy before its component count was
mended (``164173 components read, 164174 declared``).

Hit-input sampling offset
-------------------------

``scripts/hit_spread.tcl`` (``make hit-spread``) was run on release 1.3's
layout rebuilt from commit 1c80de2, before its last repair, with the
parasitics of its sign-off run. The unchanged input passes the limit of
0.444 ns. Its widest offset spread is 0.399 ns, among the rising stages at
the slow corner, from ``hit_in[5]`` to ``hit_in[27]``. Each bad input kept
the layout and changed the parasitics folder only, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - ``scripts/hit_spread.tcl`` (``make hit-spread``)
     - the slow corner's SPEF with the resistor of
       ``hold_delay_hit_in_27_4_x`` on the trunk from the last delay cell,
       ahead of the branch to both first stages, raised from 20.7 ohm to
       20 kohm
     - ``HIT slow rising  offset spread 0.915 limit 0.444 FAIL`` and 0.882 ns
       for the falling stages, the data of ``hit_in[27]`` 4.033 ns instead
       of 3.517 ns, the other corners unchanged, exit 1
   * - ``scripts/hit_spread.tcl``
     - the slow corner's SPEF without the section of the same net
     - ``HIT FAIL: Corner slow: net hold_delay_hit_in_27_4_x between
       hit_in[27] and ... has no parasitics`` for both stages, ``offset no
       result FAIL`` at the slow corner, exit 2
   * - ``scripts/hit_spread.tcl``
     - a parasitics folder without ``typ_1p20V_25C.spef``
     - ``HIT FAIL: Corner typ: ... typ_1p20V_25C.spef cannot be read`` and
       ``offset no result FAIL`` for both groups at the typical corner, exit 2

Note that a net left out of the SPEF is not an error for the timer, which
then times it with its pin loads only and so shortens the path. The check
therefore stops on any driver along a measured data or clock path that the
SPEF does not annotate.

I/O ring rule check
-------------------

``scripts/pad_ring_drc.py`` (``make pad-ring-drc``) runs the kit's main
and extra rule decks on the band of the I/O ring with the pad cells' own
layout in it, tile by tile, and counts each marker that the kit's cells
alone, at the same places, do not give. It was run on two bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - ``scripts/pad_ring_drc.py``, all 24 tiles
     - the final filled GDS after the last repair of layout run 85, which
       is release 1.4's layout made again on commit 6e00552 (the same
       final DEF as run 84), with the power grid's TopVia2 arrays over the
       core-side pins of the five VDD pads
     - ``RULE TV2.a 987`` and ``RULE TV2.b 2504`` in tiles S0, W0, S3, S4,
       E2 and N3, the first at (282.550, 329.190) um at the west VDD pad,
       ``TOTAL 3491 markers counted in 24 tiles, 15025 of the kit's own``,
       ``PAD RING DRC FAIL``, exit 1, in 3,449 s with one tile at a time
   * - ``scripts/pad_ring_drc.py --only S3 --expect-rule TV2.a`` (``make
       pad-ring-drc-bad-input``)
     - ``scripts/pad_ring_bad_input.py`` on the final filled GDS of layout
       run 86: a second array of 33 x 7 TopVia2 cuts on the grid's
       1.96 um pitch over the core-side pin of the south VDD pad at x =
       1,210 um
     - ``TILE S3 counted 696 kit's own 534 TV2.a 196, TV2.b 500``, ``PAD
       RING DRC FAILS AS EXPECTED on TV2.a``, in 78 s

The unchanged final layouts of run 86 and of ECO 1 on it pass with no
marker counted, and with the same 15,025 markers of the kit's own as run
85: Pad.kR (13,608, TopVia2 under the bond pads' opening), Pad.fR on six
metals (1,162, where a bond pad meets its pad cell), Pad.d1R (222), Pad.aR
(9) and Seal.n (24, the seal ring cut open at the tile's edge). A marker
on a line between two tiles is counted in both, so these counts are of
distinct markers per tile, summed over the tiles.
