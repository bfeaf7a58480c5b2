.. ===========================================================================
.. 07_placed_timing.rst : placed slow-corner timing by mode
.. ===========================================================================

Runs 07 to 13: placed timing by mode and the RTL fixes it called for
====================================================================

Each run took the RTL from synthesis through detailed placement with the
flow of run 06 at a delay depth of 10, and then timed the placed DEF at the
slow corner (1.08 V, 125 C) in each mode with ``make placed-timing``: scan
flops swapped in, the RTL's clock gates, 5% derates and 0.21 ns of setup
uncertainty, placement parasitics and an ideal main clock. The forwarded
clock's window is estimated from the port arrivals, because with an ideal
clock the pad delay falls on the data alone (the ``dout_clk`` group then
reads about -5 ns whatever the layout).

1. Results
----------

The table gives the worst slack of each path group in ``func``; ``mbist``
gave the same figures in every run, because it differs only in the BIST
enables' case analysis.

===  =========================================  ========  =============  ==========  ===========
Run  Change                                     clk (ns)  recovery (ns)  2 ns bound  window (ns)
===  =========================================  ========  =============  ==========  ===========
07   cross-array flags registered (6aca7d1)     +0.08     -1.16          +0.05       -0.89
08   falling-edge reset released on the         -3.66     +0.81          +0.27       -1.85
     falling edge, from the rising tree
09   local tap copy in each delay line          +0.25     -0.64          +0.14       -1.00
10   recovery left out of setup repair          +0.17     -5.25          n/a         n/a
11   falling-edge reset synchronized from the   -0.22     +1.01          +0.11       -1.46
     pad (aa331e7)
12   that synchronizer releases half a cycle    +0.69     +1.40          +0.11       -0.95
     ahead of the clk domain (4ae497c)
13   eight scan chains stitched after global    +0.21     +1.37          +0.37       -0.80
     placement, scan_en tree, the current
     layout
===  =========================================  ========  =============  ==========  ===========

Run 13 adds the stitched chains and the scan_en tree of 1,405 buffers; the
main clock then meets with +0.21 ns (``u_regs.drop_count[31]``), recovery
with +1.37 ns, the hit-input bound with +0.37 ns, ``spi_miso`` with
+3.84 ns and the ``shift`` mode with +8.84 ns, at 53.8% core utilization.

In run 12 the main clock meets with +0.69 ns (worst endpoint
``g_hist[7].u_hist.write_data_q[0]``), the ``spi_sclk`` group has +3.90 ns
(``spi_miso``), the worst hold before any hold repair is -0.68 ns at the
SRAMs' ``B_DIN`` pins, and the ``shift`` mode meets with +6.31 ns on the
test clock and +6.83 ns of recovery. The run has 28,797 cells and 54.0%
core utilization. Run 11's worst main-clock path, the MBIST collar's
compare into its fail bit (-0.22 ns), meets in run 12; the difference is
the placer's, since that logic did not change.

2. Causes and fixes
-------------------

Run 06 missed the main clock at ``u_regs.mbist_result[12]`` (-0.196 ns,
-0.28 ns here), and before setup repair the register file's sum of the
twelve engines' update flags was 14.8 ns short. Both crossed the array in
one cycle. The register file now registers the flags, the packer's hit
count and the MBIST fail bits where they arrive and adds them a cycle later
(run 07).

Run 07 showed the falling-edge sampler flops failing recovery by 1.16 ns:
the rising-edge reset reached them with half a cycle to spare. Releasing
them through a falling-edge synchronizer fed by the synchronized reset
(run 08) gave them a whole cycle, but that run's placement exposed the tap
decode, which ran from the register file across the core into each tap
multiplexer (-3.66 ns):

::

    u_regs.g_channel[30].tap[1]/Q        0.486
    ... or2, nor2, 8 repair inverters   4.877
    ... a22oi, nand4, o21ai, a21o       9.822
    u_fe.g_chan[30].u_delay.tap_sample[0]/D   10.154   slack -3.661

Each delay line now registers its tap before the decode (run 09, 336
flops). Setup repair then strung about fifty ``buf_16`` repeaters along
the falling-edge reset tree and still left it 0.64 ns short. Leaving the
recovery checks out of setup repair (run 10) stopped that, but left the
main reset tree unrepaired, and it reached the falling-edge synchronizer
8.2 ns late against a half cycle; that change was dropped. In run 11 the
falling-edge synchronizer takes the reset from the pad, so no recovery
path runs from the rising-edge tree to a falling edge. With two
falling-edge stages it let the samplers go half a cycle after the rest of
the clk domain, and the testbench's reset runs found slot 0 of the first
crossing after reset missing; in run 12 its first stage is on the rising
edge, so it lets go half a cycle ahead.

3. Not checked
--------------

Hold is repaired only after the clock tree, so the SRAM input hold misses
above stand. The forwarded clock's window (-0.95 ns against +-1.5 ns) is an
estimate with ideal clocks; the output registers and the ``dout_clk``
toggle register must be put on one branch at the east pads when the tree is
built. The fast corner was not timed here.
