.. ===========================================================================
.. 2026-12-22_release_1_3_eco.rst: functional ECO of release 1.3
.. ===========================================================================

==============================================
Release 1.3: functional ECO of the access turn
==============================================

1 Cause
=======

Release 1.2 listed a probe's finding in the bench's pending list: a
``COMMAND`` swap whose request reached clk_core before a clk_cfg reset was
done again after the release. The clk_cfg reset clears every record of the
register port, and the master still presents the access that it saw no
acknowledge for, so the port sends it a second time and the active bank
ends where it started. The interface specification, section 8, asks for
each transfer to be taken once. The same holds for an arm, whose repeat
after its swap was taken arms a second swap.

The cause is that nothing which survives a clk_cfg reset tells clk_core
whether it has already done the access. The clk_cfg side alone knows
whether the master saw the acknowledge, and clk_core alone knows whether
it did the access, so the fix needs one bit on each side.

2 Rule and fix
==============

The interface specification, section 8.1, now gives the outcome of each
reset for an access at each stage (waiting, sent, acknowledged), the
accesses whose repeat would change state, and what the master sees and
must do. Section 6.1 refers to it. The rule of release 1.2 for an
acknowledge inside the synchronizer window stands.

The patch eco/access_turn.patch adds the access turn:

* ``port_turn`` (clk_cfg, no port reset) changes at each acknowledge of a
  port access to clk_core and is cleared by a clk_core reset;
* the request bus carries the turn and a port flag (``request_bus[56:55]``);
* clk_core keeps the turn of the last port access that it did
  (``done_valid``, ``done_turn``), taken at ``request_valid`` from the
  captured copies (``request_port``, ``request_turn``);
* a port write with the recorded turn is captured with
  ``request_write`` = 0, so it is done as a read of its address and
  acknowledged.

The patch is 3 files and 7 registers. It adds no crossing: the two new bus
bits go through the existing qualified request crossing, whose
``[[crossing]]`` entry in the ECO configuration names the two new
captures. A master that gives an access up at a clk_cfg reset must read
``STATUS`` first after the release (section 8.1).

3 Failing lines of the frozen design
====================================

The frozen design fails the new checks of the ``reset_cfg`` run, which
stays in the bench. The frozen configuration lists it in tb/pending with
the ECO as its fix, together with the same run in gate-level simulation,
the coverage and the mutation draws, which need every run to pass. Run
so15 (``make signoff SIGNOFF_FLAGS=--record``, frozen design):

.. code-block:: text

   OPEN  bench        16 of 17 items passed
           fail run/test=reset_cfg: BENCH FAIL: register 0001 (swap cut by the
           clk_cfg reset after its clk_cfg edge 1) reads 00000019, expected
           00000018

STATUS 0x19 has bank B still active after the swap, where 0x18 has the
swap done once. The lanes' output follows the wrong bank from then on.

4 ECO
=====

The patched RTL is synthesized with the same script and settings into a
netlist of its own (62,410 cells against 61,998). The layout ECO starts
from the final database of the frozen RTL, and brings in only what
changed (implementation plan, section 10). scripts/eco_cones.py compared
14,525 register, macro and port inputs of the two netlists and wrote the
edits:

.. code-block:: text

   eco_cones: 14525 points compared, 1 registers changed, 7 added, 96 cells added
     changed u_shared.u_cdc.request_write$_SDFFE_PP0P_
     added   u_shared.u_cdc.done_turn$_SDFFE_PP0P_
     added   u_shared.u_cdc.done_valid$_SDFFE_PP0P_
     added   u_shared.u_cdc.request_bus[55]$_SDFFE_PP0P_
     added   u_shared.u_cdc.request_bus[56]$_SDFFE_PP0P_
     added   u_shared.u_cdc.request_port$_SDFFE_PP0P_
     added   u_shared.u_cdc.request_turn$_SDFFE_PP0P_
     added   u_shared.u_regs.port_turn$_SDFFE_PP0P_

Thirty of the 96 gates decode the port's request and address again from
the input ports alone, since the cone is copied back to registers and
ports rather than shared with the layout's logic. The layout
stage removed the one old gate that had fed only ``request_write``, put
each new register in front of the nearest register of its clock in that
register's scan chain (three into chain 10, four into chain 7), and routed
the nets whose pins changed:

.. code-block:: text

   eco: removed u_shared.u_cdc._0895_ (AO32x1_ASAP7_75t_R)
   eco: 103 cells added, 1 removed, 0 tie cells
   eco: 170 nets routed again
   eco: 0 router violations

The sign-off ``[frozen]`` check against the final DEF of the frozen
design, which keeps ports, pins, pin order, outline, clock tree and
placement, with the seven added registers and the removed gate listed:

=================  =====  ===========================================
Figure             Value  Goal or note
=================  =====  ===========================================
cells added        103    at most 113 (the cone, 103, and a tenth)
cells removed      1      at most 10
cells moved        0      every start cell was locked
cells resized      0
nets rerouted      302    the router's count, against 170 unrouted
=================  =====  ===========================================

The router count of rerouted nets is larger than that of the nets whose
wires the stage took off, since the incremental route also moved
neighbours' wires. The sign-off equivalence check proves the final netlist
equal to the synthesized patched RTL.

5 Timing before and after
=========================

