.. ===========================================================================
.. signoff.rst : whole sign-off runs of the routed layouts
.. ===========================================================================

Whole sign-off runs
===================

The sign-off command was run in full, in all three modes and at all three
corners, on two routed layouts, each from a snapshot of its DEF, GDS and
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
  ``func`` alone. This needs hold repair in the shift mode, ``rst_n`` held by
  case analysis in shift, and a hold exception for the asynchronous inputs'
  synchronizer stages; it stays open.
* IR drop. The first grid fed VDD mostly from one pad (``runs/power_ir.rst``);
  the rebuilt grid passes in ``full2``.
* Clock fanout and structure. The tree of run 24 had two trunk buffers with
  11 loads, and its placement had no scan chains; run 29 has neither fault.
* Routing. The check counts each port net's pin on its bond pad, which is
  on TopMetal2 in the kit's pad ring. No signal or clock wire is on
  TopMetal2 (the floorplan check's TopMetal2 item on the routed DEF), so the
  item is listed as a fault of the check.
* DRC. The GDS has no metal or active fill yet, so the kit's density rules
  fail; every other rule passes.
* Record. No run has been recorded with ``--record``, which waits for a
  layout without open items.

``full2`` ends with 25 checks passed, mutants open, and routing, drc,
slack and record failed (setup +0.026 ns, hold -2.568 ns in shift, power
252.98 mW, cell area 959,670 um2 without fill and macros, signal wire
length 6.53 m).
