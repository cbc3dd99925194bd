.. ===========================================================================
.. 2026-12-22_scan_spares.rst: balanced scan chains and spare cells
.. ===========================================================================

==============================================
Release 2.0: balanced scan chains and spares
==============================================

1 Cause
=======

In release 1.3 chains 0 to 5 held one lane each (1,904 flops), while the
other clk_core flops were split over chains 6 to 9 (231 to 236 flops), so
the shift took as long as the lane chains. The layout also had no spare
cells, so a logic fix after tape-out would have needed new base layers.

2 Fix
=====

The stitch after the first global placement walks the clk_core flops
region by region from west to east, each region in bands of ten rows, and
cuts the walk into ten equal chains. A cut never falls between the two
stages of a synchronizer. Bands of ten rows gave the shortest walk of
those tried on a global placement of the 1.3 flow, 20.9 mm against
25.2 mm for bands of 5 um, as Manhattan sums of the links with the flops
grouped by lane name. Chains 10 and 11 keep the clk_cfg and clk_ref
flops.

The floorplan stage places 55 spare groups on an 11 by 5 grid, each at
the free span nearest to its grid point, and fixes them before global
placement. A group holds two INVx1, INVx2, BUFx2, BUFx4, two NAND2x1, two
NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1 and SDFHx1, with its
inputs on the group's own TIEHIx1 or TIELOx1 and its outputs open. The
spare flop's clock, SE and SI are tied, so it joins no chain and no clock
tree. Cells and tie nets are dont_touch. runs/spare_groups.csv lists the
groups with their places.

3 Results
=========

The figures of the layout of this record (``make finish``, then
``make gds``) are given in the following table beside those of release 1.3
(run so16).

============================  ==============  ==============
Figure                        1.3, so16       2.0
============================  ==============  ==============
Longest chain                 1,904           1,236
Chains 0 to 9                 231 to 1,904    1,235 to 1,236
Chain 10 (clk_cfg)            539             539
Chain 11 (clk_ref)            80              80
Spare groups                  none            55
Spare cell area               none            100.2 um2
Farthest cell from a spare    -               15.36 um
Utilization at floorplan      53.8%           54.1%
Design area at finish         19,059 um2      19,248 um2
Setup WNS, SS                 +25.4 ps        +26.8 ps
Hold WNS                      +6.8 ps         +10.5 ps
============================  ==============  ==============

The spare cells are 0.99% of the 10,157.1 um2 of standard cells at the
floorplan, counted at their scan twins' size, and 0.87% of the
11,479 um2 that the sign-off run l1 gives at finish (its cell_area_um2). The floorplan figure of 53.8% leaves the spares out, since they
are placed after the die is sized, and check_floorplan measures 54.10%
with them. The shift of the longest chain takes 35% fewer cycles.

The final timing summary (build/flow/6_final_timing.txt) reads::

  ss setup_wns 26.845 setup_tns 0.000 hold_wns 30.991 hold_tns 0.000
  ff setup_wns 330.893 setup_tns 0.000 hold_wns 10.468 hold_tns 0.000
  ss_shift setup_wns 4573.241 setup_tns 0.000 hold_wns 30.991 hold_tns 0.000
  ff_shift setup_wns 5158.509 setup_tns 0.000 hold_wns 10.468 hold_tns 0.000
  electrical slew_misses 0 capacitance_misses 0

``make check-floorplan`` passed on the placed DEF, and the same script
passed on the final DEF, with all 55 groups complete and fixed.
``make scan-sim`` shifted 2,728 cycles through every chain and passed, with
the 55 spare flops counted apart. ``make check-floorplan-bad`` and
``make scan-sim-bad`` failed their bad cases as expected.

The sign-off run l1 (``--only equiv,lvs,drc,electrical,placement``) gave
the following lines::

  PASS  placement    4 of 4 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 333 s
  PASS  equiv        6 of 6 items passed, 481 s
          note: compared only with scan_en = 0, scan_mode = 0
  PASS  electrical   13 of 13 items passed, 737 s
          note: neither Liberty nor the SDC limits fanout
  PASS  drc          3 of 3 items passed, 1542 s
          note: the deck ran on 68 of the die's 338 windows; --seed draws others

The spare flops, with tied inputs and open outputs, are in no cone of the
synthesized netlist, and equiv needed no entry for them. The tie cells
drive 16 or 17 inputs each, which electrical does not limit, since
neither Liberty nor the SDC sets a fanout limit. In run l1, 25 of the 68
DRC windows held the tie wiring of a spare group.

4 Findings
==========

With chains that span regions, the clock gate of lane 1 lies in front of
chains 1 and 2 and of the first 102 flops of chain 3. With its test enable
tied low, the shift simulation of the longest chain plus 256 cycles still
passed chain 3. The gate's enable register held its unknown start value
through that window, and the simulator took the gate's unknown output as
clock edges. The simulation now runs for twice the longest chain plus 256
cycles, and chain 3 then fails at cycle 2,314.

The sign-off checks rtl, structure, crossings, slack, gatesim and power
were not run on this layout. The spare cells' tied inputs and open outputs
have not been judged by the structure check.
