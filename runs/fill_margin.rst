.. ===========================================================================
.. fill_margin.rst : timing effect of the metal fill on layout run 31
.. ===========================================================================

Metal fill and timing margin
============================

The sign-off command extracts the parasitics of ``rishikesh_sync`` from the
routed DEF, which holds no fill. The fill is drawn afterwards into the GDS
alone (``make fill``), so its capacitance is absent from every sign-off
slack. This record measures what the fill does to the worst setup and hold
paths of the three modes at the three corners, on layout run 31 (the frozen
copy in ``build/ref31``) against sign-off run ``full5`` of the same layout.
Sign-off run ``full5`` gave +0.116 ns setup (slow corner, ``func`` and
``mbist``) and +0.053 ns hold (``shift``, fast corner).

1. Method
---------

``scripts/fill_timing.py`` takes the layout folder (``6_final.def`` and
``6_final_filled.gds``) and the sign-off run folder, and works in a folder
of its own (``--out``). It runs these steps:

1. Every fill shape (datatype 22) is read from the filled GDS. The metal
   fill is written out as rectangles on the technology's routing layers,
   after the GDS grid and die have been checked against the DEF.
2. The routed DEF is extracted twice by the extractor and rules that
   sign-off uses (OpenROAD's ``extract_parasitics`` with the kit's
   ``IHP_rcx_patterns.rules``, model index 0, and sign-off's cut
   resistances), once as it stands and once with the fill added by
   ``scripts/fill_extract.tcl``. The rules file, cut resistances and LEF
   files are read from the sign-off run's own extraction and export
   scripts.
3. Each extraction is scaled to the three corners by the capacitance unit
   that sign-off's SPEF files carry (1.12 slow, 1.00 typical, 0.88 fast),
   as sign-off does with its single extraction.
4. Each mode and corner is timed by ``scripts/fill_timing.tcl`` in one
   OpenROAD session, with the Liberty files, SDC files and variables of
   sign-off's own session, propagated clocks, on-chip variation, and
   recovery, removal and clock-gating checks. The session reads the SPEF
   without fill, then with fill, then without fill again. In each stage the
   worst path of each delay type over every path group is reported, and the
   first stage's worst path is traced again between the same start and end
   points. The fill's worst paths are traced on the last stage.

The extractor ignores fill given as DEF ``FILLS``, but it takes the special
wires of supply nets as grounded neighbours and as the planes above and
below a wire. The fill is therefore added as one ground net with a special
wire per shape. Grounded fill overstates the coupling of floating fill, so
every figure below is a bound on the fill's effect, not an estimate of it.

The wire share of a path is given in two ways. The wire delay share is the
delay of the net arcs (driver pin to load pin) over the data path delay. The
load share is the extracted wire capacitance of the data path's nets over
the total load that their drivers see. Fill changes a path mainly through
the second, because wire capacitance slows the driving cells.

2. Checks of the method
-----------------------

The script stops with a non-zero exit unless the figures without fill
repeat sign-off's run. In the run of this record every check held:

* The extraction without fill matched sign-off's SPEF net by net (43,524
  nets, no difference above 1e-9 pF).
* The slack without fill matched the 18 setup and hold figures of sign-off
  run ``full5`` to the last printed digit (1e-6 ns).
* The slack without fill came out the same when read again after the fill
  SPEF.

The script was also seen to fail on bad inputs. The following runs were
made:

=========================================  ====  ==============================================================
Inputs                                     Exit  Message
=========================================  ====  ==============================================================
layout folder without ``6_final.def``      1     ``missing input: build/h_fill/6_final.def``
run 31 against sign-off run ``pre_eco``    1     ``the extracted nets differ from sign-off's (43524 against 43331)``
=========================================  ====  ==============================================================

Sign-off run ``pre_eco`` timed run 31 before its last repair.

An earlier version of the script, which compared only after timing, also
found 17 of the 18 slack figures different from ``pre_eco``'s in the
second case.

3. Fill shapes
--------------

The filled GDS of run 31 holds the following fill. The metal densities are
those that the fill step of run 31 reported.

=========  =======  ============  ==============
Layer      Shapes   Of die area   Modelled
=========  =======  ============  ==============
Activ      41,383   8.2 %         no
GatPoly    67,762   5.6 %         no
Metal1     127,425  16.8 %        yes, grounded
Metal2     151,284  17.9 %        yes, grounded
Metal3     154,803  14.5 %        yes, grounded
Metal4     193,518  18.2 %        yes, grounded
Metal5     163,371  23.6 %        yes, grounded
=========  =======  ============  ==============

