.. ===========================================================================
.. plan.rst: specification and implementation plan
.. ===========================================================================

=====================================
Inkster-FHI implementation plan
=====================================

1 Design
========

Inkster-FHI is the fronthaul delay and impairment unit of a radio access
tester ASIC. ``NUM_LANES`` identical lane pipes carry 66-bit words from the
receive lane PHYs to the transmit lane PHYs at up to 25.78125 Gb/s each, one
block per 2.64 cycles of the 1.03125 GHz ``clk_core``. Every lane locks to its
stream, holds it in a delay line of up to 256 blocks plus 0 to 65 bits and a
1/64 UI phase code, corrupts chosen blocks under a shared impairment program,
and recomputes the Ethernet FCS or the RS(528,514) parity before it sends the
stream on. A register port on ``clk_cfg`` and a radio timebase on ``clk_ref``
complete the block.

The lane count is set by the parameter ``NUM_LANES``. The specification
accepts 6 to 8 lanes and asks for the count nearest 50,000 cells at the first
synthesis. Six lanes gave 72,728 cells and eight gave 95,216, so the block
has six lanes, 14 macros and seven regional gates. Release 1.1 applies the
register rule of section 5.4 and has 62,012 cells with six lanes, 71,765
with seven and 81,320 with eight, so six lanes stay nearest 50,000. Every
script takes the lane count from the netlist.

The specification estimates the block at 45,000 to 55,000 cells, about
50,000, with the lane count set by trial synthesis; the estimate is not
one of its targets. The planned size is corrected to the measured count:
61,998 cells at six lanes, as the sign-off size check counts them (62,012
in the synthesis report). The difference to the estimate lies in the
registers. DFFHQNx1, the only ASAP7 flop with a scan twin, has an
inverted output alone, and about 6,400 register bits hold their value for
a later cycle (rule slots, block and history words, settings, staging),
each with a hold multiplexer and an inverter beside its flop. In the
final netlist 7,413 of the 12,966 flops drive an inverter, most of them
for that feedback. The register census and the four attempts at a lower
count are given in the run record "Cell and power recovery for release
1.1". Nothing is cut or added to move the count.

The behaviour at the ports and registers is specified in the interface
specification (doc/interface.rst). This plan gives the structure that carries
it: units, pipeline, memories, clocks, floorplan and budgets. The block is
built flat in ASAP7 as one level, ``inkster_fhi``.

2 Lane pipe
===========

2.1 Units
---------

A lane is a generate block ``u_lane[k]`` of six units, listed in the following
table. All of them run on the lane's regional clock and share its synchronous
reset ``rst`` and the ``active`` level of the lane control.

================  ===================  ===========================================================
Instance          Module               Function
================  ===================  ===========================================================
``u_aligner``     ``lane_aligner``     receive register, gearbox check, 66-position bit slip,
                                       block and codeword lock, descrambler, positions
``u_delay``       ``lane_delay``       two 256x34 macros, write and read scheduling, step landing,
                                       output positions, fill of unlocked blocks
``u_impair``      ``lane_impair``      current and next rule, position match, XOR, rule fetch
``u_reencode``    ``lane_reencode``    FCS-32 of eCPRI frames, RS(528,514) parity, scrambler
``u_shift``       ``lane_shift``       0 to 65-bit shifter and transmit register
``u_control``     ``lane_control``     park and wake sequence, counters, status select
================  ===================  ===========================================================

While ``active`` is 0 every lane unit holds its control state at the value
that reset gives it and drives its valid output low. Data registers take no
reset (section 5.4), and every reader qualifies them by a valid bit. The
lane control leaves ``active`` low during reset, while parked, and for a
few cycles after each wake, so that a wake behaves as a reset of the lane's
pipe.

The cells of each unit in the release 1.1 netlist are given in the
following table, against the budget of the first plan.

================  ==============  ======  ================
Unit              Cells per lane  Budget  Registers a lane
================  ==============  ======  ================
``u_aligner``     1,670           1,250   408
``u_delay``       1,033           1,250   221
``u_impair``      1,268           1,000   371
``u_reencode``    3,933           3,100   588
``u_shift``       915             -       212
``u_control``     441             150     104
================  ==============  ======  ================

The shifter's budget was part of the delay line's. The shared units and the
top level add 6,453 cells, so the block has 62,012 cells and 12,972
registers at synthesis (61,998 cells as the sign-off size check counts
them).

2.2 Pipeline
------------

Each unit passes blocks on with a one-cycle valid pulse and the block's
attributes beside it. A block keeps its applied shift and phase with it, so
every stage switches to a new setting exactly when the block of the step
reaches it, with no separate tag logic.

The stages and their cycles are given in the following table. Cycle 0 is the
cycle in which ``rx_valid`` samples the word that completes a block.

=====  ================================================  ============
Cycle  Stage                                             Unit
=====  ================================================  ============
1      receive register and gearbox check                aligner
2      bit slip to the locked offset                     aligner
3      descrambler, lock, framing and position decode    aligner
4      macro write (address = write pointer)             delay
5      macro read (address = write pointer − delay)      delay
6      read register, fill of unlocked blocks            delay
7      position match and XOR                            impair
8-10   FCS and RS parity, scrambler                      reencode
11     shifter                                           shift
12     transmit register                                 shift
=====  ================================================  ============

The word that holds a block's sync header comes at most 3 cycles before the
word that completes it, so the pass-through latency is at most 15 cycles
against the specification's 16.

2.3 Aligner
-----------

The aligner registers ``rx_data`` and ``rx_valid`` at the pins and applies the
gearbox rule to the registered valid. Its slip register holds the previous
accepted word and selects a block from the 132-bit window at the current
offset, with the offset registered and duplicated per byte to limit the
select fanout. The third stage descrambles the payload, runs the lock state
machine of the mode, and decodes the position. Its outputs ``blk_*`` are
registered. ``blk_start`` marks a CPRI hyperframe start, an eCPRI start block
or RS-FEC index 0, on locked blocks only.

2.4 Delay line
--------------

