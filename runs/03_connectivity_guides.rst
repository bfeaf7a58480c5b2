.. ===========================================================================
.. 03_connectivity_guides.rst : logic joins its unit's guide
.. ===========================================================================

Run 03: logic joins its unit's guide
====================================

Unnamed logic joined a unit's guide by connectivity, 3,086 cells belonging
to no single unit. The SRAM channel was widened from 100 to 120 um, because
each engine with its logic takes about 20,000 um2 and two engines share a
channel. The guides then filled as below.

==========================  ==========  ==========
Guide                       Cells       Box filled
==========================  ==========  ==========
engine 0 to 11, each        628 to 660  39 to 40%
front end, each channel     97 to 104   58 to 65%
zero-suppressor and packer  5,347       20%
derandomizer logic          1,379       55%
control (south strip)       4,959       42%
==========================  ==========  ==========

1. Result
---------

No engine path was among the 20 worst. The worst path was the register
file's count of bin updates, which adds the 12 engines' update flags in one
cycle across the whole array:

.. code-block:: text

   g_hist[8].u_hist.update  ->  12-input adder  ->  u_regs.updates_staged[3]
   arrival 20.95 ns, slack -14.806 ns (no setup repair yet)

TNS rose to -3,320.9 ns, 2,710 ns of it on reset recovery, whose nets are
not repaired before the clock tree.

2. What repair reaches
----------------------

The flow repairs setup only after the clock tree. A setup repair run by
hand on this database closed the main clock (worst +0.156 ns on
``u_regs.live_updates[31]``) and the resets, and left only the output port
at -4.10 ns, which waits for the forwarded clock's latency. Repair before
legalisation was therefore added to the flow (run 04).