The fill adds no shape on TopMetal1 or TopMetal2.

4. Slack by mode and corner
---------------------------

The table gives the worst slack without fill (equal to sign-off run
``full5``) and with the grounded fill, for layout run 31. The last two
columns give the wire delay share of the worst setup and hold paths without
fill.

======  ================  ========  =========  ========  ========  =========  ========  ========  ========
Mode    Corner            Setup     With fill  Change    Hold      With fill  Change    Wire, su  Wire, ho
======  ================  ========  =========  ========  ========  =========  ========  ========  ========
func    slow_1p08V_125C   +0.1160   -0.1205    -0.2365   +0.1878   +0.2117    +0.0238   13.0 %    0.1 %
func    typ_1p20V_25C     +0.5854   +0.6598    +0.0744   +0.1511   +0.1564    +0.0053   0.2 %     0.1 %
func    fast_1p32V_m40C   +0.7365   +0.7831    +0.0466   +0.0853   +0.0903    +0.0050   0.4 %     0.3 %
mbist   slow_1p08V_125C   +0.1160   -0.1205    -0.2365   +0.1878   +0.2117    +0.0238   13.0 %    0.1 %
mbist   typ_1p20V_25C     +0.5854   +0.6598    +0.0744   +0.1511   +0.1564    +0.0053   0.2 %     0.1 %
mbist   fast_1p32V_m40C   +0.7365   +0.7831    +0.0466   +0.0853   +0.0903    +0.0050   0.4 %     0.3 %
shift   slow_1p08V_125C   +5.9725   +5.9354    -0.0371   +0.1878   +0.2116    +0.0238   0.2 %     0.1 %
shift   typ_1p20V_25C     +9.3142   +9.2914    -0.0228   +0.1320   +0.1059    -0.0262   0.3 %     0.1 %
shift   fast_1p32V_m40C   +11.0472  +11.0336   -0.0136   +0.0534   +0.0485    -0.0048   0.4 %     0.4 %
======  ================  ========  =========  ========  ========  =========  ========  ========  ========

Slack is in ns. With the grounded fill, 12 setup endpoints fall below zero
at the slow corner in ``func`` and ``mbist`` (total -0.592 ns), and none in
any other mode or corner. No hold endpoint falls below zero anywhere. At
the typical and fast corners the worst setup path ends at the readout port,
where the forwarded ``dout_clk`` slows more than the data, so that slack
grows.

The 12 setup endpoints are spread over the chip rather than behind one net:

===================================================  =====================================================  ==========
Start point                                          End point                                              Slack, ns
===================================================  =====================================================  ==========
``g_hist[3].u_hist.data_update_q``                   ``g_hist[3].u_hist.write_data_q[29]`` (D)              -0.1205
``u_rst_sync.sync_q[1]``                             ``u_regs.g_channel[39].u_gate.u_cell_copy1`` (GATE)    -0.0985
``u_rst_sync.sync_q[1]``                             ``u_regs.g_channel[26].u_gate.u_cell_copy1`` (GATE)    -0.0509
``rst_n``                                            six ``u_fe.g_chan[0..2]`` even synchronizer flops      -0.0463 to
                                                     (RESET_B, recovery)                                    -0.0404
``u_regs.hist_address[5]``                           ``g_hist[10].u_hist.read_address_q[5]`` (D)            -0.0247
``g_hist[6].u_hist.host_rdata_valid``                ``u_regs.hist_data[12]`` (D)                           -0.0238
``u_rst_sync.sync_q[1]``                             ``u_regs.g_channel[41].u_gate.u_cell_copy1`` (GATE)    -0.0134
===================================================  =====================================================  ==========

5. Worst setup paths
--------------------

The sign-off worst path at the slow corner in ``func`` and ``mbist`` runs
from the reset synchronizer ``u_rst_sync.sync_q[1]`` through the reset
buffer tree to the clock gate of channel 39. The table gives its timing
without and with fill.

=========================  ========  =========  ========
Item (ns)                  Without   With fill  Change
=========================  ========  =========  ========
Slack                      +0.1160   -0.0985    -0.2145
Launch clock               3.1255    3.1474     +0.0219
Data path                  5.6946    5.8967     +0.2022
Data path, wire delay      0.7392    0.7909     +0.0516
Capture clock              9.3546    9.3793     +0.0247
Required time              8.9361    8.9457     +0.0096
=========================  ========  =========  ========

Its wire delay share is 13.0 % (13.4 % with fill), and wire capacitance is
77.5 % of the load its cells drive. The wire capacitance of its 27 nets
rises from 2,144.9 fF to 2,332.2 fF (+8.7 %). The following nets carry
30 fF or more.