Each address of the two macros holds one block and two tag bits: the low
macro takes block bits [32:0] and one tag bit, the high macro bits [65:33]
and the other. Both macros are always accessed together, write in the cycle
after a block arrives and read in the next cycle. The tags tell four kinds of
block apart, as the following table gives. A block is synced on receipt once
a start block has been taken since lock was last gained.

=========  =========  ==============================================
Low tag    High tag   Block
=========  =========  ==============================================
0          0          unlocked
0          1          locked, unsynced on receipt
1          0          synced on receipt
1          1          start block
=========  =========  ==============================================

The unit counts blocks written since the last clear, saturating at 256. A read
at a delay not below that count is sent as unlocked, which turns it into
``FILL`` and hides old contents after a wake or at power-up.

The applied delay, shift and phase are loaded from the settings at every clear.
When the settings differ a step is pending (``step_pending``). The unit keeps
its own position counters for the blocks that it reads, following the same
rules as the aligner on the stored start and lock tags, and knows from them
whether the block just read ends a basic frame or codeword. The read after
that boundary uses the new delay, and the block read carries ``out_step``.
The position of that block is the position of the next block under the old
setting moved by the difference of the delays, which a shift-and-subtract
divider by ``bf_blocks`` (CPRI) or by 80 (RS-FEC) works out while the step is
pending. A step is taken only once that result is ready.

The write side counts blocks synced on receipt in a row up to the last one
written, and the read side the same for the blocks that it reads, also while
the stream sent is unsynced after a step, both saturating. A step back keeps
the positions only if the block before its target was synced on receipt with
no lock loss up to the last block sent, which holds when either count, taken
back to that block, exceeds the step. The write side's count covers blocks
that an earlier step skipped. A block that was locked but unsynced on receipt
is read as unsynced after any step. Positions re-based by a step that landed
while the stream sent was unsynced stay re-based through later steps.

2.5 Impairment
--------------

The unit holds two rule registers, the current rule and the next one. Only the
current rule is compared. A hit XORs the rule's masks into the block, counts,
and moves the next rule up, and the unit then fetches the rule after it. The
fetch index is the entry ``next`` of the rule last fetched, or the lane's head
entry after a rule with ``last`` set. A rule with ``last`` set completes a pass
when it hits.

Rules come from the program store's broadcast. A lane holds ``fetch_req`` high
with a stable ``fetch_index`` until a broadcast with ``bc_lane`` equal to its
number arrives, and changes them only in the cycle after that broadcast, a
swap or a clear. ``swap`` flushes both registers and restarts the chain at the
head, and a broadcast in the cycle of ``swap`` is ignored.

2.6 Re-encoder
--------------

The re-encoder has a fixed latency of three cycles. Its FCS engine follows the
frame from the start block, keeps the CRC over the bytes before the current
block, and computes the CRC of the current block for the four byte counts that
a following T0 to T3 block can leave before the FCS. It chooses among them
with the look-ahead inputs ``la_*``, which carry the next block as it leaves
the delay line. Its RS engine takes the message bits into a symbol buffer and
updates the 14 parity symbols three message symbols a cycle, which is one
cycle of backlog after the two-cycle gap that the gearbox allows, and restarts
at index 0 and at a step. The scrambler runs last on CPRI and eCPRI lanes.

2.7 Shifter and lane control
----------------------------

The shifter keeps the last block sent (``FILL`` after a clear) and forms each
word from it and the new block at the block's shift. The result is registered
in the transmit register beside the tx pins.

The lane control drops ``active`` as soon as ``run`` is 0 and raises
``parked`` after ``run`` has stayed 0 for 32 cycles, by which time every
macro access and rule fetch of the lane has finished. When the clock returns
with ``run`` at 1 it clears ``parked`` and raises ``active`` 8 cycles later.
The status word is a multiplexer of the counters by ``status_sel``
(0 ``LANE_STATUS``, 1 ``LANE_BLOCKS``, 2 ``LANE_GEARBOX``, 3 ``LANE_LOCKLOSS``,
4 ``LANE_HITS``), without a register, so that it is right while the lane is
parked.

3 Shared logic
==============

3.1 Units
---------

The shared column ``u_shared`` (``fhi_shared``) holds the units in the
following table.

=================  =====================  ==========  ======================================================
Instance           Module                 Clock       Function
=================  =====================  ==========  ======================================================
``u_regs``         ``shared_regs``        clk_cfg     register port, clk_cfg copies of settings and
                                                      ``TB_LOAD``, reload sequencing after resets
``u_cdc``          ``shared_cdc``         all three   request and acknowledge crossings, frame strobe
                                                      crossings, three reset synchronizers
``u_settings``     ``shared_settings``    clk_core    clk_core copy of the lane settings as levels, core
                                                      side of register accesses, status select
``u_program``      ``shared_program``     clk_core    two 64x256 banks, staging, swap, arbiter, broadcast
``u_timebase``     ``shared_timebase``    clk_ref     10 ms frame counter, load, strobe
``u_clocks``       ``shared_clocks``      clk_core    regional gates and their enable registers
=================  =====================  ==========  ======================================================

3.2 Register accesses
---------------------

The register port lives in clk_cfg. Reads of ``ID``, ``FRAME_COUNT`` and
``TB_LOAD``, unmapped addresses, writes to read-only registers and reads of
write-only ones are served there. Every other access crosses to clk_core as a
held bus {write, address, data} qualified by a request toggle, and comes back
as a held read-data bus qualified by an acknowledge toggle. That includes
``STAGE_INDEX`` and reads of the lane settings, although clk_cfg holds both:
only clk_core's reply shows that no clk_core reset came before the access,
since a short reset can be released before its flag reaches clk_cfg. A
``STAGE_INDEX`` write takes effect in clk_cfg with that reply. ``TB_LOAD`` writes cross to
clk_ref the same way. The port acknowledges once the far side's acknowledge
has come back, so a write is acknowledged when the far copy holds it.

The settings word of lane k, as the clk_core copy drives it, is given in the
following table (``SET_W`` = 48 bits).

