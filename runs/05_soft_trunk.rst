.. ===========================================================================
.. 05_soft_trunk.rst : soft clock-trunk blockage
.. ===========================================================================

Run 05: soft clock-trunk blockage
=================================

The trunk gap between the macro columns is now a soft blockage: the global
placer keeps out, while the legaliser and later the clock buffers may use
it. Floorplan and placement were run again from the synthesized netlist.

1. Result
---------

========================================  ===========  ===========
Figure                                    Run 04       Run 05
========================================  ===========  ===========
WNS, slow, all groups (ns)                -17.281      -4.029
WNS, slow, clk group (ns)                 -17.281      -0.204
TNS, slow (ns)                            -320.8       -67.4
failing endpoints, clk group              53           1
worst hold, fast, before repair (ns)      n/a          -0.275
maximum displacement (um)                 835.2        420.7
core utilization (check script)           n/a          52.6%
========================================  ===========  ===========

The worst main-clock path is a channel tap decode, from
``u_regs.g_channel[28].tap`` in the register file to
``u_fe.g_chan[28].u_delay.tap_sample[0]`` (-0.204 ns). The other 17
failing endpoints are ``dout[15:0]`` and ``dout_frame`` at -4.03 ns, which
compare against ``dout_clk`` before it has any latency. The slew and
capacitance misses are the 19 output pads' own limits under the 10 pF
board load.

The placed layout has 38,956 instances: 21,161 logic cells, 8,681 scan
flops, 6,649 buffers, 2,142 tie cells, 13 SRAMs, and 310 pads, bond pads,
corners and I/O fillers. Every flop is a scan flop, and the floorplan
check passes all 16 items.

2. Run times
------------

The table gives the wall time of each step on 8 threads.

=====================================  ===========
Step                                   Time (s)
=====================================  ===========
synthesis                              3.3
netlist to database                    0.2
floorplan, macros, rows, grid          4
global placement                       21.4
design and setup repair                8.7
detailed placement                     1.5
=====================================  ===========

3. Open
-------

The tap decode path and the 12-engine update count run across the chip in
one cycle; both need repair after the clock tree or a register stage in the
RTL. Hold, the clock tree, global routing and the supply ring's IR drop are
not yet run.
