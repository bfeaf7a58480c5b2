.. ===========================================================================
.. 04_placement_repair.rst : setup repair before legalisation
.. ===========================================================================

Run 04: setup repair before legalisation
========================================

Setup repair now runs after the placement's design repair and before
detailed placement (``flow/resize_post.tcl``).

1. Result
---------

Before legalisation the main clock met timing. Legalisation then undid it:

=================================  ==============  ===============
Figure                             Before legal.   After legal.
=================================  ==============  ===============
clk group WNS, slow (ns)           met             -20.921
average displacement (um)          n/a             86.2
maximum displacement (um)          n/a             1,796.3
=================================  ==============  ===============

2. Cause and fix
----------------

Repair buffers belong to no guide, and the legaliser pushes every cell
outside a guide out of its boxes, while members that the placer had left
outside their box are pulled back into it from as far as 1.8 mm. Guide
membership now follows the cells' places before legalisation
(``flow/join_guides.tcl``): 5,996 cells joined the guide they stood in and
893 left one. The average displacement fell to 7.1 um, but the maximum
stayed at 835 um and the worst path at -17.281 ns (TNS -320.8 ns).

The remaining movers stood in the 50 um gap between the two macro columns,
which a partial blockage (20%) held for the clock trunk. The global placer
overfilled it, and the legaliser moved the excess to the array's outer
edges, 800 um away (run 05).