=========  ==================
Bits       Field
=========  ==================
[0]        run
[2:1]      mode
[3]        impair
[10:4]     ``bf_blocks``
[18:11]    delay blocks
[25:19]    delay bits
[31:26]    phase
[47:32]    passes
=========  ==================

3.3 Crossings and resets
------------------------

Each crossing is a toggle with a held bus. The receiver keeps a last-seen copy
of the synchronized toggle. While either end is in reset it takes no transfer
and its last-seen copy follows the synchronizer, so a reset never invents or
replays a transfer. Each domain's reset state reaches the others as a level
that is set by the reset and cleared only by a handshake, so even a reset of
one cycle is seen.

The reset rises at any point of the cycle, so the flops of one domain take it
on one edge or the next. The reset flags take it directly. The toggles and
held buses that leave the domain (request, reply, load and strobe toggles,
the request and load buses, the reply data and the clk_ref load value) take
a copy that each reset synchronizer registers twice, so every flag is set at
least one edge before a toggle or bus that it cancels changes. The spread of
one edge comes from the reset network, which the release times as a
single-cycle path.

After a clk_core reset the clk_core copy reports that it needs a reload. The
clk_cfg side then writes every lane setting again, and only then resumes the
access that was waiting, repeating it when the reset cut it. After a clk_cfg
reset the clk_cfg side reads every setting back from clk_core and ``TB_LOAD``
from clk_ref before it acknowledges anything. After a clk_ref reset the clk_cfg
side writes ``TB_LOAD`` again.

Each access to clk_core also carries the access turn, a clk_cfg bit that
changes at each acknowledge of such an access, and a mark that the access
follows one that a clk_cfg reset cut, which every acknowledge clears, those
of the port's own accesses included. clk_core keeps its own record of the
last port access that it did (turn, kind, address, index and data), taken at
``request_valid`` apart from the capture registers that the read-back
passes. It takes an access as a repeat only when the mark is set and the
access equals the record, and does a repeated write as a read of its
address. A swap that a frame strobe takes drops the record, and a clk_core
reset clears both ends. The wide compare is registered in the receiver's
three-cycle hold window, so it adds no logic level to the clk_core path.

A clk_cfg reset leaves ``STAGE_INDEX`` as it is, and the port clears it when
it sees a clk_core reset. A write to it goes to clk_core like a staging
write, so it is dropped in that reset and sent again after the reload. clk_core keeps a staged mark, set by
a staging write that it takes and cleared by its reset, and a commit without
it writes nothing and sets ``STATUS.rejected``. The interface specification,
section 8.1, gives the outcomes.

3.4 Program store
-----------------

Lane fetches read the active bank, and register writes and read-back use the
inactive one. A round-robin arbiter grants one fetch a cycle. The rule read
from the macro is registered, its fields are selected into the 124-bit
broadcast word, and the broadcast register drives ``bc_valid``, ``bc_lane`` and
``bc_rule`` to every lane. A lane is granted again no earlier than the cycle
after its broadcast. A swap drops every grant in flight, so no broadcast after
``swap_pulse`` carries a rule read before it.

The broadcast word holds the rule fields in the order of the following table.

==========  ======================
Bits        Field
==========  ======================
[65:0]      XOR mask
[66]        ``bad_fcs``
[67]        ``last``
[73:68]     ``next``
[97:74]     position value
[121:98]    position mask
[123:122]   0
==========  ======================

4 Memories
==========

The six-lane block holds 14 macros of the ASAP7 platform, listed in the
following table, and the eight lanes of the plan would hold 18.

================  ==================  =====  =============================================
Wrapper           Macro               Count  Use
================  ==================  =====  =============================================
``sram_256x34``   fakeram7_256x34     12     two per lane, 256 blocks with two tags
``sram_64x256``   fakeram7_64x256     2      bank A and bank B of the impairment program
================  ==================  =====  =============================================

Both are single-port macros. The platform's model of the 256x34 ORs writes
into the array and drives X on a read without ``ce_in``, and the 64x256 comes
without a model, so the project has its own model of each with overwrite
semantics and read data that holds until the next read. No RTL path uses the
read data outside the cycle after its read. Both macros have only a typical
timing view, so their delays carry a 10% derate, and every figure that rests on
them is an estimate.

The delay line writes one address and reads one address for each block. At
full rate a block comes every 2.64 cycles and at most every 2 cycles, so the
write and read of one block always fit between two blocks.

5 Clocks, gates and resets
==========================

5.1 Clocks
----------

The three clocks are asynchronous to each other. Their periods and setup
uncertainties (3% of the period) are given in the following table. Hold
uncertainty is 8 ps on every clock.

============  ===========  ===========  ==================
Clock         Frequency    Period       Setup uncertainty
============  ===========  ===========  ==================
``clk_core``  1.03125 GHz  969.7 ps     29.1 ps
``clk_ref``   122.88 MHz   8,138.1 ps   244.2 ps
``clk_cfg``   100 MHz      10,000 ps    300 ps
============  ===========  ===========  ==================

In the scan shift mode ``shift`` every clock runs at 100 MHz, ``scan_en`` and
``scan_mode`` are 1, and every clock gate is open through its test enable.

5.2 Clock trunk
---------------

``clk_core`` enters at the middle of the south edge and drives a root buffer.
One regional gate for each lane and one for the shared column stand in one
bank within 10 um of the root, fed by a balanced pre-gate tree so that their
outputs arrive within 30 ps of each other. Each gate drives one trunk buffer of
equal size, and a trunk of placed buffers on M5 and M6 carries each gate
output to the middle of its region, where the tree builder makes that region's
subtree. Near regions are padded on their trunk. The budget of the tree at the
slow corner is given in the following table.

=================================================  =====================
Sinks of ``clk_core``                              Budget
=================================================  =====================
insertion to every flop and macro                  at most 350 ps
flops, die-wide                                    within 50 ps
macro clock pins, ahead of their own lane's flops  25 ps (within 5 ps)
all sinks, flops and macros                        within 80 ps
registers on port paths, at every corner           within 40 ps of mean
outputs of the regional gates                      within 30 ps
=================================================  =====================

