.. ===========================================================================
.. 2026-12-22_release_2_1_metal_fix.rst: runs of the release 2.1 fix in metal
.. ===========================================================================

==============================================
Release 2.1: counter clear in metal
==============================================

1 Scope
=======

Release 2.1 adds the counter clear (``COMMAND`` bit 4) and the metal
revision (``ID`` [7:0] = 1) by a change in metal alone on the final
database of release 2.0 (implementation plan, section 12). This record
gives the rewired pins, the spares used, the nets routed again, the masks
changed, the timing before and after, the runs of the release and what
failed on the way.

2 Rewiring
==========

scripts/metal_fix_plan.py planned the fix on the final netlist and DEF of
release 2.0, and flow/metal_fix.tcl made it on the final database. Its
report, build/eco/flow/metal_fix_plan.txt, gives the counts per lane in
the following table: the gates that read each lane's reset on the way to a
counter flop, the pins moved to the new reset, and the branches split,
with the other pins that their copies carry.

=====  ==============  ===========  ==========  =============
Lane   Counter reset   Moved to     Branches    Other pins
       pins            new reset    split       on copies
=====  ==============  ===========  ==========  =============
0      104             1            2           4
1      103             2            3           2
2      104             3            2           7
3      103             8            3           3
4      103             6            2           2
5      102             3            2           2
=====  ==============  ===========  ==========  =============

A moved pin is either a counter gate or the input of a reset buffer whose
whole branch feeds counter gates, so 23 moved pins carry the clear to all
619 counter reset pins. With the decode (NOR2, NAND2 and two BUFx4), the
per-lane NAND2, NOR2 and clear inverters, the copies and the ``ID`` bit
(NAND2 and INVx2), the fix uses 36 spare cells from 14 groups and
connects 129 pins. The stage's lines::

  metal_fix_plan: 36 spares, 129 connections, written to build/eco/flow/metal_fix_edits.tcl
  metal_fix: 129 pins connected, 89 nets routed again
  metal_fix: 0 router violations

The sign-off ``frozen`` check found no cell added, removed, moved or
resized, the clock tree, ports, pins and outline unchanged, and 284 nets
with other wires: the 89 of the stage and 195 neighbours that the detailed
router moved to clear its own violations. The changed shapes lie on M2 to
M7 and V1 to V6, and the vias onto the moved pins add M1 landings, so the
masks of M1 to M7 and V1 to V6 change. A run with the fix's nets kept off
M7 was stopped: the router routes every net with wire above the top layer
again (``7603 nets have wire above the top routing layer and are routed
anew``), so no mask is held.

3 Timing before and after
=========================

The figures of release 2.0 and of the fix are given in the following
table, from the sign-off runs of the record run so20c, with the project's
own checks in the same call.

================================  ===============  ===============
Figure                            Release 2.0      Release 2.1
================================  ===============  ===============
worst setup slack (SS, func)      +30.941 ps       +30.945 ps
worst hold slack (FF, test)       +7.579 ps        +7.705 ps
clk_core insertion, SS            322.9 ps         322.9 ps
skew over all sinks, SS           44.3 ps          44.2 ps
idle power ratio                  3.70%            3.70%
workload power, TT                87.197 mW        87.198 mW
wire length                       1,021,500 um     1,022,840 um
================================  ===============  ===============

No figure moves beyond its noise (5 ps of slack, 10 ps of insertion, half a
point of idle ratio); the wire grows by 0.13%. The paths that the fix
lengthens are not the worst paths. scripts/fix_paths.tcl (``make
eco-fix-paths``, written after run so20c and run on its build) reports the
worst path through each input pin of each used spare on the extracted
wires of the fix, setup at SS and hold at FF; the release run so21 ran it
and gave the same figures. The worst clear path,
from the decode to lane 4's ``hits_n[29]``, has 96.9 ps of setup slack, and
the worst lane reset path 32.5 ps, through lane 2's reset net ``net14835``
and its branch copy to ``hits_n[21]``. A timing query through
``net14835`` on release 2.0's final database of that run, by hand and not
a make target, gives 134.3 ps to the same flop: that lane's
moved branch now takes the reset from a net near the shared column's reset
flops, about 113 um away. The worst hold slack through a used spare is
72.9 ps at FF, on the ``ID`` bit's next state.

4 Bench of the fix
==================

