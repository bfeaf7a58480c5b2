.. ===========================================================================
.. delay_depth.rst : delay depth at first synthesis
.. ===========================================================================

Delay depth at first synthesis
==============================

The first synthesis of the complete RTL was run at the three delay depths
that bound the accepted range, with the project's synthesis script at the
slow corner, on the RTL as it stood just before commit 7c45fb0 (the depth
set in a copy of the top). The
specification plans about 29,000 cells and accepts a depth from 6 to 10.

===== ============ ============ ========== ======== ======
Depth Cells (all)  Cells, logic Flops      Macros   Pads
===== ============ ============ ========== ======== ======
6     25,138       25,031       7,913      13       94
8     26,620       26,513       8,681      13       94
10    28,350       28,243       9,449      13       94
===== ============ ============ ========== ======== ======

Each step of two crossings adds 768 sample flops and about 1,700 cells,
almost all in the delay lines and their tap multiplexers. Even the largest
accepted depth stays 650 cells below the planned size, so the depth is set
to 10. The remaining difference is not made up: logic is never added to
reach a size.

The synthesis timing summary reported a worst slack of about −3.9 ns at
every depth. That figure is the forwarded clock's output window timed with
ideal clocks, where the pad delay falls on the data side only. It is not a
logic path and disappears once clocks are propagated.