The 25 ps lead of the macro clocks covers the macros' hold requirement at the
fast corner (50 ps, 55 ps with the derate, plus 8 ps of uncertainty) against
the clock-to-output of the launching flops, without rows of hold buffers.

5.3 Gate enables
----------------

Each gate's enable comes straight from an enable register beside the gate,
with no logic between them. The enable registers sit on the ungated root
branch and are balanced like any flop, so they launch about 280 ps after the
gate's clock pin sees the edge. With 80 ps of clock-to-output and 62 ps of gate
setup at the slow corner that leaves about 500 ps of setup slack at the gate in
one cycle, with no exception.

A lane's enable stays high while the lane's ``run`` setting is 1 or the lane
has not yet reported itself parked. The shared enable stays high while any lane
runs, a transfer from clk_cfg is pending, a swap is armed, a frame strobe waits
to be taken, or a reload after a reset is in progress. Every enable resets to
open, so that synchronous resets reach every region.

5.4 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The other flops that take a reset take it
synchronously, because no ASAP7 scan flop has an asynchronous one. The
reset synchronizers stay out of the scan chains.

A register keeps its synchronous clear where the interface specification
gives a value after reset at a port or in a register, or where control
logic reads it before it first writes it. A register whose content is
qualified by a valid bit or a state takes no reset, and it loads in every
cycle unless a later cycle reads the held value. The rule matters for size
because DFFHQNx1, the only ASAP7 flop with a scan twin, has an inverted
output alone. A plain register maps to the flop, and synthesis takes the
inversion into the logic behind it, while a holding register also needs a
hold multiplexer and an inverter for its feedback. The register kinds of
the two releases are given in the following table, as synthesis names
them.

=================  ======  ======
Register kind      1.0     1.1
=================  ======  ======
plain              64      3,795
load enable        310     2,764
clear              4,570   2,741
clear and enable   8,478   3,666
asynchronous       6       6
=================  ======  ======

A register whose value leaves its unit stores the complement where that
saves the inverter at the unit's port, since the units stay apart in
synthesis and a port carries the true value. This holds for the output
registers of the impairment unit, the re-encoder and the shifter, the
lane counters, the applied shift and phase of the delay line, the
broadcast register and the configuration port (``name_n``, read as
``~name_n``). Registers that hold their value keep the true sense, because
their feedback needs it.

5.5 Trunk and trees as built
----------------------------

The ``clk_core`` pin drives a root buffer (BUFx16f) placed 1 um inside the
south edge of the core. Four pre-gate buffers (BUFx12f) each drive a run of
neighbouring regional gates, which stand in one row at a pitch of 1.8 um in
the west-to-east order of their regions. Each enable register stands two
rows below its own gate and reaches the ENA pin through the inverter that
its QN output needs. Every clock cell is LVT.

Each gate output drives one BUFx16f trunk buffer beside the gate. A trunk
runs along the bank row to its region's column and then north to the
middle of the region's registers. Every trunk, that of the ungated branch
included, holds the same cells: the trunk buffer, one repeater at half the
route, and the root buffer of the regional tree at its end. The longest
route (176 um) sets the segment count, with segments of at most 110 um.
The trunk nets carry a rule of double width and spacing and are routed on
M5 and M6 by the clock layer range of the router.

Each region's tree is built from the end of its trunk alone, with leaf
clusters of at most 50 registers within 40 um. Near regions and regions
with shallower trees are then padded in front of their tree's root buffer
until the middle of their register arrivals lies within 3 ps of the latest
region. Macro clock pins are kept out of the tree. Each hangs on the net
into its region's tree through a chain of three to five buffers, the last
ones beside the pin, sized for a lead of 25 ps on the mean of the region's
registers at SS. At FF the lead is 13 to 20 ps, and hold into the macros
at FF is left to timing repair.

On extracted wires the lead came out 1 to 11 ps above the estimate, at 26 to
36 ps, in every region. A stage after detailed routing therefore reads the
route's extracted parasitics, sets each chain's stage count and last two
sizes again for 25 ps, repairs hold at FF where a macro now clocks later,
and routes the changed nets anew. A stage that is added or removed leaves a
net without an extracted wire, so a second round measures and tunes again
on a new extraction.

The latencies as built are given in the following table. They come from
the clock report at SS and FF on the final routed layout of the release 1.1
run so10, with the parasitics extracted from its wires. Min, max and mean are
taken over the region's registers, and the macro column gives the mean of
its two macro clock pins. Pads counts the buffers placed in front of the
region's tree root to bring its register mean to the latest region's.

=======  =========  ======  ========  ========  ========  ==========  ========  ========  ==========  ====
Region   Registers  Macros  Min, SS   Max, SS   Mean, SS  Macros, SS  Min, FF   Max, FF   Mean, FF    Pads
=======  =========  ======  ========  ========  ========  ==========  ========  ========  ==========  ====
lane0    1,904      2       297.2 ps  303.6 ps  300.9 ps  275.7 ps    189.5 ps  193.4 ps  191.5 ps    0
lane1    1,904      2       307.3 ps  312.3 ps  310.4 ps  284.7 ps    187.5 ps  191.0 ps  189.4 ps    1
lane2    1,904      2       309.0 ps  314.7 ps  312.3 ps  287.6 ps    184.7 ps  189.9 ps  187.7 ps    1
lane3    1,904      2       307.3 ps  312.9 ps  310.4 ps  285.3 ps    182.9 ps  188.1 ps  185.5 ps    1
lane4    1,904      2       306.8 ps  311.6 ps  309.4 ps  285.5 ps    185.1 ps  188.9 ps  187.2 ps    1
lane5    1,904      2       302.5 ps  308.8 ps  306.2 ps  281.0 ps    188.1 ps  194.5 ps  191.3 ps    0
shared   900        2       298.9 ps  311.6 ps  306.4 ps  280.3 ps    177.3 ps  189.6 ps  184.3 ps    1
ungated  28         0       309.1 ps  309.8 ps  309.5 ps  (none)      182.0 ps  182.7 ps  182.4 ps    8
=======  =========  ======  ========  ========  ========  ==========  ========  ========  ==========  ====