The patched bench (``METAL_REVISION`` = 1) runs the release 2.0 tests and
the new cases of the clear and the revision inside its twelve runs; the
design review, section 6, maps each fault T1 to T6 to its case. In run
so20c, every run passed on the patched RTL and the ECO netlist, and the six
planted faults of the fix were each caught by the run named in the
configuration: the clear left out (``reset_core``, ``ID`` reads
0x494B_0600), one counter of lane 5 not cleared (``reset_core``), the
event of the clear's cycle counted (``collide``, 2 hits after a swap and
clear), the clear decoded with the write qualifier (``reset_cfg``), the
revision bit outside the acknowledge (``collide``) and a clear that skips
saturated counters (``make bench-long-eco``, ``LANE_LOCKLOSS`` reads
0xFFFF after the clear).

The mutation draws on the patched RTL are given in the following table.
The default draw is that of run so20c; the draws at seeds 2 and 3 are
sign-off runs of the mutation check alone on commit 494881e, whose
excerpts are in runs/release_2_1_mutant_seeds.txt.

=========  ===========  ===========  ======================================
Draw       All          Control      Survivors
=========  ===========  ===========  ======================================
default    28 of 30     19 of 20     11, 13 and 104; 29 set aside by rule
seed 2     29 of 30     20 of 20     8
seed 3     29 of 30     19 of 20     10 and 97
=========  ===========  ===========  ======================================

Every survivor changes the same expression as a survivor of release 1.2,
whose run record "Survivors of three mutant draws" argues each one
equivalent at the ports, without a proof: 11, 13 and 104 are the same
numbers there, seed 2's survivor 8 is survivor 7 (``program_rdata`` bit 17
outside a read-back), and seed 3's 10 and 97 are 10 and 96 (bank A enabled
while B is active, lane 2's offset copy kept through a clear). They were
not traced again on the patched RTL, and none lies in the clear or the
revision logic. Coverage of the patched RTL in run so20c is 99.8% of lines
(1,207 of 1,209) and 99.1% of branches (537 of 542), with the gaps of
release 2.0.

5 Runs
======

The runs are given in the following table. Each is ``make signoff`` from a
clean clone, at eight threads a layout stage, and builds and judges both
designs.

=====  =======  =============  =======================================  =======
Run    Commit   Flags          Verdict and own checks                   Time
=====  =======  =============  =======================================  =======
so20   36bf850  ``--record``   stopped, see below                       60 min
so20b  494881e  ``--record``   stopped, see below                       51 min
so20c  494881e  ``--record``   SIGNOFF PASS for both, all checks pass   73 min
so21   45c9eae  ``--release``  SIGNOFF PASS for both, all checks pass   72 min
=====  =======  =============  =======================================  =======

Run so21 gave the figures of run so20c in both designs, and its ``record``
check found them equal to runs/signoff.csv. Short excerpts of both
sign-off reports of each run, written by ``make signoff-excerpts``, are
runs/so20c_release_2_0_signoff.txt, runs/so20c_release_2_1_signoff.txt and
the same names for so21; runs/so21_fix_paths.txt holds the output of
``make eco-fix-paths`` in run so21. CI (``.ci/run`` with an empty HOME
from a clean clone) passed its 13 steps at commit 36bf850 in 15.1
minutes, beside run so20, and at the release commit 45c9eae in 13.4
minutes.

6 What failed on the way
========================

* The first plan moved the other pins of a mixed reset net to a net of the
  old reset higher in the tree. One such net drove lane 5's other pins
  from an INVx1 with a slew of 423 ps, and the lane reset path missed by
  31.6 ps. Another plan put the new reset behind a NAND2 and an inverter,
  one stage more on the reset path. The final plan takes each new reset
  one gate from the old reset of the other polarity.
* A plan that hung other pins on a higher net of the old reset failed the
  equivalence check on 25 registers: some of those nets were moved to the
  new reset later in the same plan. Copies of the branch drivers replaced
  that step.
* One BUFx4 for the whole die gave the clear a slew of 349 ps at lane 5's
  gate, against a limit of 320 ps, and two side buffers behind the decode
  NAND2 missed lane 2's clear by 6.7 ps. The buffer next to the decode now
  drives the left lanes and the right side's buffer.
* Run so20 lost its frozen ``faults`` check to a full disk
  (``No space left on device`` in the copy of one fault), while CI ran
  beside it, and the make target did not synthesize the patched RTL before
  the fix's sign-off run, which a clean clone lacks. Old build folders were
  removed, the target was fixed in 494881e, and run so20b started again.
* Run so20b gave SIGNOFF PASS for release 2.0, with its faults and every
  own check passing and its final DEF and GDS equal to those of the
  release 2.0 build, and was then stopped by a shutdown of the machine
  while the fix's part ran; its build folder did not survive. Run so20c
  repeated it from a clean clone of the same commit.