=====================  =======  =========  ========
Net                    Without  With fill  Change
=====================  =======  =========  ========
``reset_buf_3_0_x``    607.34   659.12     +8.5 %
``net15776``           288.28   309.24     +7.3 %
``net15777``           238.30   260.81     +9.4 %
``reset_buf_2_0_x``    208.85   228.46     +9.4 %
``_01125_``            124.69   131.33     +5.3 %
``reset_buf_1_2_x``    84.57    89.77      +6.1 %
``net14192``           77.85    87.36      +12.2 %
``net15293``           47.39    49.19      +3.8 %
``net13796``           43.23    46.80      +8.2 %
``net14196``           41.84    46.66      +11.5 %
``net14191``           41.73    47.35      +13.5 %
``net15222``           41.62    54.02      +29.8 %
``net14201``           39.83    40.93      +2.8 %
``net11080``           38.47    42.15      +9.6 %
``net15986``           33.23    34.72      +4.5 %
``net15989``           31.76    36.99      +16.5 %
=====================  =======  =========  ========

Capacitance is in fF at the slow corner. The other 11 nets hold 156.0 fF
without fill and 167.3 fF with it.

With fill the worst path moves to ``g_hist[3].u_hist.data_update_q`` to
``g_hist[3].u_hist.write_data_q[29]``, which had +0.381 ns without fill.
The table gives its timing.

=========================  ========  =========  ========
Item (ns)                  Without   With fill  Change
=========================  ========  =========  ========
Slack                      +0.3809   -0.1205    -0.5014
Launch clock               3.0465    3.0699     +0.0234
Data path                  6.1312    6.6239     +0.4927
Data path, wire delay      0.4072    0.4466     +0.0394
Capture clock              9.8082    9.8312     +0.0230
Required time              9.5585    9.5733     +0.0148
=========================  ========  =========  ========

Its wire delay share is 6.6 %, and wire capacitance is 88.0 % of its load.
Its 13 nets are listed below.

===================================  =======  =========  ========
Net                                  Without  With fill  Change
===================================  =======  =========  ========
``g_hist[3].u_hist.data_update_q``   22.60    25.18      +11.4 %
``net14253``                         0.23     0.24       +6.2 %
``net8544``                          12.89    14.66      +13.7 %
``net9642``                          24.73    26.61      +7.6 %
``net10752``                         38.59    42.59      +10.4 %
``net18215``                         108.60   118.21     +8.8 %
``net18216``                         286.65   302.04     +5.4 %
``_05610_``                          278.69   310.05     +11.3 %
``net4093``                          32.41    33.50      +3.4 %
``_05626_``                          74.05    79.82      +7.8 %
``_05761_``                          0.70     0.70       +0.2 %
``net8775``                          91.96    121.52     +32.2 %
``_05762_``                          5.45     6.19       +13.6 %
All 13 nets                          977.54   1,081.31   +10.6 %
===================================  =======  =========  ========

A wire capacitance rise of 10.6 % costs this path 0.49 ns because two of its
cells were already driving loads far beyond their size. The ``sg13g2_nor2b_2``
``_24239_`` drives ``_05610_`` with a 1.87 ns edge, and its delay grows from
1.590 ns to 1.742 ns. The ``sg13g2_buf_1`` ``rebuffer8775`` drives
``net8775`` (+32 %), and its delay grows from 0.519 ns to 0.629 ns. The
slower edges then slow the next cells too.

6. Worst hold paths
-------------------

The worst hold paths have short data paths between nearby cells, so the
fill changes them mainly through the clock tree. The table gives the two
fast-corner figures that bound sign-off's hold.

==========================  ===========================================  ========  =========  ========  =========  =========
Mode, fast corner           Path                                         Without   With fill  Change    Wire       Wire
                                                                                                        delay      load
==========================  ===========================================  ========  =========  ========  =========  =========
shift                       ``u_regs.write_data[8]`` to                  +0.0534   +0.0485    -0.0048   0.4 %      54.6 %
                            ``u_spi.shift[9]`` (SCD)
func, mbist                 ``g_hist[0].u_hist.write_data_q[31]`` to     +0.0853   +0.0903    +0.0050   0.3 %      63.2 %
                            SRAM ``B_DIN[31]``
==========================  ===========================================  ========  =========  ========  =========  =========

