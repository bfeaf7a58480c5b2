.. ===========================================================================
.. 01_skeleton.rst : floorplan development on a stand-in top
.. ===========================================================================

Run 01: pad ring, grid and scan swap on a stand-in top
======================================================

The floorplan scripts were first run on a stand-in top with the chip's
ports, pad cells, 13 SRAM wrappers and a few thousand flops, before the RTL
was complete. The stand-in was never part of the project.

1. Pad abutment
---------------

Seven pads were laid side by side in KLayout and checked with the kit's
DRC deck. An input pad abutting a core supply pad broke rule Cnt.b 41 times
at their common edge. With a 1 um I/O filler (``sg13g2_Filler200``) between
every pair, the row was clean. The west and north sides hold 26 pads, so
three such fillers per side (beside and between the VDD and VSS pads) set
the die at 2,723 um rather than 2,720 um.

2. Faults found
---------------

Timing reported no path at all after the floorplan. Two causes were found
and fixed:

* The scan swap rebuilds each flop and reconnected only pins of type
  SIGNAL. The clock pin is of type CLOCK, so every flop lost its clock.
  The swap now reconnects every pin but the supplies.
* The pad placer marks the nets between ports, pads and bond pads special,
  which takes them out of timing. The pad ring script clears the flag and
  marks these nets do-not-touch instead, because timing-driven placement
  had put buffers between a port and its pad.

The flow's own pad connection of the ring landed on the pad-ring rails of
every signal pad and on no supply pad, so the ring is now joined to the ten
core supply pads by straps of its own (``flow/pad_straps.tcl``).

3. Not checked
--------------

The stand-in's timing figures are not recorded, since its logic is not the
design's.
