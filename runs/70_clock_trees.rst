.. ===========================================================================
.. 70_clock_trees.rst : skew of every clock tree at its active edges
.. ===========================================================================

Run 70: skew of every clock tree at its active edges
====================================================

Release 1.1 (layout run 69) carried two skew figures that disagreed. The
project's clock report gave 0.293 ns at the slow corner, and the sign-off
command's ``clock_skew_ns`` read 0.754 ns on a clean checkout of the same
layout (sign-off run ``full10``), above the specification's 0.6 ns. The
project's report measured only ``clk`` in ``func``, at the rise of each
flop's clock pin. It now measures every tree of every mode, each sink at
its active edge, and release 1.2 mends the one tree that missed the limit.

1. What each figure takes
-------------------------

``scripts/clock_tree_report.tcl`` runs one timing session a mode, with that
mode's SDC, the sign-off run's parasitics of each corner and no derates. It
times ``clk`` in ``func``, ``shift`` and ``mbist`` and ``spi_sclk`` in
``func`` and ``mbist``. A sink is taken at the edge of its setup checks in
the Liberty: a flop where it captures, an SRAM clock pin at its rise, and a
scan lockup latch (``sg13g2_dllrq_1``) where it closes, at the rise of
``GATE_N``. ``GATE_N`` is ``clk`` itself, 18 stages from the pad with two
inverters, so the latches close at ``clk``'s rise. Insertion counts from
the same edge of the clock at its pad pin. Clock gates are cells of the
tree, one stage above their flops, whose enables the gating checks time, so
they are listed and are not sinks. The report fails where a tree's
insertion exceeds 3.5 ns, its skew exceeds 0.6 ns, a clock pin is reached
by no clock, or a sink has no single active edge.

The sign-off command takes each register at the edge that starts its arc to
the output, counts from the port, which adds the board driver (0.283 ns at
the rise, 0.235 ns at the fall), and leaves out gates and macro pins. For a
lockup latch that is the fall of ``GATE_N``, where it opens, which follows
``clk``'s fall and so carries the pad's slower falling edge. Its 0.754 ns on
run 69 is ``scan_lockup_6/GATE_N`` at its opening edge (3.291 ns from the
port) against the falling-edge sampler
``u_fe.g_chan[13].u_sampler.u_even_sync.sync_q[0]`` at its active edge
(2.536 ns). At its closing edge the same latch arrives 2.524 ns after the
pad pin, inside the flops' spread. The report prints the sign-off view beside
its own and reproduces the command's figures within 2 ps.

2. Finding on run 69
--------------------

At the active edges, ``clk`` met the limit in ``func`` and ``mbist``, and
``spi_sclk`` and ``clk`` in ``shift`` did not. The table gives the slow
corner's figures on run 69 with the parasitics of ``full10``.

=====================  =========  ==================  =========  ================================
Tree                   Sinks      Insertion (ns)      Skew (ns)  Latest sink
=====================  =========  ==================  =========  ================================
``clk``, func, mbist   9,783      2.319 to 2.605      0.285      ``g_hist[2]`` readback request
``spi_sclk``, func     99         0.886 to 1.621      0.735      ``u_spi.miso_bit``
``clk``, shift         9,882      2.319 to 2.960      0.641      ``u_spi.miso_bit``
=====================  =========  ==================  =========  ================================

``u_spi.miso_bit`` is the only falling-edge register of the SPI side. Its
active edge follows the fall of ``spi_sclk`` (of ``clk`` in ``shift``), and
the pad cell passes a fall 0.77 ns after the port at the slow corner against
0.18 ns for a rise. Its inverter hung on a leaf of the SPI tree, after four
stages, where the hit samplers' falling-edge branches are made shorter for
the same reason (specification, section 11.3). The clock gates were the
other early pins (1.828 to 2.233 ns), and counting them as sinks would have
put ``clk`` at 0.776 ns. They are no sinks, as above.

3. Fix
------

