.. ===========================================================================
.. 02_first_placement.rst : first placement of the full chip
.. ===========================================================================

Run 02: unit guides by register name only
=========================================

The first placement of the full netlist (26,620 cells from synthesis, of
which 8,681 flops, 13 macros and 94 pads) used guides that held only the
registers, the only cells that keep their unit's path in the flat netlist.

1. Result
---------

The worst path ran inside histogram engine 6, from the BIST collar's check
register to its fail flag, at -15.300 ns:

.. code-block:: text

   g_hist[6].u_hist.u_collar.check_port_b_q  (engine_6 guide, 1695.8 695.5)
   rebuffer4834/Y   inv_1   0.348 pF  2.012 ns
   _35675_/Y        a22oi_1 0.303 pF  4.217 ns   (2089.9 1103.8, no guide)
   _35677_/Y        nand3_1                      (1343.0 1704.8, no guide)
   g_hist[6].u_hist.u_collar.fail            -15.300 ns

2. Cause and fix
----------------

The guides act as fences: cells outside a group are kept out of its boxes.
The engines' own logic, unnamed after synthesis, could not enter the
channels that hold their registers and was placed above, below and beside
the array, up to 1 mm away. The fix lets unnamed logic join a unit when
every unit that it touches through nets of 16 pins or fewer is that unit
(run 03).

========================  =========  =========
Figure                    Run 02     Run 03
========================  =========  =========
WNS, slow (ns)            -15.300    -14.806
TNS, slow (ns)            -1,642.7   -3,320.9
worst engine path (ns)    -15.300    > -4.07
hold, fast (ns)           -0.277     -0.278
========================  =========  =========
