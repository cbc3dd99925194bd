.. ===========================================================================
.. 2026-12-21_mutant_survivors.rst: survivors of three mutant draws
.. ===========================================================================

==============================================
Survivors of three mutant draws
==============================================

1 Survivors
===========

The mutation check of release 1.1 (run so9, default draw) left four
survivors, and draws at seeds 2 and 3 left one and six. Each survivor was
reproduced as a small change of the RTL in a scratch copy, and all twelve
runs were repeated on it with a trace of every output in each cycle in
which one of them changed. The traces were compared with those of the
unchanged design. Survivor 15 of seed 3 (the load reply taken while a
clk_ref reset holds its receiver) is not answered in this change.

2 The wake of one lane
======================

Three survivors moved only the cycle in which one lane wakes: lane 1's
clock gate held open while parked (default draw, 19), the enable pin of
lane 2's gate tied high (seed 3, 16) and lane 1's wake count ending after
its first cycle (seed 3, 91). A lane whose gate stays open sees its run bit
one cycle before the gate would have opened, and the short count wakes the
lane seven cycles early. Every lane unit holds its reset state while
``active`` is low, and the registers that follow their inputs in every
cycle are loaded again in the wake cycles, so a lane whose clock ran on
while parked holds nothing that shows after the wake. The bench
starts each stream 70 cycles after the wake's acknowledge, and the
interface specification bounds the wake from above only, so the traces
differed only in ``tx_data`` while ``tx_valid`` was low after a later wake,
which is not defined:

.. code-block:: text

   < TRACE 23563 v=000000 p=000000000 a=0 r=00000000 d=0000...f0001e000000003d...
   > TRACE 23562 v=000000 p=000000000 a=0 r=00000000 d=0000...f0001e000000003d...

The lanes that the reload after a clk_core reset wakes are released by one
edge of the settings register, so they wake in the same cycle. The
interface specification (section 4) now states this, and the idle run ends
with all six lanes set alike, a clk_core reset and a word on every lane in
every cycle from the release on. The gearbox rule then picks each lane's
words from its first cycle awake, so a lane that wakes one cycle apart
sends at other cycles. Each lane is compared with lane 0 in every cycle,
and LANE_BLOCKS and LANE_GEARBOX must agree across the lanes. The run
passes on the RTL and on the synthesized and final netlists of release
1.1 from all four starts of the gate-level check. The three survivors are
reproduced by the fault patches in the following table, and each fails the
idle run.

======================  ========  =========================================================
Patch                   Survivor  First message of the idle run
======================  ========  =========================================================
``mut_lane1_gate``      19        lane 1 at cycle 33357: tx_valid 1 ..., lane 0 tx_valid 0
``mut_lane2_gate``      16        lane 2 at cycle 33357: tx_valid 1 ..., lane 0 tx_valid 0
``mut_wake_count``      91        lane 1 at cycle 33351: tx_valid 1 ..., lane 0 tx_valid 0
======================  ========  =========================================================

3 Survivors that no port shows
==============================

The other survivors and the reason why no port or register shows them are
given in the following table, where a number without a seed is of the
default draw. The traces of all twelve runs were equal to those of the
design for every one of them except survivor 13.

======  ==========================  ===============================================================
Number  Change                      Reason
======  ==========================  ===============================================================
11      reset value of lane 1's     The block register reaches only the unit's output word before
        re-encoder block register,  the first block after a reset. The FCS, parity and scrambler
        bit 9                       state advance on the stage valid flags alone, and the shifter
                                    holds ``tx_data`` at 0 until the cycle before the first word,
                                    whose block has replaced the reset value by then.
13      shared clock gate held      Every input that changes a shared-region register while the
        open                        gate is closed (request and strobe toggles) opens the gate
                                    first, so a held-open gate only takes a request one clk_core
                                    cycle earlier. ``STATUS.shared clock stopped`` reads the enable
                                    register, not the gate. The idle and collide traces moved
                                    acknowledges by one clk_cfg cycle, and the specification sets
                                    no access latency.
104     lane 3's ``waking`` high    ``waking`` and ``active`` are then high together for one cycle,
        one cycle longer            and ``count`` reads 1 instead of 0 for one cycle. No other
                                    register reads either there, and both agree again within two
                                    cycles whatever ``run`` does.
7       ``program_rdata`` bit 17    The value outside a read-back reaches the reply of command and
        set outside a read-back     staging writes only. The register port takes reply data into
        (seed 2)                    ``cfg_rdata`` and its lane copies for reads and read-backs,
                                    each of which brings its own reply.
10      bank A enabled in every     Extra reads of the inactive bank. Its read data is used in a
        cycle while B is active     read-back, where it holds the read of the same address, and
        (seed 3)                    after a swap only under a fetch, which reads it afresh.
96      lane 2's offset copy 1      The copy follows copy 0 (or copy 0 plus one while the last
        kept through a clear        slip is still valid), so it is 0 from the second cycle of a
        (seed 3)                    clear. Every clear lasts longer: reset, park and wake.
112     lane 0's scrambler          Its output is not selected in RS-FEC mode, and its state is
        advancing in RS-FEC mode    cleared whenever the lane is not active. Only a mode change
        (seed 3)                    while awake would show it, and the stream is then undefined.
======  ==========================  ===============================================================

Survivor 13 changes the power of the idle shared region and the
acknowledge time of the first access after its gate has closed. No rule of
the specification binds either, so it stays a survivor.

4 Results
=========

The three draws were run again with the bench of commit 0695816, each
as a sign-off run of the mutation check alone. The caught counts are given
in the following table, against the draws of the released bench at commit
57f6736 (run so9 for the default draw, and runs of the mutation check
alone at seeds 2 and 3). The counts of the whole release 1.2 bench are in
the run record "Release 1.2: bench gaps closed".

=========  ===========  ===========  ==============  ==============
Draw       Full before  Full after   Control before  Control after
=========  ===========  ===========  ==============  ==============
default    27 of 30     28 of 30     19 of 20        19 of 20
seed 2     29 of 30     29 of 30     20 of 20        20 of 20
seed 3     27 of 30     28 of 30     17 of 20        18 of 20
=========  ===========  ===========  ==============  ==============

The survivors left are 11, 13 and 104 of the default draw, 7 of seed 2,
and 10, 15, 96 and 112 of seed 3. The idle run took 0.52 s of processor
time before the change and 0.83 s after it (the lower of two runs of the
bench as the sign-off builds it), and the other runs are unchanged within
the spread of repeated runs.
