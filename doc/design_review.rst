.. ===========================================================================
.. design_review.rst: review findings of the plan and their cover
.. ===========================================================================

==============================
Inkster-FHI design review
==============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
ordinary traffic, limits, errors and mode changes, and the budgets. The
findings are listed in the following table, each with the failing case, its
severity, the fix now in the specification and the bench run or flow run that
covers it. Rows R1 to R14 come from the first review. Rows C1 to C6 come from a
second reading of the plan against the requirements. Rows D1 to D4 come from
reading the signed-off layout, its views and the mutation survivors against
the plan and the requirements. No requirement was eased. Every bench run
and check named in the last column ran and passed in the release run so5,
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the release
commit that the README names, except the early sign-off run of R14, which
the CI makes on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At lock offset 1 a block's last bit arrives 3 cycles after its sync
       header, and the first budget left it in cycle 17.
     - high
     - Frame-end look-ahead on the read side. Latency counted from the word
       holding the sync header, 12 cycles from the completing word, 15 worst.
     - bench ``latency`` (offsets 0, 1, 33, 65)
   * - R2
     - A step from (10, 0, 0) to (9, 65, 63) switched controls in the read
       cycle, 7 stages ahead of the block they belong to.
     - high
     - The first block after a step carries its shift, phase and position, and
       each stage switches when it arrives.
     - bench ``steps``
   * - R3
     - With the shifter ahead of impairment and FCS, a 3-bit shift split FCS
       bytes and a 65-bit shift split a sync header.
     - high
     - Shifter placed just before the transmit register.
     - bench ``fcs`` (shifts 0, 1, 33, 65) and ``workload``
   * - R4
     - Frames and FCS decoded on scrambled bytes, and a one-bit corruption
       reached the far end as three.
     - high
     - Descrambler after block lock and scrambler after the re-encoder on
       CPRI and eCPRI lanes.
     - bench ``impair`` (one-bit corruption seen as one bit)
   * - R5
     - RS parity one cycle late after a 2-cycle gap, and a 102-bit backlog
       under bursts that met the old spacing rule.
     - high
     - Receive side follows the 66:25 gearbox rule (asserted), and the
       re-encoder has one cycle for the backlog.
     - bench ``rsfec`` (six lanes at full rate, gearbox rule asserted)
   * - R6
     - A 64-cycle sweep of the program missed rules on blocks 10, 11 and 12 and
       kept old rules past a swap.
     - medium
     - Per-lane fetch with a round-robin arbiter, flush at a swap, stated rule
       spacing and swap distance.
     - bench ``impair``
   * - R7
     - After an odd number of writes a clk_cfg reset made the core take a
       transfer that was never sent, and a clk_ref reset made a false strobe.
     - high
     - No transfer is taken while either end is in reset, the last-seen toggle
       follows the synchronizer, and the reset side is reloaded first.
     - bench ``reset_core``, ``reset_cfg``, ``reset_ref``
   * - R8
     - A write to a parked lane was lost or hung the port, since the lane's copy
       had no clock.
     - high
     - Lane settings are levels in the shared column, and the write is
       acknowledged once that copy holds it.
     - bench ``collide``
   * - R9
     - A swap at the frame strobe could meet a staging write on one macro.
     - medium
     - Staging writes while a swap is armed are refused, and a swap waits for a
       cycle with no macro write.
     - bench ``collide`` and ``reset_ref``
   * - R10
     - A frame strobe was lost while the shared gate was closed.
     - medium
     - An armed swap keeps the shared gate open, and the strobe is held as a
       flag on the ungated branch.
     - bench ``idle``
   * - R11
     - The clock skew budget was spent twice, and port registers stood 56 ps
       from their mean.
     - high
     - Flops within 50 ps, macro clocks 25 ps early, all sinks within 80 ps,
       port registers within 40 ps of their mean.
     - clock measurement script and sign-off ``clocks`` (after the tree)
   * - R12
     - The re-encoder was budgeted about 60% low and overfilled the north band.
     - high
     - Re-encoder budgeted at 3,100 cells, engines at the north end, lane count
       set at the first synthesis.
     - first synthesis, counted by unit
   * - R13
     - West-edge pins lay over lane 0's macros.
     - medium
     - Lanes in pairs with macros back to back, so both die edges border logic.
     - floorplan check in CI (pin sides, keep-outs)
   * - R14
     - Lane strips of 24.5 um left 11.6 um rows beside the macro halos, with no
       taps.
     - medium
     - 15 um strips with 2 um halos.
     - sign-off early run (tap rule) and the floorplan check
   * - C1
     - A lane parked during a swap kept two rules of the old program and
       fetched an old index from the new bank.
     - high
     - Every wake clears both rule registers and restarts the chain at its
       head in the active bank. Rule fetches finish before the gate closes.
     - bench ``collide``
   * - C2
     - A staging write after arming a swap waited for a strobe that a clk_ref
       reset never sent, and the port hung.
     - high
     - Such a write is acknowledged at once, discarded and flagged in
       ``STATUS``, and ``COMMAND`` can disarm.
     - bench ``reset_ref`` (write while armed with clk_ref held in reset)
   * - C3
     - Two rule slots could not run three repeating rules of 100 counts each.
     - medium
     - The count became a count of passes over the lane's chain, and a rule
       is consumed by each hit, so the chain repeats.
     - bench ``impair`` (three repeating rules on one lane)
   * - C4
     - A step inside an eCPRI frame sent a shortened frame with a valid FCS.
     - high
     - A frame cut or joined by a step ends with a complemented FCS.
     - bench ``steps``
   * - C5
     - After a wake at a delay of 200 the delay line sent 200 stale blocks with
       their old tags.
     - high
     - Blocks written since the wake are counted, and reads beyond that count
       leave as ``FILL``.
     - bench ``collide`` (wake at a delay of 200)
   * - C6
     - A clk_core reset of 4 cycles was missed by clk_cfg, so settings were not
       reloaded and the handshake stuck.
     - high
     - Each domain's reset is held as a level until the others acknowledge
       it, and only then are settings reloaded and transfers restarted.
     - bench ``reset_core`` (a reset of 3 cycles)
   * - D1
     - The pin grid's track offset overrode the M5 strap offset, so each even
       lane's macros had one strap of each supply and lane 5's VSS rails
       one, with 110 vias missing. The worst drop sat there (VSS 2.69%).
     - medium
     - Strap offset of its own at 2.04 um, two straps of each supply across
       every lane macro, counted by the floorplan check.
     - floorplan check (strap count) and sign-off ``ir``
   * - D2
     - The timing models kept the 5% derate in input checks and left it out
       of clock to output, which read 29 ps short at SS.
     - medium
     - Models written at nominal delays, the chip derates them, and a view
       check holds every port arc to the timer within 5 ps.
     - view check in ``make signoff``
   * - D3
     - The specification left ``tx_data`` undefined while ``tx_valid`` was
       low, so a wrong reset value in the re-encoder reached the port and no
       test saw it.
     - low
     - The interface specification gives both transmit outputs in every
       cycle with ``tx_valid`` low, and the bench compares them.
     - bench, every run (transmit port check)
   * - D4
     - A park with words in flight was not stated word by word, so a delay
       line that kept its fill count over a park went unseen.
     - medium
     - The interface specification states that every word sent before the
       stop is the unparked stream's and that the rest are discarded.
     - bench ``idle`` (park in mid-traffic on lane 2)