The macro lead on the mean of the region's registers at SS is given in the
following table, from the same report.

=======  ==============
Region   Lead, SS
=======  ==============
lane0    24.5 to 25.9 ps
lane1    25.6 to 25.7 ps
lane2    24.5 to 24.8 ps
lane3    25.0 to 25.4 ps
lane4    23.4 to 24.3 ps
lane5    24.8 to 25.7 ps
shared   26.0 to 26.1 ps
=======  ==============

The same run is compared with the targets in the following table. The
port registers are the 861 registers that take or drive a port, and the
enable slack is the worst over the seven gates.

=====================================  ============  ============  ===============
Figure                                 SS            FF            Target
=====================================  ============  ============  ===============
insertion, every register and macro    314.7 ps      194.5 ps      350 ps
registers, die-wide                    17.5 ps       17.2 ps       50 ps
all sinks                              39.7 ps       28.7 ps       80 ps
macro lead on own region               23.4-26.1 ps  (none)        25 ps +- 5 (SS)
regional gate outputs                  2.1 ps        1.2 ps        30 ps
port registers from their own mean     9.7 ps        9.5 ps        40 ps
gate enable setup slack, worst         469.9 ps      (none)        0 ps
=====================================  ============  ============  ===============

The enable setup slack at each gate at SS is 485.3 ps (lane0), 482.6 ps
(lane1), 476.6 ps (lane2), 489.6 ps (lane3), 480.9 ps (lane4), 482.8 ps
(lane5) and 469.9 ps (shared), each from its register through its
inverter.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle twice as wide as it is high. The core is sized at the
first floorplan so that the standard cells, counted at the area of their scan
twins, and the macros take 54% of it. Its height is rounded up to a pair of
rows (0.54 um), and the die adds 0.54 um below and above the core and 1.08 um
beside it, so that die and core both keep the 2:1 outline. The die height
less a pin width (0.024 um) must be a whole number of M4 pitches (0.048 um),
so that the west pins stay on their tracks in a copy mirrored about the x
axis, and any height needed for that is added above the core. The figures from
the floorplan stage of the release 1.1 netlist (62,012 cells) are given in
the following table.

==================================  ====================
Figure                              Value
==================================  ====================
Cells after the scan swap           10,135.5 um2
Macros (12 x 375.1, 2 x 1,556.1)    7,612.9 um2
Core needed at 54%                  32,867 um2
Core                                257.04 x 128.52 um
Die                                 259.200 x 129.624 um
Utilization at the first floorplan  53.7%
==================================  ====================

The outline of that netlist is kept for every later netlist, whose cells
then fill the core further, since the specification limits the die to
33,600 um2. The release 3.0 netlist (63,784 cells) takes 10,361.0 um2 of
cells, so its core is 54.4% full; at 54% it would need a core of 258.12 x
129.06 um and a die of 260.280 x 130.152 um (33,876 um2).

Release 1.0 had a die of 265.68 x 132.84 um for 72,728 cells. The same rule
gives a core of 288.36 x 144.18 um for eight lanes of the release 1.1 RTL
(81,320 cells, 13,330.3 um2 of cells and 9,113.2 um2 of macros).

6.2 Lane columns
----------------

Half of the lanes stand west of the shared column and half east, in pairs
counted from the die edges. With six lanes, lanes 2 and 3 stand alone beside
the shared column. An even lane's logic strip is west of its two 256x34
macros, which face west (R0). An odd lane's strip is east of its macros,
which face east (MY), so the macros of a pair stand back to back and both die
edges border logic strips. The two macros of a lane are stacked, ``u_ram_lo``
below ``u_ram_hi`` (84 um), in the middle of the core height. This leaves
south and north bands of about 22 um for the receive side and the transmit
side.

The core width is shared out as the following table shows, and each strip
takes an equal part of what is left.

==========================  =====  ============
Item                        Count  Width (um)
==========================  =====  ============
Shared column               1      62.25
Macro column                6      8.93 each
Macro halo                  8      2.00 each
Channel between regions     4      2.00 each
Gap between paired macros   2      0.54 each
Logic strip                 6      19.36 each
==========================  =====  ============

Every row beside a macro must be at least 14 um long, since shorter rows get
no tap. Where a lone lane's macros border the shared column, the column
widens to 33.25 + 2 x (2 + 14 + 0.5 - 2) = 62.25 um. The rows between those
macros and the program banks, channel included, then reach 14 um with 0.5 um
for snapping. With eight lanes the column is 45 um and the strips are
18.22 um.

6.3 Shared column
-----------------

The two 64x256 banks are stacked against the north edge in the middle of the
column, with their pins facing east (MY). The regional gates stand in one
row six rows above the south edge of the core, below the ``clk_core`` pin, in
lane order with the shared gate in the middle. Each gate's enable register
stands in the rows above it, and the registered reset copies above those.
These cells are fixed before placement. The other shared units are placed
freely in the column.

6.4 Pins
--------

The pins are placed by script from their names, as the following table
shows.

=====================================  ==========  ===============================================
Pins                                   Edge        Placement
=====================================  ==========  ===============================================
rx_data, rx_valid                      south (M5)  lane order west to east, each lane's 67 pins
                                                   spread over its span in bit order
tx_data, tx_valid, tx_phase            north (M5)  likewise, 73 pins a lane
clk_core                               south (M5)  middle of the edge
rst_*_n, clk_cfg, cfg_*, clk_ref,      west (M4)   in that order from south to north, spread over
ref_sync, scan_*                                   the middle 80% of the core height
=====================================  ==========  ===============================================

Every switching pin other than a clock has a BUFx2 beside it, inserted at
placement and kept from later repairs, so that an input presents one cell's
load and an output one cell's drive. The clock pins drive the root buffers
of their trees instead.