``flow/cts_post.tcl`` now moves the inverter of every falling-edge register
of the SPI tree onto the tree's root net ``clock_spi``, beside the SPI clock
multiplexer, before the tree is balanced and repaired. One inverter moved
(``FLW-0775``). Layout run 70 is run 69 with this change, rebuilt from the
clock tree on in a scratch copy of the project.

The first release run on it (``full11``, commit 1faa234) passed the
sign-off command with the mutant item open, and then failed the views'
read-back on 9 items: the hand-off parasitics of every mode and corner left
one driver inside the chip unannotated, ``clkbuf_leaf_1_clock_spi/Y``. The
tree's leaf that had fed only the moved inverter drove nothing, so it had
no wire to extract. Commit 4d2ae9f removes any SPI tree cell left without
loads after the move (one, ``FLW-0776``). Layout run 71 is run 70 with that
cell gone, built by the release run ``full12`` from a clean checkout, and is
the base of release 1.2.

The table gives the slow corner's figures of the three layouts. Those of
run 69 come from ``full10``, those of run 70 from ``signoff run --only
timing`` on the scratch build, and those of run 71 from the release run
``full12`` (record "Whole sign-off runs", section 9), each with the clock
report on that run's parasitics.

============================  ==============  ==============  ==============
Figure (slow corner)          Run 69          Run 70          Run 71
============================  ==============  ==============  ==============
``spi_sclk`` skew, func       0.735 ns        0.389 ns        0.388 ns
``clk`` skew, shift           0.641 ns        0.288 ns        0.288 ns
``clk`` skew, func, mbist     0.285 ns        0.288 ns        0.288 ns
Largest insertion             2.960 ns        2.603 ns        2.600 ns
Setup slack (sign-off)        +0.235 ns       +0.282 ns       +0.212 ns
Hold slack (sign-off)         +0.050 ns       +0.051 ns       +0.050 ns
Sign-off ``clock_skew_ns``    0.754 ns        0.750 ns        0.744 ns
Sign-off ``port_skew_ns``     0.669 ns        0.327 ns        0.319 ns
============================  ==============  ==============  ==============

The typical and fast corners of run 71 give 0.239 and 0.146 ns for
``spi_sclk`` and 0.202 and 0.165 ns for ``clk``. Run 71's setup slack is
0.07 ns below run 70's. With the leaf gone the repair that follows the tree
took other choices, and its worst path is now a BIST collar's fail flag
(``g_hist[2]``), which is timed in ``func`` as well; it stays met, with the
fill as well (+0.161 ns).

The sign-off figure stays at 0.750 ns, since it still takes the lockup
latches where they open. It is a record of the command's own convention and
is not judged against the specification's limit, which the project's
report judges.

4. Bad inputs
-------------

The report was seen to fail on run 69 itself (above, exit 1). On the
release 1.0 layout, a copy of the DEF with ``scan_lockup_6``'s ``GATE_N``
taken off its net fails with ``UNCLOCKED func scan_lockup_6/GATE_N`` in each
mode, and a mode without an SDC (``CLOCK_MODES="func bogus"``) fails too.

5. Global routing
-----------------

Release 1.1's global routing ended its stage with no overflow (run 69). Run
71 ends it with 7 tracks over the pin-access reserve in 7 gcells, all with
free tracks (``GRT-9010``): three at the west column's south-west corner in
the south strip, where run 69's first full route also left its 2 tracks,
and four over two macros of the west column
(``doc/images/congestion_run71.png``, ``make congestion``). The first full
route left 10 tracks (2 on run 69). The placement is run 69's; what changed
is the tree's SPI branch and, through it, the choices of the timing repair
that follows the tree, whose buffers the routes must then reach. Detailed
routing ends with no violation, and the routing check and DRC of
``full12`` passed. A variant that left the moved inverter beside its
register, rather than at the multiplexer, ended global routing with 11
tracks, so the count moves with small changes of the repair and was not
chased further. The item is listed as open.