2 Resets and parking at release 1.1
===================================

Release 1.1 takes the clear off every register whose content a valid bit
or a state qualifies, and the hold off those that no later cycle reads
(plan section 5.4). The reason for reopening the RTL was the cell census
of the release 1.0 netlist and the record "First synthesis and the lane
count", as the run record "Cell and power recovery for release 1.1" gives.
The final RTL also stores the registers whose value leaves a unit as
their complement where that saves the inverter at the unit's port, with
the complement of each reset value, so the values that the readers see
after a reset or a wake are those of the earlier RTL. The rows that rest
on resets and parking were judged again against the final release 1.1
RTL, as the following table gives. Each named bench run passed in run
so10, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
the release 1.1 commit.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Row
     - Release 1.1
     - Covered by
   * - R7
     - The crossing registers and their clears are unchanged; the transfer
       buses that lost their clears are read only after the toggle changes.
     - bench ``reset_core``, ``reset_cfg``, ``reset_ref``
   * - R8
     - Both copies of the lane settings keep their clears and holds, since
       the register map gives their reset values and a reload reads them.
     - bench ``collide``
   * - C1
     - The rule slots no longer clear their contents. A wake clears both
       slots' valid bits, and a slot is read only while valid, so no old
       rule is applied.
     - bench ``collide``
   * - C5
     - The count of blocks written since the wake keeps its clear. The read
       block, addresses and fill checks load every cycle and are masked by
       the lock and fill checks until the first block is read.
     - bench ``collide`` (wake at a delay of 200)
   * - C6
     - Unchanged: the reset levels and their acknowledges keep their clears.
     - bench ``reset_core`` (a reset of 3 cycles)
   * - D3
     - The re-encoder's output word lost its clear. The shifter holds
       ``tx_data`` at 0 from a reset until the cycle before the first word,
       by a flag of its own, so the table of transmit outputs holds.
     - bench, every run (transmit port check)
   * - D4
     - The words in flight are discarded by the valid bits, which keep their
       clears; the data registers that lost theirs are never sent alone.
     - bench ``idle`` (park in mid-traffic on lane 2)