6.5 Placement regions
---------------------

Each lane has a region that spans its strip and its macros over the full
core height, with 2 um channels to its neighbours. Inverters that synthesis
leaves between the units of one lane join that lane's region. Buffers that
placement and repair add join the region they stand in or border before each
legalization.

6.6 Power grid
--------------

The grid layers are given in the following table. The macros' M4 supply
stripes join the M5 straps that cross them. The M5 pitch of 4.32 um puts
two VDD and two VSS straps fully across the rails of every 256x34 macro
wherever the macro stands, since 8.83 um lie between its rail ends, and the
floorplan check counts them. A strap that only touches a macro's edge gets
no via. At the pitch of 5.4 um of release 1.0 only some strap offsets gave
two of each, and the release 1.1 outline left no such offset. M6 and M7 are
joined with a cut pitch of 0.34 x 0.08 um, because the default via arrays
break the V6 spacing rule. Signals route on M2 to M7.

=====  ==========  =========  ==========  =========  ==============================
Layer  Direction   Width um   Spacing um  Pitch um   Use
=====  ==========  =========  ==========  =========  ==============================
M1/M2  horizontal  0.018      -           row        rails
M5     vertical    0.12       0.072       4.32       straps over cells and macros
M6     horizontal  0.288      0.096       10.8       straps
M7     vertical    0.544      0.544       21.6       straps, the block's supply pins
=====  ==========  =========  ==========  =========  ==============================

6.7 Scan chains
---------------

Flops are swapped to SDFHx1 after the floorplan. They are stitched after a
first global placement. The ``clk_core`` flops are walked region by region
from west to east, each region in bands of ten rows, and the walk is cut into
ten chains of equal length, chains 0 to 9. The regional gates are open in
both test modes, so a chain may pass from one region to the next. Chain 10
holds the ``clk_cfg`` flops and chain 11 the ``clk_ref`` flops. A
synchronizer's first stage is always followed by its own second stage, and
the reset synchronizers stay out of the chains. From release 2.0, chains 0
to 9 hold 1,241 or 1,242 flops, chain 10 holds 541 and chain 11 holds 80,
against 1,904 flops in the longest chain of release 1.3.

The ``scan_en`` tree is built by the placement repair with 25% of the slew
limit in hand, and repaired again at global route with 10%. Both modes hold
``scan_en`` and ``scan_mode`` constant, which leaves their nets without a
slew in the timer, so these repairs lift the functional mode's case analysis
while they run. The finish stage counts slew and capacitance misses the same
way, and the ECO stage runs while any remain.

7 Timing budgets
================

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV early and late on cells
and nets, and hold at SS and FF. Within one region a register-to-register path
has about 820 ps for logic and wire after uncertainty (29 ps), OCV,
clock-to-output and setup. A path between regions loses up to 80 ps of skew and
about 25 ps more of OCV, which leaves about 770 ps. A stage holds no more than
about 600 ps of logic at SS as a rule, so that wires and the tree fit in the
rest. The known long paths and their plan are given in the following table.

==============================================  ============================================
Path                                            Plan
==============================================  ============================================
rx port to receive register                     register at the pin, in the lane's south band
transmit register to tx port                    register at the pin, in the lane's north band
bit slip and shifter (7 levels of 2:1 over      one stage each, shift amount registered and
132 bits)                                       duplicated per byte
FCS-32 over 64 bits with byte enables           two stages
RS parity, 3 symbols a cycle                    one update per cycle, one cycle of backlog
macro read to read register                     register beside the macro pins
program broadcast, shared column to lane 0/7    one cycle, registered at both ends
regional gate enable                            register beside the gate, no logic after it
lane status word to the shared column           one cycle, no register in the lane
settings levels to the lanes                    one cycle from the settings registers
==============================================  ============================================

8 Power
=======

The workload is every lane at full rate with impairments active. The macros
take 58 mW at full rate (3 mW for each 256x34 and 5 mW for each 64x256), and the
standard cells are expected to take a similar amount. Static IR drop must stay
within 3% of the supply on each rail with those macro figures added, fed over
the block's M7 supply pins.

In the idle case every lane is parked while the register port and the timebase
run. Only the root, the gate bank, the enable registers, the synchronizers, the
clk_cfg and clk_ref domains and leakage then draw power. At least 90% of
``clk_core`` flops sit behind a regional gate, and standard-cell power in the
idle case must be at most 15% of the workload's.

The measured power of the final layout of release 3.0 in run so30 is given
in the following table, at SS (0.63 V, 100 C), the corner of the targets,
and at TT (0.7 V, 25 C), with the activity of gate-level runs of the bench
on the final netlist and its extracted wires. The workload window is the
``workload`` run's full-rate traffic, and the idle window is the ``idle``
run's interval with every lane parked while the register port and the
timebase run. The macros have typical views only, so their column is the
same at both corners.

=========  ===================  ===============  ===============  ==========
Case       Window               Cells, SS        Cells, TT        Macros
=========  ===================  ===============  ===============  ==========
workload   16,380 to 28,781 ns  32.090 mW        40.136 mW        40.831 mW
idle       3,033 to 7,433 ns    1.507 mW         1.498 mW         1.805 mW
=========  ===================  ===============  ===============  ==========

Idle standard-cell power is 4.70% of the workload's at SS and 3.73% at TT,
against the limit of 15% at SS. At SS, leakage is 0.347 mW of the idle
figure and 0.283 mW of the workload's, about eleven times its value at TT.
Of the 12,624 ``clk_core`` registers, 12,594 (99.8%) sit behind the seven
regional gates, and the 30 others are on the ungated branch.

At TT, release 1.0 took 37.455 mW in the workload and 0.530 mW idle, and
release 1.1 2.6% less in the workload, against the aim of 10%, with wires
estimated from the placement. The clock pins of
the flops and the clock network take about two thirds of the workload's
standard-cell power, and in the workload every regional gate is open. The
idle figure grew because the program fetch fields and the status select now
follow the register port's traffic in the shared region. The
macro column comes from the macros' typical-only views, and the activity
comes from runs without cell delays, so glitch power is left out and every
figure is an estimate.