On the ``shift`` path the capture clock slows by 0.0088 ns and the launch
clock and data by 0.0040 ns, which costs 0.0048 ns. Its two nets rise from
12.37 fF to 12.91 fF (+4.4 %), ``u_regs.write_data[8]`` from 11.86 fF to
12.39 fF and ``eco_scan_hold_8_x`` from 0.51 fF to 0.53 fF. On the ``func``
path the launch clock and data slow more than the capture clock. Its three
nets rise from 17.74 fF to 19.13 fF (+7.8 %), of which
``g_hist[0].u_hist.write_data_q[31]`` from 14.32 fF to 15.44 fF.

The largest hold change is in ``shift`` at the typical corner (-0.026 ns, to
+0.106 ns), on the hit-input paths through the pad delay chains, whose
capture clock slows by 0.038 ns.

7. Total capacitance
--------------------

The grounded fill raises the wire capacitance of all signal nets by 9.4 %.

=================  =================  ==============
Corner             Without fill (pF)  With fill (pF)
=================  =================  ==============
slow_1p08V_125C    946.7              1,035.8
typ_1p20V_25C      845.3              924.8
fast_1p32V_m40C    743.8              813.8
=================  =================  ==============

8. Result
---------

The fill's effect is measurable. The worst setup path's wire share is 13 %
of its delay and 78 % of its load, and the grounded fill takes the
slow-corner setup slack of ``func`` and ``mbist`` from +0.116 ns to
-0.120 ns at 12 endpoints. Hold keeps a positive slack in every mode and
corner both without fill and with the grounded fill (worst +0.0485 ns,
``shift``, fast corner). Floating fill adds less capacitance to every net
than grounded fill, so hold is expected to stay positive with the real
fill. Slack is not strictly monotonic in capacitance, however, because the
clock paths slow as well.

