.. ===========================================================================
.. 2026-12-20_placement.rst: placement of the six-lane floorplan
.. ===========================================================================

==============================================
Placement of the six-lane floorplan
==============================================

The six-lane netlist was placed on the planned floorplan (263.52 x 131.76 um
core, 53.9% at the first floorplan) with scan flops swapped and stitched, the
gate bank fixed at the root, and a placement region per lane. Timing was read
at SS with 5% derates and ideal clocks.

The first placements missed by far, and three causes were read from the paths
and the picture:

* Inverters that synthesis leaves between units (the flops have only QN)
  belonged to no lane, and were placed up to 50 um from their lane (-76 ps).
  They now join the region of the lane they serve.
* The legalizer carried buffers added by repair out of the lane regions, up
  to 150 um away (-344 ps). New cells now join the region they stand in or
  border before each legalization.
* Rows beside the program banks were shorter than 14 um and got no taps. The
  shared column was widened to 62.25 um.

The runs are compared in the following table.

=======================  =========  ==========  ========  ====================
Run                      WNS (ps)   TNS (ps)    Hold      Area
=======================  =========  ==========  ========  ====================
first placement          -51.3      -134.4      +34.3     19,702 um2, 56%
after the three fixes    +25.8      0           +16.7     19,698 um2, 57%
final RTL, same flow     -14.9      -30.4       +30.7     19,724 um2, 56%
=======================  =========  ==========  ========  ====================

The final-RTL placement is within the 5% of the period (48 ps) that the
placement stage aims at. Its worst paths end in the delay line's step divider
and the FCS engine. Global routing of an earlier placement ended with no
overflow after extra iterations, and the tightest spot was the pin edge of the
program banks.
