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
=====================  ==========================  ====================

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

5 Open and unchecked
====================

* A delay line whose ``step_ready`` is not cleared by a change of the
  setting passes all twelve runs. It would land a step with the jump of
  the replaced setting only if a landing read fell in the divider's time
  after the change, and no run places one there, since the held steps
  land long after the divider has finished. The row stands in
  tb/pending.
* The step at the wake is run on CPRI lanes only, and the landing fill
  check on CPRI and eCPRI lanes only.
* The far end drops the eCPRI frame whose block falls on a change of
  shift, because that block cannot be rebuilt. The words of that frame
  are still compared with the model.
