.. ===========================================================================
.. 2026-12-23_release_3_0.rst: runs of release 3.0
.. ===========================================================================

==============================================
Release 3.0: three repairs laid out
==============================================

1 Scope
=======

Release 3.0 repairs three faults of release 2.1 in the RTL and is built
again from synthesis, with the counter clear of release 2.1 merged into the
RTL (implementation plan, section 13). The idle power check now holds the
ratio at SS, the corner of the targets. This record gives the failing cases,
the layout runs, what failed on the way and the figures against those of
release 2.1.

2 Faults and bench cases
========================

Each new bench case was run on the RTL of release 2.1 (rtl/ at commit
dcf7893, the release 2.1 patch merged) and failed as the following table
shows, and passes on the repaired RTL. The late-flag cases run with the
probe of tests/late_reset_probe.sv (``make late-reset``).

=====  ===========  ==============================================================
Fault  Run          First failure on release 2.1
=====  ===========  ==============================================================
1      reset_core   register 0008 (STAGE_INDEX write in the first clk_cfg cycle
                    after a clk_core reset of 0.4 cycles) reads 00000000,
                    expected 00000011
1      reset_core   lane 0 LANE_CTRL read in the first clk_cfg cycle after a
                    clk_core reset of 0.4 cycles acknowledged 19 clk_core cycles
                    after the release, before the reload
2      rsfec        lane 0 word 6388: got 2b77b73d3c6154e13, expected
                    0277b73d3c6154e13 (block 420, position ff004d), the parity
                    as received
2      steps        lane 0 word 13771: got phase 3, expected phase 2 (block 702),
                    the step to 226 one block before the boundary
3      reset_cfg    register 0001 (swap before a clk_cfg reset that reaches
                    cfg_core_flag one edge late, done once) reads 00000018,
                    expected 00000019
3      reset_ref    register 0001 (swap still armed after a clk_ref reset that
                    reaches the flags one edge late) reads 00000018, expected
                    0000001b
=====  ===========  ==============================================================

At the second landing of the RS-FEC case, release 2.1 showed the conditions
of the fault: synced 1, read-side run 160, step 180. In the clk_cfg case the
flag alone held for one edge cleared the request bus, and release 2.1 then
replayed a read of address 0, which the ports do not show, so the probe holds
the request bus for that edge too. In the clk_ref case ``FRAME_COUNT`` did not
move, because the clk_cfg side's extra cycle after its synchronizer covers a
lag of one clk_ref cycle; the strobe reached clk_core and took the armed swap.

The reference model gave the blocks after a step that landed unsynced their
receipt positions at once. It now keeps the stream unsynced until the next
start block and counts from 0 there, as the interface specification, section
3.6, gives.

3 Layout runs
=============

The layout was built four times at eight threads, each time from synthesis
in about four minutes.

1. The first layout stopped at global route with 13.8 ps of setup missing,
   against the floor of 9.7 ps, on the reply data path from the request
   address through the lane setting multiplexer to ``reply_data``. The
   image of the addressed lane setting is now registered on the way, since
   the request is steady well before ``request_valid``.
2. The second routed and closed at +17.8 ps (SS) and +11.2 ps hold (FF),
   but the floorplan had sized the die from the grown netlist at 54%:
   260.280 x 130.152 um, 33,876 um2, above the 33,600 um2 limit.
3. The floorplan now keeps the outline of the RTL freeze (core 257.04 x
   128.52 um, die 259.200 x 129.624 um) and the netlist fills it to 54.4%.
   The finish stage closed at +23.3 ps setup (SS) and +10.5 ps hold (FF),
   with no router violation, and the ECO stage found nothing to repair.
4. Comments in the RTL changed the inputs and the stages ran again with the
   same result.

Two sign-off attempts before the record run stopped early. The first
failed to build the bench on the netlists for power and IR, because the
late-flag cases reached inside the design; the second's ``design`` check
refused the bound probe in the bench itself. The probe now stands apart and
``make late-reset`` runs it.

4 Figures
=========

The record run so30, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit 97d0d8a, gave SIGNOFF PASS with every own check passing in
37 minutes, and CI passed its 13 steps at the same commit in 14.8 minutes.
The release run so31, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit 472377c, gave SIGNOFF PASS under the release bars with every
own check passing, its figures within the record's bounds (21 of 21), in 38
minutes.
Its mutation draw left four survivors, listed in the README: three change
the expressions of earlier survivors, and survivor 106 holds bit 8 of the
delay line's read-side receipt run at 1, which matters only with a lock
loss between a step back's target and the last block sent, a rule that the
reference model does not follow, so no test was added for it.

The figures of release 3.0 in the record run so30 are compared with those
of release 2.1 in its release run so21 in the following table.

==================================  ===================  ===================
Figure                              Release 2.1, so21    Release 3.0, so30
==================================  ===================  ===================
cells, sign-off size check          62,517               63,770
utilization at the floorplan        54.2%                54.7%
worst setup slack, SS               +30.9 ps             +28.4 ps
worst hold slack, FF                +7.7 ps              +10.4 ps
clk_core insertion, SS              322.9 ps             315.4 ps
skew over all sinks, SS             44.2 ps              39.3 ps
workload power, TT                  87.20 mW             86.38 mW
idle ratio                          3.70% (TT)           4.70% (SS), 3.73% (TT)
static IR drop, VDD and VSS         1.79%, 1.96%         1.77%, 1.95%
mutation draw                       28/30, 19/20         28/30, 18/20
==================================  ===================  ===================

The idle ratio at SS is higher than at TT because leakage grows about
elevenfold at 100 C while dynamic power falls with the supply; leakage is
0.347 mW of the 1.507 mW idle figure at SS.

5 Not checked
=============

* No bench case holds the reply data or the clk_ref load value out of a
  reset, or replays a counter clear or a write of old data.
* No case steps ahead across a lock loss, or back across one.
* The figures of the integration notes were not measured again on this
  layout, except where a section names release 3.0.
