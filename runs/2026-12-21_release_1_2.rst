.. ===========================================================================
.. 2026-12-21_release_1_2.rst: bench of release 1.2 and its release runs
.. ===========================================================================

==============================================
Release 1.2: bench gaps closed
==============================================

1 Change
========

Release 1.2 keeps the RTL freeze 8973ca5, the scripts and the final layout
of release 1.1.1, and releases a stronger bench. The new tests go into the
twelve existing runs, whose names are kept. Each new check was seen to fail
on a copy of the RTL with one deliberate fault, and the sign-off
configuration now plants the 28 faults of tests/faults and names the run
that must fail on each. No new test failed on the frozen RTL, so the
release has no functional ECO and its configuration has no [frozen]
table.

The interface specification gained five rules, each matching what the
frozen RTL does:

* a step that becomes pending after a boundary block was sent and before
  the next block lands before that block (section 3.6);
* a block sent in a write's window while an earlier step is pending may
  start that step, the new one or neither (section 3.6);
* the lanes that one reload wakes wake in the same cycle (section 4);
* a counter counts its event within 16 clk_core cycles of the word that
  caused it (section 6.2);
* the register port sees a clk_core or clk_ref reset at the second rising
  clk_cfg edge after the first edge of that domain's clock in the reset,
  and acknowledges nothing that needs the domain after it until the
  release and the reload (section 8).

The model follows the first two and needed no change for the others.

2 New tests
===========

The new tests are given in the following table, by the gap that each
closes. The rows refer to the review table of the design review, section
3, and the run records "Held delay steps and two bench gaps" and
"Survivors of three mutant draws" give the step and wake tests in detail.

====  ==============================================  ========================
Row   Test                                            Runs
====  ==============================================  ========================
G1    ``TB_LOAD`` written in a clk_ref reset, and     ``reset_ref``
      with its request up when the reset comes at
      clk_cfg edges 5 to 11 of the access; no
      acknowledge between the port seeing the reset
      and the release, the value read back and
      loaded once, ``FRAME_COUNT`` steady to the
      predicted strobe
G2    swaps cut by a clk_core reset at clk_cfg edges  ``reset_core``, ``idle``
      2 to 5 of the access; a ``STATUS`` read, a
      lane setting read, a swap and a staging write
      each presented inside a reset of its own, none
      acknowledged before the release, each landing
      once
G3    a lane read, a ``TB_LOAD`` read, a lane write   ``reset_cfg``
      and a swap presented while clk_cfg is held in
      reset; the reads return the read-back values
G4    steps held at, before and after a boundary on   ``steps``, ``rsfec``,
      every lane in CPRI, RS-FEC and eCPRI: 0 to 255  ``fcs``
      and back, bits only, phase only, a replaced
      setting, a step written before the first block
      after a wake
G5    a step to 255 blocks soon after a wake reads    ``steps``, ``fcs``
      an address left from before the wake
G6    lanes parked at a lock count of 63 wake on a    ``steps``
      new stream, and blocks built on the old
      history leave as ``FILL``
G7    replacing writes with the stream restarted      ``rsfec``
      from 62 cycles before to 43 after the
      acknowledge, 3 cycles apart
G8    ``LANE_STATUS`` and ``LANE_LOCKLOSS`` read as   ``lock``, ``rsfec``
      a lane loses lock, ``LANE_GEARBOX`` after
      dropped words, each once the model's value has
      held for 16 cycles; Z through its wrap at a
      start and X carrying into Z, the eCPRI frame
      count through its wrap, the codeword count
      through a carry of its low four bits
G9    six lanes set alike, a clk_core reset, and a    ``idle``
      word on every lane in every cycle; every lane
      compared with lane 0 in every cycle
====  ==============================================  ========================

Each planted fault and the run that caught it in run so12 is listed in
the sign-off configuration. All 28 were caught, and the design passed all
twelve runs.

3 Resets and counters
=====================

The frozen RTL can acknowledge an access a few nanoseconds after a far
reset was asserted. The register port learns of a clk_core or clk_ref
reset through a two-stage synchronizer, at the second clk_cfg edge after
the first edge of that domain's clock in the reset, about 20 to 28 ns
after the assertion. Up to that edge it can still pass the reply of an
access that the far side completed before the reset: a swap
acknowledged about 19 clk_core cycles into a clk_core reset is then
undone, because the reset returns the active bank to A, and a ``TB_LOAD``
write acknowledged about 25 ns into a clk_ref reset comes back with the
reload. A synchronous port cannot see the reset sooner, so section 8 now
names that edge, and the bench requires no acknowledge between it and
the release and reload. The draw at seed 3 left a survivor in that window
(the reply receiver's hold term stuck, so that a ``TB_LOAD`` reply passed
in the cycle in which the port saw the reset). The ``reset_ref`` run now
asserts the reset after each of clk_cfg edges 5 to 11 of the write, and
edge 8 meets that cycle:

.. code-block:: text

   BENCH FAIL: register port: TB_LOAD write with the clk_ref reset after its clk_cfg
   edge 8 acknowledged 29.9 ns after the reset was asserted, 10.0 ns after the port
   saw it, with the reset still held

The counter reads wait until the model's value has held for 16 clk_core
cycles and must then match it exactly. Z was taken through its wrap on a
CPRI lane with a hyperframe start every second block, and X through its
carry into Z with no start, since a regular stream needs 65,536 blocks.
The codeword count was taken only through the carry out of its low four
bits, since its wrap comes 20,480 blocks after lock.