3 Bench gaps closed at release 1.2
==================================

Release 1.2 keeps the RTL and layout of release 1.1.1 and strengthens the
bench. The gaps that it closes were listed in the bench's pending list,
found as survivors of the mutation draws at the default seed and at seeds
2 and 3, or found while the new tests were written. Each is given in the
following table with the run that now covers it. Every new check failed
on a copy of the RTL with a deliberate fault, which the sign-off runs as a
planted fault, and none failed on the frozen RTL, so the release needs no
functional change.

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - Row
     - Gap
     - Planted faults
     - Covered by
   * - G1
     - A ``TB_LOAD`` write presented in a clk_ref reset, or whose request
       was up when the reset came, was not checked for an early
       acknowledge, and a receiver that passed a reply in the cycle in
       which the port saw the reset survived the seed 3 draw.
     - ``load_local_in_ref_reset``, ``load_reply_hold``,
       ``ref_reload_skipped``
     - bench ``reset_ref`` (reset at clk_cfg edges 5 to 11 of the access)
   * - G2
     - Register accesses, commands and staging writes presented in a
       clk_core reset in mid-traffic were not checked for an early
       acknowledge or for landing once.
     - ``status_local_in_core_reset``, ``lane_read_in_reload``,
       ``command_local_in_core_reset``, ``staging_local_in_core_reset``,
       ``cut_access_acked``, ``reply_hold``
     - bench ``reset_core`` and ``idle``
   * - G3
     - Accesses presented while clk_cfg is held in reset, and the read-back
       of the clk_cfg copies after it, were not checked.
     - ``cfg_ack_in_reset``, ``cfg_readback_skipped``
     - bench ``reset_cfg``
   * - G4
     - A step whose setting changed after a boundary block was sent and
       before the next block was not specified, and steps were not run with
       the stream held at a boundary.
     - ``step_after_boundary``, ``step_at_wake``, ``step_bits_only``,
       ``step_phase_only``, ``step_replaced``
     - bench ``steps`` (CPRI), ``rsfec`` and ``fcs`` (eCPRI), every lane
   * - G5
     - A delay line whose fill check at a landing took only the old read
       address passed all runs.
     - ``delay_landing_fill``
     - bench ``steps`` and ``fcs`` (a step to 255 blocks soon after a wake)
   * - G6
     - No run targeted a descrambler history left from before a wake.
     - ``stale_history``
     - bench ``steps`` (lanes parked at a lock count of 63)
   * - G7
     - A delay line whose step ready flag survived a replacing write passed
       all runs.
     - ``step_ready_replaced``
     - bench ``rsfec`` (restarts across the replacing write's window)
   * - G8
     - Counters and ``LANE_STATUS`` were polled, not read at known cycles,
       and the wraps of Z, X and the eCPRI frame count were not run.
     - ``lockloss_at_relock``, ``status_locked_stuck``,
       ``codeword_count_bit5``, ``frame_count_saturates``,
       ``x_wrap_keeps_z``, ``z_start_saturates``
     - bench ``lock`` and ``rsfec``
   * - G9
     - A lane that woke one or seven cycles before the others after a
       reload (survivors of a lane's gate held open and a short wake count)
       was not seen, since the specification bounded the wake from above
       only.
     - ``mut_lane1_gate``, ``mut_lane2_gate``, ``mut_wake_count``
     - bench ``idle`` (six lanes woken by one reload)

4 Functional ECO at release 1.3
===============================

Release 1.3 keeps the frozen RTL and the final layout of release 1.2, and
adds a functional ECO for the finding of a probe that release 1.2 listed: a
``COMMAND`` swap whose request reached clk_core before a clk_cfg reset was
done again after the release, since the port repeated the access that the
master still presented, so the active bank ended unchanged. The interface
specification, sections 6.1 and 8.1, now settles what each reset does to an
access at each stage, and the ECO adds the access turn that lets clk_core
take such an access as a repeat. Each row of the following table gives a
finding or a gap, the planted faults that its checks catch, and the runs
that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - Row
     - Finding or gap
     - Planted faults
     - Covered by
   * - E1
     - A swap, an arm, a commit or a clear of ``STATUS.rejected`` cut by a
       clk_cfg reset after clk_core did it was done again (the probe's
       finding). The frozen RTL fails the run, which stays in the bench as
       the frozen design's listed miss; the ECO design passes it.
     - ``eco_turn_cleared_in_cfg_reset``, ``eco_repeat_done_again``,
       ``eco_turn_flips_on_local``, ``cut_access_before_readback``
     - bench ``reset_cfg`` (reset after each clk_cfg edge of the access,
       six lanes impairing from both banks)
   * - E2
     - Arms, commits and clears cut by a clk_core reset at each stage were
       not run, and the outcome of a commit done again after the reset was
       not specified.
     - ``armed_kept_in_core_reset``, ``staging_kept_in_core_reset``,
       ``clear_lost_in_core_reset``
     - bench ``reset_core``
   * - E3
     - Accesses presented in the first clk_cfg cycle after each release
       were not run.
     - ``cut_access_before_readback``, ``lane_read_at_core_release``,
       ``load_local_at_ref_release``
     - bench ``reset_cfg``, ``reset_core`` and ``reset_ref``
   * - E4
     - The clk_ref reset test of release 1.2 ran with the streams stopped,
       and the accesses that go on during a clk_ref reset were not checked.
     - ``command_held_in_ref_reset``, ``lane_write_held_in_ref_reset``
     - bench ``reset_ref``, all six streams running
   * - E5
     - No run reached the wrap of the RS-FEC codeword count, 54,067
       clk_core cycles after lock.
     - ``codeword_count_saturates``
     - long bench run ``codeword_wrap`` (``make bench-long``), outside the
       twelve runs that the sign-off command takes

The following points were found while the tests were written. They are
specified or listed, and none is changed by the ECO.

* A clk_cfg reset clears ``STAGE_INDEX``, so a commit held through the reset
  and done after it writes entry 0. Section 8.1 states it and what the
  master does about it.
* A write presented first after a clk_cfg reset, by a master that gave up
  the cut access, is taken for the cut access when clk_core did that one.
  Section 8.1 gives the master's rule (read ``STATUS`` first). No run
  presents such a write.
* clk_core keeps the record of the last port access at ``request_valid``,
  so that a transfer dropped in the receiver's hold window is not taken as
  done. No run asserts a clk_cfg reset inside that window of three
  clk_core cycles, so a record kept at the take would pass the bench.
* The fault for a clear of ``STATUS.rejected`` cut by a clk_core reset
  needs two edits, since the reset clears the flag whatever the port does.
* The swap presented with the clk_core release was never seen failing on a
  fault aimed at it alone. The check of its time shares its code with that
  of the lane read, which did fail.
* The model does not track the access turn. The bench checks the outcome
  of each access and the time of each acknowledge.
* A run stops at its first error, so the frozen RTL and the faults of the
  access turn show only the first failing case of the clk_cfg sweep, a
  swap. The checks of the arms, commits and clears in that sweep were not
  seen failing on their own.

5 Production respin at release 2.0
==================================

Release 2.0 merges the access-turn patch into the RTL, removes the two
hazards that release 1.3 left to the master, and rebuilds the block from
synthesis with balanced scan chains, spare cells and a timed capture mode
(implementation plan, section 11). The plan of the respin was reviewed by
working cases through it. The review found three serious faults and one
minor one, and the plan was fixed before the RTL was changed. One more
fault of the fixed plan was found while the RTL was written. Each row of
the following table gives a fault, its severity, the fix and the runs and
planted faults that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 24 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ``STAGE_INDEX`` write served while the port still saw a clk_core
       reset was acknowledged and then cleared, so the later commit wrote
       entry 0.
     - serious
     - The index is cleared while the port sees the reset, and a write to
       it is held like a staging write while clk_core is in reset or a
       reload is due.
     - bench ``reset_core`` (``STAGE_INDEX`` write inside the reset, then a
       commit, entries 37 and 0 and word 7 of every other entry read back);
       faults ``index_write_in_core_reset``, ``swap_ahead_of_reload``
   * - S2
     - A commit cut or held by a clk_core reset took the cleared index and
       wrote seven zero words into entry 0, which went live at the next
       swap.
     - serious
     - clk_core keeps a staged mark, set by a staging write that it takes
       and cleared by its reset. A commit without it writes nothing, sets
       ``STATUS.rejected`` and is acknowledged.
     - bench ``reset_core`` (commit cut after each clk_cfg edge, its entry
       and entry 0 read back); fault ``commit_without_staged_rule``
   * - S3
     - A repeat matched on kind, address and data alone lost new accesses:
       (a) a cut arm, a strobe that took the swap during the reset, then a
       new arm, which was taken as the repeat; (b) a cut commit to entry 3,
       then ``STAGE_INDEX`` = 9 and the same ``STAGE_DATA7`` word, which
       never wrote entry 9.
     - serious
     - clk_core keeps its own record of the last access with its index,
       drops it when a strobe takes a swap, and takes an access as a repeat
       only when it is the first after a cut access (S5).
     - bench ``reset_cfg`` (cases a and b, the arm and commit sweeps, a new
       write first after a cut access); faults ``record_kept_at_swap``,
       ``record_kept_at_swap_in_reset``, ``index_write_taken_as_repeat``,
       ``index_cleared_in_cfg_reset``, ``clear_taken_as_repeat``
   * - S4
     - Spare scan flops would fail the floorplan and scan check, which
       required every scan flop on a chain and ``scan_en`` at every ``SE``
       pin.
     - minor
     - The check exempts the ``spare_*`` flops by name, with the reason,
       and still fails any other scan flop outside a chain. Its rule that
       chain k holds lane k gave way to balance within 1%.
     - ``make check-floorplan`` and ``make check-floorplan-bad`` (a scan
       flop left out of a chain, an unbalanced chain, a chain across two
       clocks, an area out of a spare group's reach), ``make scan-sim``
   * - S5
     - With the fixed plan, the one-bit turn changed at every acknowledge,
       the port's own included, to mark the first access after a release.
       The bit wraps, so a swap, an ``ID`` read and the same swap took the
       second swap as a repeat without any reset.
     - serious
     - The turn keeps its rule of release 1.3, and a separate mark, set
       when an access is sent to clk_core and cleared by every
       acknowledge, tells the first access after a cut.
     - bench ``reset_cfg`` (a swap given up at a clk_cfg reset, an ``ID``
       read, then the same swap); faults ``open_kept_at_local_ack``,
       ``turn_left_out_of_repeat``, ``record_at_take``

The tests that release 1.3 listed as missing were added in the same runs.
A clk_cfg reset asserted inside the receiver's hold window of three
clk_core cycles after a take is run with clk_core slowed to 3.1 to 3.8 ns
for those cases, since at its own rate the reset's flag reaches clk_core
about ten cycles after the take; the faults ``record_at_take`` and
``turn_left_out_of_repeat`` fail it. The arm, commit and clear checks of
the clk_cfg sweep each fail first on a fault of their own
(``record_kept_at_swap``, ``index_cleared_in_cfg_reset`` and
``clear_taken_as_repeat``), and the swap presented with the clk_core
release fails on ``swap_ahead_of_reload``. The ``FRAME_COUNT`` wrap is
reached by the long bench run ``frame_count_wrap`` and fails on
``frame_strobe_count_saturates``.

The following points remain:

* The compare of kind and ``STAGE_INDEX`` cannot be reached from the ports
  with the cut mark in place. Only the port's own accesses change the index,
  and their acknowledge ends the window of a repeat, and every address that
  reaches clk_core does so for one kind only. A fault that leaves the index
  out of the compare passes the bench; S3 (b) fails only when the mark and
  the index compare are both broken.
* A staging write that a clk_core reset cut or held is done after the
  reload and marks the rule as staged, while the words staged before the
  reset are zero. The interface specification, section 8.1, tells the
  master to stage every word again after such a reset.
* After two clk_cfg resets, where the second cuts an access before clk_core
  takes it, an access equal to the earlier access that was never
  acknowledged is taken as its repeat (interface specification, section
  8.1).
* The fault ``clear_taken_as_repeat`` takes every clear as a repeat, so it
  also fails other runs than the one it aims at.
* The capture mode times the same paths as the shift mode, since the scan
  flop checks both of its data inputs whatever ``scan_en`` holds. It adds a
  check of the constraints, not of new paths.


6 Fix in metal at release 2.1
=============================

Release 2.1 adds the counter clear, ``COMMAND`` bit 4, and the metal
revision in ``ID`` [7:0] by a change in metal alone on the database of
release 2.0 (implementation plan, section 12). The plan of the fix was
reviewed by working cases through it with the interface specification, the
RTL and the spare-group list of release 2.0. The review found two serious
faults and four minor ones, and the plan was fixed before the patch was
written. Each row of the following table gives a fault, its severity, the
fix and the runs, checks and planted faults that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 24 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A clear done by clk_core and cut by a clk_cfg reset, then presented
       again after the read-back, matched the record and was turned into a
       read, so it was acknowledged without clearing.
     - serious
     - The clear is the one exception to the repeat rule. clk_core decodes
       it from the command address and data bit 4 without the write
       qualifier, since a ``COMMAND`` access that reaches clk_core is
       always a write.
     - bench ``reset_cfg`` (``COMMAND`` = 0x11 cut at clk_cfg edges 0 to 7,
       presented again, ``STATUS`` and every counter of the six lanes read
       back); fault ``clear_with_write_qualifier``
   * - T2
     - An OR on the read data register's input can only force a 0, since
       the register holds the complement, and an OR after it drives
       ``cfg_rdata[0]`` outside ``cfg_ack`` and adds a path from
       ``cfg_addr``.
     - serious
     - Bit 0's next state is ANDed with the qualified ID read term, so
       the register takes the 1 only with the acknowledged local read.
     - every bench run (``ID`` reads 0x494B_0601 at bring-up, and
       ``cfg_rdata`` must be 0 outside ``cfg_ack`` with ``cfg_addr`` held
       at 0 while idle), the sign-off gate simulation of the final
       netlist; fault ``revision_outside_ack``
   * - T3
     - A spare flop put on a chain would fail the scan check, and a chain
       that gains one flop changes its polarity.
     - minor
     - The scan check takes the list of used spares, holds a used spare
       flop to the rules of every other scan flop and fails a spare that
       drives logic without being listed. The fix met timing without a
       spare flop, so the chains are those of release 2.0.
     - ``make eco-check-floorplan``, ``make eco-scan-sim``; bad case of
       ``make check-floorplan-bad`` (a used spare flop outside the chains)
   * - T4
     - A clear registered in the shared column would leave 83 to 108 um of
       wire and the 96-pin tree after the register.
     - minor
     - A register, if needed, is one spare flop per lane on the lane's own
       leaf net. The direct path meets timing, with 97 ps of slack at SS
       on its worst lane (lane 4).
     - ``make eco-fix-paths`` (every path through a used spare, SS setup
       and FF hold); sign-off ``slack`` in the three modes
   * - T5
     - Swap now and clear in one write can count a hit of the old program
       after the clear, since the lanes flush their rules a cycle later.
     - minor
     - The outcome is stated in the interface specification's table of
       requests that meet (section 7).
     - bench ``collide`` (24 trials of 0x11 with a mask-0 head rule, with
       the streams paused before each write, ``LANE_HITS`` at most 1);
       fault ``event_counted_at_clear``
   * - T6
     - Synthesis of the patched RTL regroups logic far from the change, so
       its netlist cannot guide the edit.
     - minor
     - The rewiring that the change implies is planned on the release 2.0
       netlist, and equivalence with the synthesized patched RTL proves it.
     - sign-off ``equiv`` and ``frozen`` of the fix

The other cases of the fix are covered as follows. A clear in traffic with
every counter of every lane read back, and a parked lane that keeps its
counts and is cleared once woken, are in the ``reset_core`` run; the fault
``lockloss_kept_in_lane5`` and the release 2.0 RTL
(``counter_clear_left_out``) fail it. A clear in the first cycle after
a clk_cfg and after a clk_ref reset are in ``reset_cfg`` and
``reset_ref``, and the long runs ``gearbox_saturate`` and
``lockloss_saturate`` clear saturated counters (fault
``clear_skips_saturated``).

The following points remain:

* The plan bounds the hits counted after a swap and clear in one write at
  one or two. The interface specification states one a lane, since a lane
  takes blocks at least two cycles apart; the bench found at most one in
  144 lane trials.
* A clear held through a clk_core reset, and one presented with its
  release, are checked for the timing of their acknowledge only, since the
  reset has already cleared the counters. No fault was seen failing them.
* No planted fault makes a parked lane lose its counts, because the fault
  would have to clock the lane's counters from the ungated clock.
* On the release 2.0 RTL, the ``reset_cfg`` run stops at its ``ID`` read,
  before the clear cases, so those cases were seen failing on an RTL with
  the revision and without the clear.

7 Repairs at release 3.0
========================

Three faults of release 2.1 break rules of the interface specification.
Each row of the following table gives the failing case, its severity, the
repair in the RTL of release 3.0 (implementation plan, section 13) and the
bench cases and planted faults that cover it. Each bench case fails on the
RTL of release 2.1 with the message given in the run record "Release 3.0:
three repairs laid out".

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 24 28

   * - Row
     - Failing case
     - Severity
     - Repair
     - Covered by
   * - R1
     - A ``STAGE_INDEX`` write or lane setting read presented right after
       a clk_core reset that ended before the register port saw it was
       served in clk_cfg and acknowledged before the reload, and the write
       was then cleared.
     - serious
     - Both go to clk_core and are acknowledged with its reply, which a
       clk_core reset drops until the reload is done.
     - bench ``reset_core`` (resets of 0.4, 1 and 2 cycles, lanes in
       traffic and parked); faults ``index_write_local_at_release`` and
       ``lane_read_local_at_release``
   * - R2
     - A step back that landed while synced, after an earlier step had
       re-based the counts, dropped the positions of blocks synced on
       receipt, so a codeword kept its received parity and a later step
       landed off a basic-frame boundary.
     - serious
     - Receipt tags and counts of blocks synced on receipt decide whether
       a step keeps the positions.
     - bench ``rsfec`` and ``steps`` (the RS-FEC and CPRI cases); fault
       ``step_back_read_run``
   * - R3
     - A clk_cfg or clk_ref reset whose flag flop took it one edge after a
       toggle let the far side take the toggle's change as a transfer, so
       the last access was done again or a frame strobe was made.
     - serious
     - The toggles and held buses take a copy of the reset two edges late.
     - ``make late-reset``, the ``reset_cfg`` and ``reset_ref`` runs with a
       probe that holds the flags out of the reset for one edge; faults
       ``request_toggle_early_reset`` and ``strobe_toggle_early_reset``

The following points remain:

* The crossing cases replay a swap. A counter cleared twice and a write of
  old data are not tested, and no case holds the reply data or the clk_ref
  load value out of the reset. The sign-off bench may not reach inside the
  design, so it skips these cases, which ``make late-reset`` runs.
* No case steps ahead across a lock loss onto a block locked but unsynced
  on receipt, which release 3.0 now sends unsynced.
* A step back across a lock loss between the block before its target and
  the last block sent leaves positions unsynced, which the interface
  specification, section 3.6, states, and no case tests it.
* ``STAGE_INDEX`` reads and lane setting reads now take a clk_core round
  trip, and a ``STAGE_INDEX`` read presented in a clk_core reset waits for
  the reload.