Sign-off slack in ns, from run so14 (release 1.2, frozen layout) and the
record run so15 (ECO design):

======  ======  =============  =============  =============  =============
Mode    Corner  Setup before   Setup after    Hold before    Hold after
======  ======  =============  =============  =============  =============
func    SS      0.0306         0.0306         0.0267         0.0267
func    TT      0.2741         0.2744         0.0178         0.0178
func    FF      0.3441         0.3441         0.0086         0.0086
shift   SS      4.6024         4.5788         0.0267         0.0267
shift   TT      4.9729         4.9567         0.0178         0.0178
shift   FF      5.1759         5.1647         0.0057         0.0057
======  ======  =============  =============  =============  =============

No repair was needed after the ECO: the finish stage's own timing met
every scene, and the timing ECO loop of make found nothing to do.

6 Verification
==============

The design review, section 4, gives each finding and gap with its runs and
planted faults. Each new check failed once on a broken copy: the frozen RTL
serves for the cut swaps of ``reset_cfg``, and 12 new fault patches serve
for the rest, three of them planted in the ECO itself as further patches
in eco/. The ECO configuration plants 40 faults and the frozen one 34.
A run stops at its first error, so the frozen RTL and the faults of the
access turn each show the first failing case of the ``reset_cfg`` sweep,
a swap. The checks of the arms, commits and clears cut by a clk_cfg reset
were not seen failing on their own.

Mutation draws on the patched RTL, at the default seed in the record run
so15 and at seeds 2 and 3 in runs eco_mut_s2 and eco_mut_s3, all three on
the tree of commit ad2b243:

=======  ============  ============  ====================================
Seed     All           Control       Survivors
=======  ============  ============  ====================================
default  27 of 30      19 of 20      11, 13, 28 (all), 104 (control)
2        29 of 30      20 of 20      7
3        29 of 30      18 of 20      10, 96, 112
=======  ============  ============  ====================================

Survivors 7, 10, 11, 13, 96, 104 and 112 are those of release 1.2, whose
run record "Survivors of three mutant draws" gives their argument. Mutant
28 is new to the default draw: it flips bit 0 of the constant copy index
of one of the aligner slip multiplexer's offset reads. The nine offset
copies hold equal values, so wherever the flipped index stays among the
nine the mutant is equivalent. The prover did not decide it in its time,
and it stays a survivor. Coverage of the patched RTL is 99.83% of lines
and 99.06% of branches.

The long run ``codeword_wrap`` passes on both designs: every lane's
codeword count wraps 20,480 blocks and 54,067 clk_core cycles after lock.

7 Runs
======

Run eco_so2, the ECO configuration in full on the tree of commit d0d6fc0,
passed every check but two. Gate-level simulation failed the
``reset_cfg`` run on the commit test, which read entry 40 of the inactive
bank before any rule was written there: the netlist's memories start with
random contents. The bench now writes a known rule there first, and that
run passed from all four starts on the synthesized netlist. The record
check needed the first ``--record`` run.

The bench's twelve runs took 30.3 s one after another on an idle machine
(ECO design), and 43 to 46 s inside runs that shared the machine.

Run so15, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ad2b243 in a build folder of its own, built both designs in 102
minutes and wrote the figures of both to runs/signoff.csv (commit
c3fe62d). The ECO layout that it built is the same as that of the working
build (equal checksums of the final DEF and database), and the frozen
design's final DEF and database keep the checksums of run so9:

.. code-block:: text

   SIGNOFF OPEN inkster_fhi (not signed off): 25 passed; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record
   build/flow/6_final.def: OK
   build/flow/6_final.odb: OK
   SIGNOFF PASS inkster_fhi_eco: 30 passed; not applicable: antenna, rebuilt,
     levels, record
   PASS  frozen       7 of 7 items passed
   PASS  faults       40 of 40 items passed
   SCAN SIM PASS  12 chains, 12973 scan registers, every one in exactly one chain
   IDLE POWER PASS  idle is 3.26% of the workload's standard-cell power, limit 15%
   XPROP PASS
   VIEWS PASS

Every own check passed on both layouts in that call: floorplan (frozen
design), clock report, gated share (99.8%), SLVT share (0.0%), scan shift,
idle power, four-state run, hand-off views and the long bench run.

CI (``.ci/run`` with an empty HOME) passed its 12 steps at commit c3fe62d
in 11.3 minutes, the bench of both designs among them.

Run so16, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of commit c3fe62d in a build folder of its own, gave the release verdict.
The frozen design is judged there without the release bars, since its
listed miss stays open:

.. code-block:: text

   SIGNOFF OPEN inkster_fhi (not signed off): 26 passed; open: bench, coverage,
     mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
   build/flow/6_final.def: OK
   build/flow/6_final.odb: OK
   PASS  frozen       7 of 7 items passed
   PASS  faults       40 of 40 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS inkster_fhi_eco: 31 passed; not applicable: antenna, rebuilt, levels

The ECO layout of so16 has the checksums of so15's, and the record check
found every figure within its bounds. The call took 96.5 minutes and ended
with exit status 0: every own check passed on both layouts (floorplan of
the frozen design, clock report, gated share, SLVT share, scan shift of
12,966 and 12,973 registers, idle power at 3.26% of the workload, the
four-state run, the hand-off views and the long bench run).