9 Test and measurement
======================

Scan uses 12 chains: 0 to 9 the ``clk_core`` flops by place, 10 the
``clk_cfg`` flops and 11 the ``clk_ref`` flops, so that no chain crosses a
clock. Flops are swapped to SDFHx1 after the floorplan and stitched by
location after global placement (section 6.7). The SDFHx1 has only an
inverted output, so each chain inverts at every stage. The reset
synchronizers stay out of the chains. Three modes are timed: the functional
mode, scan shift and scan capture (section 11.4).

The targets that the sign-off tool does not measure are measured by the
project's own scripts on the final database: SLVT share, ``clk_core``
insertion and skew, the spread of the gate outputs, the share of gated
``clk_core`` flops, the idle power ratio, utilization and outline, a scan shift
simulation through every chain, and a four-state simulation in which no
control output is unknown after reset.

The bench has twelve runs, each a group of tests checked against the
reference model. Every check added since release 1.1.1 was seen to fail
on a copy of the RTL with one deliberate fault. The faults are kept as
patches in tests/faults, and the sign-off configuration plants each in a
copy of the project and names the run that must fail on it.

10 Functional ECO of release 1.3
================================

This section records how release 1.3 was built. Release 2.0 merged the
patch into the RTL and left the ECO stage out of the build (section 11).
Release 1.3 changed the RTL by a patch in eco/, which make applies to a copy
of rtl/ in build/eco/src. The copy is synthesized with the same script and
settings as the frozen RTL. Synthesis of the changed RTL regroups logic far
from the change: its netlist has 412 more cells, and the counts of lane
units that the patch does not touch move by up to 690 (counts.txt of make
targets ``synth`` and ``eco-synth``). The new netlist is therefore not laid
out again. The ECO brings only
the changed logic into the final database of release 1.2, in three steps.

1. scripts/eco_cones.py simulates the patched netlist and the final netlist
   of the layout on the same random values of every register, macro output
   and input port. A register is a target when only the patched netlist has
   it, when its data input reads such a register, or when the two netlists
   give its data input other values. For this patch it finds seven new
   registers and one changed one (``request_write``). Each target's fan-in
   cone is copied cell by cell from the patched netlist back to register
   outputs and input ports that the layout already has (96 gates).
2. flow/eco_functional.tcl adds the cells to the final database and
   connects the changed register's data input. Old gates left without a load
   are removed. Each new cell starts at the mean place of the cells that it
   connects to and is legalized with every start cell locked. Each new
   register is a scan flop, clocked from the leaf net of the nearest
   register on the same clock and put in front of it in its scan chain. The
   nets whose pins changed are routed again incrementally.
3. The finish stage fills the database and writes the final views.

The sign-off equivalence check proves the final netlist equal to the
synthesized patched RTL, and the ``[frozen]`` check keeps ports, pins,
outline, clock tree and placement of the start database, with the added
registers and the removed gate listed. The figures of the ECO are given in
the run record of release 1.3.


11 Release 2.0
==============

Release 2.0 is a new base, rebuilt from synthesis. Its RTL is that of
release 1.3 with the access-turn patch merged into the source and the
register-port changes of section 3.3. The level, clocks, ports, lane count,
outline, macro places, trunk plan and targets are those of release 1.3, and
the layout adds balanced scan chains, spare cells and a timed capture mode.
Release 1.3 stays buildable from its own commit.

11.1 RTL freeze
---------------

The RTL of release 2.0 is frozen. It synthesizes to 62,562 cells with
13,039 registers, against 61,998 cells at release 1.2 and 62,424 cells with
12,979 registers with the patch of release 1.3 merged alone. A later change of the RTL needs a
reason from a report, a review or a failing test, and is made on this base.

11.2 Register port
------------------

Release 1.3 left two hazards to the master: a write presented first after
a clk_cfg reset could be taken for an access that the reset cut, and a
clk_cfg reset cleared ``STAGE_INDEX``, so a held commit wrote entry 0. The
rules of section 3.3 remove both without new hazards at a clk_core reset.
The plan first let the one-bit turn change at every acknowledge, the port's
own included, to mark the first access after the release. One bit wraps,
so a swap, an ``ID`` read and the same swap would have taken the second
swap as a repeat with no reset at all. The turn therefore keeps its rule,
and a separate mark, set when an access is sent to clk_core and cleared by
every acknowledge, tells the first access after a cut. The register-port
changes add 60 registers, 55 of them the record's copy of kind, address,
data and index.

11.3 Spare cells
----------------

Fifty-five spare groups stand on an 11 by 5 grid over every region, placed
at the floorplan at the free span nearest to each grid point and fixed
before global placement, so that every standard cell lies within 20 um of a
group. Each group holds two INVx1, INVx2, BUFx2, BUFx4, two NAND2x1, two
NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1 and an SDFHx1, with its
own TIEHIx1 and TIELOx1, 100.2 um2 in all, or 0.98% of the 10,188 um2 of
standard cells at the floorplan of run so18. Inputs are tied and outputs open. The spare flop's
clock, ``SE``, ``SI`` and ``D`` are tied, so it joins no chain and no clock
tree, and the floorplan and scan check exempts the ``spare_*`` flops by
name while it fails any other scan flop outside a chain. The integration
notes list the groups.

The starting utilization on the same die is 53.9% without the spares and
54.2% with them (run so18; the floorplan stage and ``make check-floorplan``).

11.4 Capture mode
-----------------

The capture mode is the tester's capture cycle: ``scan_mode`` is 1 and
``scan_en`` is 0, every clock runs at 100 MHz from the tester, and every
regional gate is open through its test enable. The tester pulses one capture
clock per pattern, so a path from one clock to another is never launched and
captured by the same pattern. Crossings keep the bound of the functional
mode without a hold check, as in the shift mode, and paths inside each clock
are timed in full at SS and FF. Ports are timed as in the shift mode. The
route, finish and ECO stages time and repair the capture mode beside the
other two. The SDFHx1 checks its ``D`` and ``SI`` inputs whatever
``scan_en`` holds, so the capture mode times the same paths as the shift
mode, and its slack equals that of the shift mode in this layout.