The reset cases of ``reset_ref`` run with the streams stopped, since
clk_ref reaches the lanes only through the strobe, the ``reset_cfg`` swap
runs with the streams held, and three of the swaps of ``reset_core``
follow each other without restarting the streams.

4 Mutation draws
================

The draws at the default seed and at seeds 2 and 3 were run on the bench
of release 1.1.1 (commit 57f6736) and on that of release 1.2 (commit
e1a04ca, whose bench the release commit keeps). The default draws are
those of runs so11 (release 1.1.1) and so12, and the others are runs of the
mutation check alone. The caught counts are given in the following table.

=========  ===========  ===========  ==============  ==============
Draw       All, 1.1.1   All, 1.2     Control, 1.1.1  Control, 1.2
=========  ===========  ===========  ==============  ==============
default    27 of 30     28 of 30     19 of 20        19 of 20
seed 2     29 of 30     29 of 30     20 of 20        20 of 20
seed 3     27 of 30     29 of 30     17 of 20        18 of 20
=========  ===========  ===========  ==============  ==============

The survivors left are 11, 13 and 104 of the default draw, 7 of seed 2,
and 10, 96 and 112 of seed 3. The run record "Survivors of three mutant
draws" gives for each why no port or register shows it.

5 Coverage and run time
=======================

Coverage of the RTL by all runs rose from 99.66% to 99.83% of lines and
from 98.85% to 99.05% of branches (runs so11 and so12). The two lines and
five branches left are in the impairment unit, the aligner and the delay
line, as coverage/uncovered.txt of run so12 lists them. The simulated
time of the runs and their time in run so12 are given in the following
table, against run so11.

============  ==============  ==============  ===========  ===========
Run           Simulated, 1.1  Simulated, 1.2  so11, s      so12, s
============  ==============  ==============  ===========  ===========
workload      31 us           31 us           1.9          1.9
latency       14 us           14 us           0.8          0.8
idle          29 us           34 us           0.6          0.6
lock          22 us           22 us           1.9          2.1
steps         106 us          115 us          11.8         10.1
impair        42 us           42 us           2.8          2.4
fcs           26 us           33 us           1.4          1.8
rsfec         48 us           73 us           2.7          4.6
collide       42 us           42 us           0.9          0.8
reset_core    32 us           48 us           1.9          2.1
reset_cfg     29 us           36 us           1.7          2.4
reset_ref     10 ms           10 ms           6.8          5.7
============  ==============  ==============  ===========  ===========

The sign-off's total for the twelve runs went from 29.6 s (so11) to 32.2 s
(so12). The wall times of single runs moved by up to a second between
runs of the same bench on the shared machine.

6 Runs
======

The runs of the release are given in the following table. Setup is the
worst at SS and hold the worst at FF, in ps, and power is the workload's
total at TT, in mW.

=====  =======  =========  ==================================  ======  ======  =======  ===========
Run    Commit   Flags      Verdict                             Setup   Hold    Power    Own checks
=====  =======  =========  ==================================  ======  ======  =======  ===========
so12   e1a04ca  --record   PASS: 29 passed, faults 28 of 28    +30.6   +5.7    86.77    all passed
so13   e292e7f  --release  FAIL: faults 9 of 28, the disk      +30.6   +5.7    86.77    stopped
                           full
so14   e292e7f  --release  PASS: 30 passed, faults 28 of 28    +30.6   +5.7    86.77    all passed
=====  =======  =========  ==================================  ======  ======  =======  ===========

Run so12 wrote the same figures to runs/signoff.csv as run so9, so the
release commit e292e7f adds only documents and a pending row to e1a04ca.
In run so13 the faults check copies the project and its build for each
planted fault, and with the continuous integration run beside it the disk
filled: 19 of the 28 copies failed to compile ("No space left on device"),
so no item of their runs could fail. Every other check passed. The run was
stopped, the build folders of earlier runs were deleted, and run so14
repeated the release run alone from a clean checkout of the same commit.
Its verdict and the checks that judge the release read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  slack        42 of 42 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 1097 s
   PASS  faults       28 of 28 items passed, 451 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inkster_fhi: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks of so14 (floorplan, clock report at SS and FF, gated and
SLVT shares, scan shift, idle power, four-state run and hand-off views)
all passed, and the run exited 0. The final layouts of so12 and so14 are
identical to that of so9 (equal MD5 checksums of 6_final.def and
6_final.odb). The continuous integration command, ``.ci/run`` with an
empty HOME, passed all nine steps at commit e292e7f in 908 s.

7 Open
======

* tb/pending lists the counter limits that no run reaches (the wrap of
  the codeword count, of ``FRAME_COUNT`` and of the 32-bit lane counters,
  and the 16-bit saturations).
* tb/pending lists a probe's finding: a swap whose request reached
  clk_core before a clk_cfg reset is done again after the release, so the
  active bank ends unchanged. Section 8 asks for each transfer to be taken
  once. A test of the case would fail on the frozen RTL and needs a
  functional ECO, which this release does not carry, so no run presents
  it yet.
* The aligner's position logic drives delay line inputs that are not
  read. Synthesis removes it, and faults in it cannot be seen at the
  ports; three first wrap patches placed there were not caught, and the
  wrap patches were placed in the delay line instead.
* Survivors 11, 13 and 104 of the default draw, 7 of seed 2, and 10, 96
  and 112 of seed 3 stay, for the reasons in the run record "Survivors of
  three mutant draws".
* The known-cycle reads of ``LANE_GEARBOX`` and ``LANE_HITS`` have no
  planted fault of their own; they use the read that the two ``lock``
  faults show failing.
