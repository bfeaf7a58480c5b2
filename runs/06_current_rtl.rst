.. ===========================================================================
.. 06_current_rtl.rst : the flow of run 05 on the current RTL
.. ===========================================================================

Run 06: current RTL with its constraints
========================================

The flow of run 05 was run again, from synthesis to detailed placement,
after the RTL and the functional-mode constraints changed (commit 635c11f).
This is the current layout.

1. Synthesis
------------

The table gives synthesis's count at the slow corner, with the register
policy that keeps the RTL's registers.

=====================  ========
Cells                  Count
=====================  ========
all                    26,369
logic                  26,262
flops                  8,688
SRAM macros            13
pads                   94
=====================  ========

2. Placement
------------

Run 05's figures are on the earlier RTL and constraints.

========================================  ===========  ===========
Figure                                    Run 05       Run 06
========================================  ===========  ===========
WNS, slow, all groups (ns)                -4.029       -5.633
WNS, slow, clk group (ns)                 -0.204       -0.196
TNS, slow (ns)                            -67.4        -76.0
worst hold, fast, before repair (ns)      -0.275       -0.274
maximum displacement (um)                 420.7        400.6
core utilization (check script)           52.6%        52.4%
instances after placement                 38,956       38,334
========================================  ===========  ===========

The only main-clock miss is ``u_regs.mbist_result[12]`` (-0.196 ns), the
derandomizer's BIST fail bit, which crosses the core in one cycle. The
other 17 failing endpoints are ``dout[15:0]`` and ``dout_frame`` against
the forwarded clock, which has no latency before the clock tree (-5.63 ns
at worst). The hit inputs meet their 2 ns bound by 0.22 ns at worst, and
the resets meet recovery. The floorplan check passes all 16 items.

The placed layout has 20,847 logic cells, 8,688 scan flops, 6,334
buffers, 2,142 tie cells, 13 SRAMs, and 310 pads, bond pads, corners and
I/O fillers. Synthesis to detailed placement took 50 s of wall time on 8
threads: global placement 24 s and repair 10 s of it.

3. Open
-------

The forwarded clock's ports, hold and the clock tree are the next steps.
Global routing, DRC and IR drop have not been run.