12 Release 2.1: fix in metal
============================

Release 2.1 is a change in metal alone on the final database of release
2.0, as it would be made to wafers held before the metal layers. Every
cell, its place and the fill stay as they are. Only wires and vias change,
and the new logic is built from the spare groups of section 11.3. Release
2.0 stays the frozen design: its RTL, scripts and database are rebuilt
unchanged, and its final DEF and GDS must equal those of the release 2.0
build (``make frozen-checksums``, with the GDS time stamps set aside). Its
files are kept in eco/ and run from a checkout of commit 45c9eae, and the
make targets and paths named in this section are those of that commit.

12.1 Function
-------------

``COMMAND`` bit 4 clears ``LANE_BLOCKS``, ``LANE_GEARBOX``, ``LANE_LOCKLOSS``
and ``LANE_HITS`` of every lane whose clock runs, in the one clk_core cycle
of ``program_request``, and an event in that cycle is not counted. A parked
lane keeps its counts, because its clock is stopped. The clear is decoded
from the command address and data bit 4 without the write qualifier, which
the repeat of section 3.3 turns off, so a clear cut by a clk_cfg reset and
presented again clears again. ``ID`` [7:0] is the metal revision, 1 for
release 2.1. The change is the patch eco/counter_clear.patch, which make
applies to a copy of rtl/ in build/eco/src, and the interface specification
gives every outcome.

12.2 Rewiring
-------------

No tool computes the patch, and synthesis of the patched RTL regroups logic
far from the change, so its netlist serves only as the reference of the
equivalence proof. scripts/metal_fix_plan.py reads the final netlist and
DEF of release 2.0, finds the nets and spare cells by query and by place,
and writes the pin connections. flow/metal_fix.tcl makes them on the final
database, checks that no cell was added, removed, moved or resized, and
routes again only the nets whose pins change.

Each counter flop of lane k takes the lane reset through its next-state
logic, from a buffer tree of both polarities that also feeds the lane's
other units. Every gate that reads the reset feeds counter flops only or
other flops only, which the script checks. The rewiring gives the counter
gates the lane reset OR the clear without adding a stage to the reset path.

1. The clear is decoded in the shared column by a NOR2 of the inverted
   ``program_request`` and ``request_data[4]`` and a NAND2 with the inverted
   ``request_address[4]``. A BUFx4 next to it drives the lanes on the left
   and a second BUFx4 at x = 149 um drives those on the right.
2. A branch of the tree that feeds counter gates alone is moved as a whole:
   its driver's input goes to the new reset of the same polarity.
3. Where a net feeds both, the smaller group moves. Other pins go to a copy
   of the branch driver, taken from a spare of the same kind on the same
   input, after which the branch moves as a whole. Counter pins go to the
   new reset directly.
4. Each new reset net comes from one gate on the nearest net of the old
   reset above it with the other polarity: reset | clear as NAND2(reset_n,
   clear_n), and its complement as NOR2(reset, clear) with a local inverter
   of the clear.

The read data register holds the complement of ``cfg_rdata``. The one net
that feeds the next state of every set bit of ``ID`` [31:16] and of no
clear one is the qualified ID read term, low exactly when the register
takes the acknowledged local read of ``ID``. Bit 0's old next state ANDed
with it, as a NAND2 and an inverter, gives the 1 only with that read.

12.3 Spares used and masks changed
----------------------------------

The fix uses 36 spare cells from 14 groups and connects 129 pins. The
layout stage routes 89 nets again, and the detailed router moves a further
195 neighbours to clear its own violations (284 nets in the frozen check).
Every cell and the clock tree are unchanged. The rerouted wires use M2 to
M7, and the vias onto the moved pins land on M1, so the masks of M1 to M7
and V1 to V6 change. Routing the fix below M7 was tried: the router then
routes again every net with wire on M7 (7,603 nets), so no layer is held.
The integration notes list the spares used and those left.

12.4 Timing
-----------

The direct clear path meets timing at SS, so no spare flop is used and the
scan chains are those of release 2.0. The worst clear path ends at lane 4's
counters with 97 ps of slack at SS, and the worst lane reset path at lane
2's with 32 ps, against 134 ps for that path in release 2.0 (``make
eco-fix-paths`` on the build of run so20c). The figures of record are in
the run record "Release 2.1: counter clear in metal".

13 Release 3.0
==============

Release 3.0 is built from synthesis with the patch of release 2.1 merged
into the RTL, so it carries the counter clear, and with three repairs of
release 2.1 made in the RTL. Its ``ID`` [7:0] reads 2.

* The register port sends ``STAGE_INDEX`` accesses and reads of the lane
  settings to clk_core and acknowledges them with its reply (section 3.2).
  Release 2.1 served them from clk_cfg and held them only while it saw a
  clk_core reset, so an access presented right after a reset that had
  ended before its flag reached clk_cfg was acknowledged early, and a
  ``STAGE_INDEX`` write was then cleared.
* The senders of every crossing take a late copy of their domain's reset
  (section 3.3). In release 2.1 they took the reset itself, so a flag that
  took it one edge after a toggle arrived too late, and the far side could
  do the last access again or take a frame strobe.
* The delay line keeps a receipt tag for each block and counts blocks
  synced on receipt (section 2.4). Release 2.1 kept positions through a
  step back only when the stream sent had been synced for longer than the
  step, which a step that re-based the counts had shortened.

The outline is that of the RTL freeze (section 6.1). The repaired netlist
has 63,784 cells in the synthesis report and fills the core to 54.4% at the
floorplan; 54% would take a die of 260.280 x 130.152 um (33,876 um2), above
the specification's 33,600 um2. The run record "Release 3.0: three repairs
laid out" gives the runs and the figures against those of release 2.1.

