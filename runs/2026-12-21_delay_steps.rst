.. ===========================================================================
.. 2026-12-21_delay_steps.rst: held delay steps and the two bench gaps
.. ===========================================================================

==============================================
Held delay steps and two bench gaps
==============================================

1 Landing after a held boundary
===============================

The interface specification did not say when a step lands if its setting
changes after a boundary block was sent and before the next block. The
delay line decides at the read of the block after the boundary
(``land = read_now && boundary_last && step_ready``), so such a step lands
before that next block. The model instead landed a step only if it was
pending when the boundary block itself was sent, which would have put it a
whole basic frame or codeword later. The rule of the RTL keeps every step
on a boundary of the old stream, so the specification, section 3.6, now
states it, with the start of the stream after a wake counted as a
boundary, and the model follows it. All twelve runs passed on the changed
model before any test was added.

The runs ``steps`` (CPRI), ``rsfec`` and ``fcs`` (eCPRI) now hold the
stream of every lane with ``rx_valid`` low just after a boundary block,
just before one, or inside a basic frame or codeword, and write the step
during the hold. Each lane steps from 255 blocks to 0 and back, takes a
bits-only and a phase-only step, and has a pending setting replaced. The
bench checks in the model which block starts each step. With the earlier
model the held steps of ``steps`` and ``rsfec`` failed at once:

.. code-block:: text

   BENCH FAIL: bench: lane 0 step held at place 0 did not land with block 507 in the model

2 The two listed gaps
=====================

The fill check of the block read at a landing uses the new read address.
The first step to 255 blocks in ``steps`` and ``fcs`` lands before 255
blocks were taken since a wake, so it reads an address that still holds a
locked block from before the wake, which must leave as ``FILL``.

Lanes 0, 2 and 5 of ``steps`` park with their lock window count at 63 and
wake on a new stream at offset 0. A lane that kept the count over the park
would lock on the first block after the wake, which the descrambler builds
on the history of the old stream, and that block would leave as data. Both
rows left tb/pending.

3 Fault patches
===============

Each patch in tests/faults was applied to a copy at commit ca21449 and run
in all twelve runs, and the design passed all twelve. The results are given
in the following table, with the runs that the bench at 57f6736 failed.

=====================  ==========================  ====================
Patch                  Runs that fail              Bench at 57f6736
=====================  ==========================  ====================
delay_landing_fill     steps, fcs                  none
stale_history          steps                       none
step_after_boundary    steps, fcs, rsfec           steps
step_at_wake           steps                       none
step_bits_only         steps, fcs, rsfec           none
step_phase_only        steps, fcs, rsfec, idle     idle
step_replaced          steps, fcs, rsfec           steps
step_ready_replaced    rsfec                       none
=====================  ==========================  ====================

The row step_ready_replaced was added with section 5. Its patch was run on
a copy of commit d868f9a, and its last column gives the bench at 7f56c29, which
holds every other test of this record.

The first failures of the two gap patches read:

.. code-block:: text

   delay_landing_fill, steps:
   BENCH FAIL: lane 0 word 12510 at cycle 113033: got 2000000000000003d phase 63,
               expected 0000000000000003d phase 63 (block 0, tag -1, position 000000, shift 65 fill step)
   stale_history, steps:
   BENCH FAIL: lane 0 word 12765 at cycle 113706: got 278baa3f074834a0f phase 63,
               expected 078baa3f074834a0f phase 63 (block 255, tag -1, position 000000, shift 65 fill)

4 Run times
===========

Simulated time is fixed by the bench. The sign-off bench group
(``--only design,bench``) at 57f6736 and at ca21449 gave the simulated
times below. The wall times are the mean of two serial runs of each run on
one shared machine, built with the sign-off's Verilator command, and vary
by about 10%.

=======  =================  =================  ============  ============
Run      Simulated before   Simulated after    Wall before   Wall after
=======  =================  =================  ============  ============
steps    106 us             115 us             9.7 s         10.7 s
fcs      26 us              33 us              1.4 s         2.2 s
rsfec    48 us              53 us              2.0 s         2.6 s
=======  =================  =================  ============  ============

The other nine runs are unchanged. All twelve took 28.9 s before and
30.9 s after in the serial runs.

5 Replacing writes
==================

The delay line clears ``step_ready`` when the setting changes and sets it
again once the divider has finished on the new distance, about ten
cycles later. A block after a boundary that is read in that time starts no step,
and the step lands at the next boundary. The held steps all landed long
after the divider had finished, so a delay line that kept ``step_ready``
over the change, and landed with the jump of the replaced setting, passed
all twelve runs.

The ``rsfec`` run now holds every lane after the block of index 79, writes
a first setting, and once its step is ready replaces it with a second.
Each lane resumes its stream at its own delay from the second acknowledge,
from 62 cycles before it to 43 after in steps of 3 cycles, over six
rounds. The specification, section 3.6, now states that the block after
the boundary may then start the pending step, the new one or none, and the
model follows all three. The 36 resumes on the design landed as given in
the following table.

=============================================  =======  =========================
Landing with the block after the boundary      Resumes  Cycles from acknowledge
=============================================  =======  =========================
first setting, the second a codeword later     2        -62, -59
second setting                                 31       -47 to +43
none, the second setting a codeword later      3        -56, -53, -50
=============================================  =======  =========================

With step_ready_replaced the three lanes resumed inside the divider's time
land at once with a partial jump, so their parity falls on the wrong
blocks, and ``rsfec`` fails in the first round:

.. code-block:: text

   BENCH FAIL: lane 2 word 2364 at cycle 51966: got 26ebf90a2d3f392c8 phase 46,
               expected 096bf90a2d3f392c8 phase 46 (block 2364, tag 2317, position 18004d, shift 0)
   BENCH FAIL: lane 4 word 2276 at cycle 52096: got 3612227c388533312 phase 32,
               expected 109c1341b88533312 phase 32 (block 2276, tag 2134, position 140036, shift 42)
   BENCH FAIL: lane 3 word 2381 at cycle 52107: got 35e153ad9e8d87e83 phase 47,
               expected 15762b0df09d87e83 phase 47 (block 2381, tag 2158, position 15004e, shift 32)

The other eleven runs pass on the patch, and the design passes all twelve.
The row left tb/pending.

The replacing writes lengthen ``rsfec`` from 53 us to 62 us simulated. On
the shared machine the wall time of ``rsfec`` went from 2.3 s to 3.0 s
(the fastest of three serial runs) or from 3.2 s to 4.1 s (their mean),
and the other eleven runs are unchanged in simulated time. The sign-off
bench group (``--only design,bench``) passed at d868f9a with ``rsfec`` at
3.3 s.

6 Open and unchecked
====================

* The replacing writes are run on RS-FEC lanes only, where the parity
  shows a wrong minor position at once. A wrong codeword count shows only
  through the rule keyed to it, and a CPRI lane would show a wrong
  position only through its rules.
* The resumes are spaced 3 cycles apart, so the divider's time of about
  ten cycles holds three of them. A divider that finished in fewer than
  three cycles could fall between two resumes. The run prints the three
  counts but does not require a resume without a landing, because the
  specification allows a lane that never skips one.
* The step at the wake is run on CPRI lanes only, and the landing fill
  check on CPRI and eCPRI lanes only.
* The far end drops the eCPRI frame whose block falls on a change of
  shift, because that block cannot be rebuilt. The words of that frame
  are still compared with the model.