Setup is not decided. The effect of the real, floating fill lies between no
change and the bound, and this run does not place it. Until an extraction
that keeps the fill floating shows otherwise, the layout cannot be taken to
meet setup at the slow corner with its fill. The loss depends on the path
(0.21 ns on sign-off's worst path, 0.50 ns on the ``g_hist[3]`` path), so a
flat setup margin for the last repair would not cover it reliably. A
floating-fill extraction of the filled layout would decide it, and a last
repair that times on this script's grounded-fill parasitics would make setup
safe either way. The path loses most at the two cells of section 5 that
drive slow edges.

9. Not modelled and weaknesses
------------------------------

* Floating fill was not modelled. A fill square of up to 5.4 um couples far
  more to the layers above and below it than to a narrow wire beside it, so
  for those squares the grounded bound may lie close to the true figure.
  This was not measured.
* Activ and GatPoly fill have no layer in the extraction rules and are left
  out. Sign-off run ``full5`` reports no signal wire on Metal1, so every
  routed wire lies at least one metal layer above them.
* Metal5 fill over the SRAMs couples to the macros' own wiring, which the
  extractor does not see, and which their Liberty views time without it.
* The extraction rules are pattern tables for routed wires. How well they
  treat a wide fill square as a neighbour or a plane was not checked
  against a field solver.
* Coupling below 0.1 fF is grounded, and crosstalk is not analysed, as in
  sign-off.
* Only the worst path of each delay type is broken down. The endpoint
  count and total negative slack cover the rest.
* The script reads its settings from the sign-off run's own session
  scripts. A sign-off version that writes them differently makes the
  script stop, and it then needs updating.
* The constraints are read from the working tree. A change since the
  sign-off run shows as a slack mismatch, and the script stops.

10. Rerun
---------

The figures of this record were made on layout run 31 and sign-off run
``full5`` by the following command, in 5 min 45 s with two jobs:

::

    $PYTHON_EXE scripts/fill_timing.py build/ref31 build/signoff/full5 \
        --out build/h_fill/ref31_full5 --jobs 2

The script prints the table of section 4 and writes ``summary.txt`` (every
worst path with its nets, in every mode and corner) and ``summary.json``
to the output folder. On the final layout, ``make fill-timing`` runs it on
the repaired layout and its fill against the sign-off run of that layout.

11. Final layout
----------------

The same script ran on the final layout, layout run 46, and its fill against
sign-off run ``full6`` (``make fill-timing``, with ``--require-met``). Layout
run 46 repeats layout run 44 with the same database hashes. The grounded fill
adds 8.0% to the wire capacitance of the signal nets at the typical corner
(785.1 pF without fill, 848.3 pF with it). The table gives the worst slack
without fill, which repeats sign-off run ``full6`` in every mode and corner,
and with the grounded fill.

======  ================  ========  =========  ========  ========  =========  ========  ========  ========
Mode    Corner            Setup     With fill  Change    Hold      With fill  Change    Wire, su  Wire, ho
======  ================  ========  =========  ========  ========  =========  ========  ========  ========
func    slow_1p08V_125C   +0.2745   +0.1749    -0.0996   +0.1839   +0.1979    +0.0140   0.3 %     0.2 %
func    typ_1p20V_25C     +0.6332   +0.7087    +0.0755   +0.1270   +0.1281    +0.0011   0.4 %     0.4 %
func    fast_1p32V_m40C   +0.8053   +0.8485    +0.0432   +0.0756   +0.0761    +0.0006   0.6 %     0.5 %
mbist   slow_1p08V_125C   +0.2745   +0.1749    -0.0996   +0.1839   +0.1979    +0.0140   0.3 %     0.2 %
mbist   typ_1p20V_25C     +0.6332   +0.7087    +0.0755   +0.1270   +0.1281    +0.0011   0.4 %     0.4 %
mbist   fast_1p32V_m40C   +0.8053   +0.8485    +0.0432   +0.0756   +0.0761    +0.0006   0.6 %     0.5 %
shift   slow_1p08V_125C   +5.9838   +5.8113    -0.1725   +0.1811   +0.1477    -0.0334   1.1 %     0.1 %
shift   typ_1p20V_25C     +9.3260   +9.2239    -0.1021   +0.0871   +0.0647    -0.0224   1.7 %     0.1 %
shift   fast_1p32V_m40C   +11.0497  +10.9895   -0.0602   +0.0520   +0.0371    -0.0149   2.3 %     0.1 %
======  ================  ========  =========  ========  ========  =========  ========  ========  ========

Slack is in ns. No setup or hold endpoint is at or below zero with the fill
in any mode or corner, so ``--require-met`` passed and the target went on.
The log ends with these lines:

.. code-block:: text

   without fill, extraction and slack repeat sign-off's in every mode and corner
   with fill, setup and hold are met in every mode and corner

The smallest slack with the fill is hold at +0.0371 ns in ``shift`` at the
fast corner, on the path from ``hit_in[5]`` through its five hold delay cells
to ``u_fe.g_chan[5].u_sampler.u_odd_sync.sync_q[0]``. The fill raises the
wire capacitance of that path by 68.6%, mostly on the pad cell's output net,
and slows the capture clock more than the data. Setup at the slow corner in
``func`` and ``mbist`` keeps +0.1749 ns, so the open setup question of
section 8 is settled for the final layout by this bound, because the real
fill floats and couples less than the grounded fill. Activ and GatPoly fill
(40,020 and 66,937 shapes) are still left out, as in section 9.


12. Layout run 69
-----------------

The same script ran on layout run 69 and its fill against sign-off run
``full9`` (``make fill-timing`` with ``--require-met`` within
``make signoff`` on a clean checkout of commit 32e2640). Its Metal5 fill
has bars no wider than 1.2 um since that commit.

.. code-block:: text

   mode   corner                setup  with fill   change       hold  with fill   change
   func   fast_1p32V_m40C      0.8008     0.8399  +0.0391     0.0763     0.0799  +0.0036
   func   slow_1p08V_125C      0.2350     0.0836  -0.1514     0.1962     0.2133  +0.0171
   func   typ_1p20V_25C        0.6421     0.6888  +0.0467     0.1339     0.1407  +0.0068
   shift  fast_1p32V_m40C     11.0465    10.9874  -0.0591     0.0497     0.0226  -0.0271
   shift  slow_1p08V_125C      5.9752     5.8017  -0.1735     0.1962     0.1398  -0.0563
   without fill, extraction and slack repeat sign-off's in every mode and corner
   with fill, setup and hold are met in every mode and corner

``mbist`` gave the same figures as ``func``. The smallest slack with the
fill is hold at +0.0226 ns in ``shift`` at the fast corner, on the path from
``hit_in[16]`` through its five hold delay cells to its sampler; the fill
raises that path's wire capacitance by 55.1%. Setup in ``func`` and
``mbist`` at the slow corner keeps +0.0836 ns with the fill.

13. Release 1.2
---------------

``make fill-timing`` with ``--require-met`` ran in the release make on both
levels. On layout run 71 (``full12``) every slack stays met with the fill:
the smallest are +0.161 ns of setup in ``func`` and ``mbist`` at the slow
corner (+0.212 ns without it) and +0.027 ns of hold in ``shift`` at the fast
corner (+0.050 ns without it). The ECO level (``eco1-b``) gives the same two
figures to the picosecond.
