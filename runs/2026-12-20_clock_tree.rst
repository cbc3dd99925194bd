.. ===========================================================================
.. 2026-12-20_clock_tree.rst: clock trunk and regional trees
.. ===========================================================================

==============================================
Clock trunk and regional trees
==============================================

The clock stage built the planned trunk on the placed design: root buffer at
the ``clk_core`` pin, four pre-gate buffers, the gate bank in one row within
6 um of the root, an equal trunk from each gate to its region, one tree per
region, padding to the latest region, and macro clock pins hung 25 ps ahead of
their lane's registers.

A dry run first let the tree builder keep its buffers out of the lane
regions. It put whole lane trees into the 2 um channels, with clock-pin slews
up to 160 ps. The stage now lifts the lane regions while the builder runs and
adds the new buffers to their lane groups afterwards.

The figures of the clock report on the clock stage's database (earlier
six-lane placement, wires estimated from the placement) are given in the
following table.

=====================================  ============  ============  ===============
Figure                                 SS            FF            Target
=====================================  ============  ============  ===============
insertion, every register and macro    323.4 ps      201.5 ps      350 ps
registers, die-wide                    16.3 ps       18.9 ps       50 ps
all sinks                              36.9 ps       32.1 ps       80 ps
macro lead on own region               24.2-25.7 ps  13.0-20.2 ps  25 ps +- 5 (SS)
regional gate outputs                  2.0 ps        1.1 ps        30 ps
port registers from the mean           6.8 ps        8.3 ps        40 ps
=====================================  ============  ============  ===============

Timing repair after the tree took setup from -73.7 ps to +27.9 ps and hold
from -14.2 ps to +10.1 ps. On the final RTL the same stage ended at +39.5 ps
setup and +10.0 ps hold. None of these figures is extracted from routing yet.
