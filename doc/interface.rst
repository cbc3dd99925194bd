.. ===========================================================================
.. interface.rst: ports, registers and behaviour at the boundary
.. ===========================================================================

==========================================
Inkster-FHI interface specification
==========================================

Inkster-FHI (level and top module ``inkster_fhi``) carries ``NUM_LANES`` fronthaul
lanes from the receive lane PHYs to the transmit lane PHYs. This document gives
everything that is seen at the ports and registers. The internal structure is in
the implementation plan. Numbers given here are binding for the testbench and the
reference model.

The document describes release 3.0. Section 9 lists where releases 2.0 and
2.1 differ.

1 Ports
=======

The ports are listed in the following table. Lane k occupies bits
``[66k+65:66k]`` of a data bus, bit k of a valid bus and bits ``[6k+5:6k]`` of
``tx_phase``.

=================  =====  ===============  =========  ==============================================
Port               Dir    Width            Clock      Function
=================  =====  ===============  =========  ==============================================
``clk_core``       in     1                           lane clock, 1.03125 GHz
``clk_ref``        in     1                           radio timebase clock, 122.88 MHz
``clk_cfg``        in     1                           register port clock, 100 MHz
``rst_core_n``     in     1                async      reset of the clk_core domain, active low
``rst_ref_n``      in     1                async      reset of the clk_ref domain, active low
``rst_cfg_n``      in     1                async      reset of the clk_cfg domain, active low
``rx_data``        in     66 x NUM_LANES   clk_core   received words
``rx_valid``       in     NUM_LANES        clk_core   word present on ``rx_data``
``tx_data``        out    66 x NUM_LANES   clk_core   transmitted words
``tx_valid``       out    NUM_LANES        clk_core   word present on ``tx_data``
``tx_phase``       out    6 x NUM_LANES    clk_core   interpolator phase code, 1/64 UI a step
``cfg_req``        in     1                clk_cfg    access request, held until acknowledged
``cfg_write``      in     1                clk_cfg    1 for a write, 0 for a read
``cfg_addr``       in     16               clk_cfg    register address
``cfg_wdata``      in     32               clk_cfg    write data
``cfg_ack``        out    1                clk_cfg    access done, high for one cycle
``cfg_rdata``      out    32               clk_cfg    read data, valid while ``cfg_ack`` is high
``ref_sync``       in     1                clk_ref    one-cycle pulse that loads the timebase
``scan_en``        in     1                           scan shift enable
``scan_mode``      in     1                           scan mode, opens every clock gate
``scan_in``        in     12                          scan chain inputs
``scan_out``       out    12                          scan chain outputs
=================  =====  ===============  =========  ==============================================

In functional operation ``scan_en`` and ``scan_mode`` are 0. ``scan_out`` is 0
in the RTL, and the chains are inserted after synthesis.

2 Bit and block conventions
===========================

Bit 0 of a lane word is the earliest bit on the line. The lane's received bit
stream is the concatenation of its accepted words in arrival order.

A block is 66 consecutive bits of the stream. Bits [1:0] are the sync header
and bits [65:2] the payload. Payload byte i is block bits [8i+9:8i+2], and bit
8i+2 is its least significant bit. The sync header value 2'b01 marks a data
block and 2'b10 a control block, whose type is payload byte 0. Header values
2'b00 and 2'b11 are invalid.

The fill block ``FILL`` is the control block of type 0x1E with all other
payload bits zero, 66'h000_0000_0000_0000_7A. In CPRI and eCPRI mode ``FILL``
is scrambled like any block.

Lanes in CPRI and eCPRI mode carry 64b/66b blocks whose payload is scrambled
with the self-synchronizing polynomial x^58 + x^39 + 1, payload bit 0 first:
``s[i] = d[i] ^ s[i-39] ^ s[i-58]``. Sync headers are not scrambled.

3 Lane operation
================

3.1 Modes
---------

Each lane runs in one of three modes, set by ``LANE_CTRL.mode``.

=====  ========  =========================================================================
Code   Mode      Stream
=====  ========  =========================================================================
0      CPRI      scrambled 64b/66b blocks, hyperframes of 256 basic frames
1      eCPRI     scrambled 64b/66b blocks carrying Ethernet frames
2      RS-FEC    RS(528,514) codewords of 80 blocks, neither descrambled nor decoded
3      (CPRI)    acts as code 0
=====  ========  =========================================================================

``LANE_CTRL.mode`` and ``bf_blocks`` are written while the lane is parked.
After a change of either while the lane is awake, its transmitted stream is
not defined until it parks again.

3.2 Receive gearbox rule
------------------------

Words arrive from a 66:25 gearbox. An accepted word is followed by at least
one idle cycle, so words are at least 2 cycles apart, and two gaps of exactly
2 cycles never follow each other. A word is accepted when ``rx_valid`` is high,
the lane is awake, and both rules hold against the last two accepted words.
A word that breaks a rule is dropped and counted in ``LANE_GEARBOX``. The
dropped word does not count as an arrival for later checks. At full rate 25
words arrive in every 66 cycles. Every accepted word is carried, at any
spacing that keeps the rules.

3.3 Block lock
--------------

The aligner takes one block from each accepted word at its current offset s
(0 to 65). With ``prev`` the word accepted before ``cur``, the block is bits
[s+65:s] of {``cur``, ``prev``}. A block is produced for every accepted word
from the second accepted word after reset or wake onward.

In CPRI and eCPRI mode the lane hunts for sync-header lock. Block lock follows
IEEE 802.3 clause 49 in simplified form:

* Hunting: a block with an invalid header moves the offset by one bit
  (s becomes s+1, and 0 after 65) and restarts the count. 64 blocks with valid
  headers in a row at one offset give lock.
* Locked: headers are counted in windows of 64 blocks. The first window starts
  with the block after the one that completes lock. The 16th invalid header
  within one window loses lock, moves the offset by one bit and restarts the
  hunt. A window of 64 blocks with fewer than 16 invalid headers starts a new
  window.

In RS-FEC mode the lane hunts for the alignment marker ``AM`` =
66'h1_9C3E_A5F0_6B2D_C847, which fills block 0 of every codeword.

* Hunting: each block is compared with ``AM``. After 80 blocks at one offset
  without a match the offset moves by one bit. A match starts confirmation.
* Confirming: the block 80 blocks after the last match is compared. A match
  counts, and the second such match, 160 blocks after the one that started
  confirmation, gives lock. A mismatch moves the offset by one bit and returns
  to hunting.
* Locked: block 0 of each codeword is compared. Three mismatches in a row lose
  lock, move the offset by one bit and restart the hunt. A match clears the
  count.

A block is locked when the lane is in lock after taking it. The block that
completes lock is therefore locked, and the block that loses it is not.
Unlocked blocks leave the lane as ``FILL``.

A lock loss is counted in ``LANE_LOCKLOSS``.

3.4 Descrambling and positions
------------------------------

In CPRI and eCPRI mode the payload of every block is descrambled, and framing,
impairment and FCS work on clear blocks. The transmit side scrambles again.
The descrambler state is the last 58 received payload bits. The transmit
scrambler state is zero after reset and after each wake.

Every locked block is given a position of 24 bits on receipt, or is marked
unsynced. Impairment rules match against positions.

========  ======================================  =====================================================
Mode      Position [23:16], [15:8], [7:0]         Rule
========  ======================================  =====================================================
CPRI      Z hyperframe, X basic frame, W block     A hyperframe start (control block of type 0x78)
                                                   gives X = 0 and W = 0, and Z = 0 if it is the first
                                                   since lock, else Z + 1. Any other block gives W + 1,
                                                   and W = 0 with X + 1 when W + 1 reaches
                                                   ``LANE_CTRL.bf_blocks`` (0 acts as 1). X wraps from
                                                   255 to 0 with Z + 1. Unsynced until the first
                                                   hyperframe start after lock.
eCPRI     frame count, block in frame [15:0]       A start block (control block of type 0x78) gives
                                                   block 0, and frame count 0 if it is the first since
                                                   lock, else + 1. Any other block adds one to the
                                                   block number, which stays at 0xFFFF. Unsynced until
                                                   the first start block after lock.
RS-FEC    codeword count, 0, block index           The block that completes lock has index 0 and count
                                                   0. Later blocks add one to the index, and index 79
                                                   is followed by 0 with count + 1 (modulo 256). The
                                                   index advances whether or not ``AM`` matched.
========  ======================================  =====================================================

Z, X and counts wrap modulo 256. A CPRI stream is regular when its hyperframe
starts fall every 256 x ``bf_blocks`` blocks. Positions after a delay step
(section 3.6) are exact for regular CPRI streams and for RS-FEC lanes, and for
other CPRI streams are undefined until the next hyperframe start.

3.5 Delay line and output stream
--------------------------------

Each lane transmits one block for every block it takes, in order. The delay is
set per lane in ``LANE_DELAY``: ``blocks`` (0 to 255), ``bits`` (0 to 65;
values above 65 act as 65) and ``phase`` (0 to 63).

With block n the n-th block taken since reset or wake, the lane sends block
n − D for each taken block n, where D is the applied block delay. A block
n − D that was not taken since the last reset or wake (n − D < 0) is sent as
``FILL``, and so is every unlocked block.

Blocks are sent at their applied shift S (bits). The k-th sent word is bits
[131−S:66−S] of {block_k, block_(k−1)}, where block_k is the k-th block sent,
S is the shift applied with block_k, and block_(−1) is ``FILL`` as written,
not scrambled. At S = 0 each word is one block. A word leaves with
``tx_valid`` high, and ``tx_phase`` shows the phase applied with that word's
block.

The following table gives ``tx_data`` and ``tx_phase`` in the cycles in which
``tx_valid`` is low. A lane stops when it parks (section 4) and when a
``clk_core`` reset reaches it (section 8), and it is stopped from that cycle
until it wakes.

=============================================  ==============  ======================
Cycles with ``tx_valid`` low                   ``tx_phase``    ``tx_data``
=============================================  ==============  ======================
while the lane is stopped                      0               0
after the first wake since a ``clk_core``      0               0
reset, up to the cycle before the first word
the cycle before that first word               0               that word
after a later wake, until the first word       0               not defined
between words, and from the last word before   last word's     not defined
a stop until the stop
=============================================  ==============  ======================

``tx_data`` is not defined in the last two rows because it then carries the
shifter's work on the next block, which the far end must ignore.

3.6 Delay steps
---------------

When the applied delay (D, S, phase) of a lane differs from its setting, a
step is pending. A step lands only on a boundary of the stream sent under the
old setting. The boundaries are:

* CPRI: after the last block of a basic frame (W = ``bf_blocks`` − 1), or after
  any block while positions are unsynced.
* RS-FEC: after the block with index 79, or after any block while unsynced.
* eCPRI: after every block, so a step lands at once.

The lane decides at the block that follows a boundary. If a step is pending
when that block is sent, the block is the first block of the step. The start
of the stream after a wake counts as a boundary. A step that becomes
pending after a boundary block was sent and before the next block is sent
(for example while the stream is held after the block of index 79) therefore
lands before that next block, and not one basic frame or codeword later.

The lane takes a new setting within 40 ``clk_core`` cycles of the write's
acknowledge. A block that follows a boundary and is sent between the write's
request and that point may start the step or not, and the first such block
sent after it starts the step at the latest. If the step of an earlier
setting is still pending, such a block may start that step, the step to the
new setting, or no step, and after a step to the earlier setting the new
one lands at the next boundary.

The first block sent after the boundary is block n − D_new, where n is its
taken index. It carries the new shift and phase, and ``tx_phase`` changes in
the cycle in which its word leaves. A setting that changes while a step is
pending replaces the pending one, and the value at landing is applied. A step
can repeat blocks (larger delay) or drop them (smaller delay). Its effect on
bits follows from the word formula of section 3.5: a larger shift repeats bits
of block_(k−1) and a smaller one drops bits.

The first block after a step keeps the position that it was given on receipt,
provided the stream sent was synced when the step landed and the block before
it was synced on receipt. A block is synced on receipt once a start block has
been received since lock was last gained. Otherwise the first block after the
step is unsynced, and positions stay unsynced until the next start block as
below. A step back across a lock loss also leaves positions unsynced, and
after a step ahead across a lock loss they are undefined until the next start
block. A step that lands while the stream sent is unsynced (``FILL`` after a wake, or before the first
hyperframe start) leaves positions unsynced until the next start block, whose
hyperframe count Z (CPRI) or codeword count (RS-FEC) is then 0. A later step
that lands while the stream sent is synced keeps the counts so re-based. On
eCPRI lanes positions are unsynced from every step until the next start
block, whose frame count is then 0.

An eCPRI frame that is in progress when a step lands (a start block was sent
and its terminate block was not) ends with the complement of its recomputed
FCS, so that the far end discards it. The same holds for a frame that a step
joins: the frame sent after the boundary is in progress from the step on, and
ends with a complemented FCS.

3.7 Impairment
--------------

When ``LANE_CTRL.impair`` is 1 the lane applies its rule chain from the active
program bank. Entry k (k below NUM_LANES) of each bank is the head of lane k's
chain. A rule has 256 bits, with word i of ``STAGE_DATA`` giving bits
[32i+31:32i].

=============  =================================================================
Bits           Field
=============  =================================================================
[65:0]         XOR mask, bit i XORed into block bit i ([1:0] the sync header,
               [65:2] the payload)
[66]           ``bad_fcs``: the eCPRI frame holding a hit block ends with a complemented FCS
[67]           ``last``: the chain's pass ends with this rule, and continues at its head
[73:68]        ``next``: index of the next rule in the chain, ignored when ``last`` is 1
[95:74]        reserved, 0
[119:96]       position value
[127:120]      reserved, 0
[151:128]      position mask, 1 for each position bit that is compared
[255:152]      reserved, 0
=============  =================================================================

The lane compares one rule at a time, the current rule, against each sent
block that is locked and has a synced position. The block hits when
(position XOR value) AND mask is zero. A hit XORs the XOR mask into the block
before the FCS and parity are recomputed, counts in ``LANE_HITS``, and makes
the next rule of the chain current. A hit of a rule with ``last`` = 1 completes
a pass. When ``LANE_PASSES`` is not zero and that many passes are complete,
the lane stops impairing until the chain restarts. A write of ``LANE_PASSES``
that raises the limit above the passes complete, or sets it to 0, resumes
impairing, and the count goes on.

The chain restarts at its head on a bank swap, on a wake, when
``LANE_CTRL.impair`` changes from 0 to 1, and after a core reset.

Rules are fetched from the program store ahead of their use. The rule after
the current one is ready when the current rule hits, and the one after that
is fetched only when the index of the rule before it is known. So two
consecutive rules may hit consecutive blocks, but rule j + 2 must hit at least
10 blocks after rule j. After a swap or restart the head rule is ready within
24 cycles, and its successor within 40.

Rules must be ordered so that each rule hits later in the stream than the one
before it. The mask must compare at least one position bit for a rule to be
useful, since a rule with a mask of zero hits every eligible block.

3.8 FCS recomputation (eCPRI)
-----------------------------

eCPRI lanes run at full rate, so each word follows the one before it by 2 or
3 cycles. With longer gaps the FCS of a frame that ends in a T0 to T3 block is
undefined.

An eCPRI frame starts with a start block (control, type 0x78, whose payload
bytes 1 to 7 carry preamble and SFD) and ends with a terminate block
(control, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF for T0 to T7,
carrying 0 to 7 data bytes in payload bytes 1 to 7). The data blocks between
them carry 8 bytes each. The frame's bytes are those data bytes, and its last
four bytes are the FCS.

Frame boundaries are found on blocks as they leave the delay line, before
impairment, and the CRC covers the bytes after impairment. The lane replaces
the FCS of each complete frame of at least 8 bytes by the
CRC-32 of IEEE 802.3 (initial value all ones, reflected, complemented, least
significant byte first) over all the frame's bytes before the FCS, computed
after impairment. The complement of that value is sent instead when a step
broke the frame (section 3.6) or a hit of a rule with ``bad_fcs`` fell on one
of its blocks from the start block to the block before the terminate block.
A frame that ends without a terminate block (a start block, an unlocked
block, a block with an invalid sync header or a control block of another type
before the terminate block) is sent as it is.

3.9 RS(528,514) parity (RS-FEC)
-------------------------------

A codeword is the 5,280 bits of blocks with index 0 to 79, bit 66b + i being
bit i of block b. Bits 0 to 5,139 carry 514 message symbols of 10 bits, bit
10j being the least significant bit of symbol m_j. Bits 5,140 to 5,279 carry
14 parity symbols, p_13 first.

The field is GF(2^10) with the primitive polynomial x^10 + x^3 + 1, and
alpha = x. The generator is g(x) = (x − alpha^0)(x − alpha^1) ... (x − alpha^13).
The parity is p(x) = m(x) x^14 mod g(x) with m(x) = m_0 x^513 + ... + m_513.

The lane replaces the parity of each codeword that it sends with the parity of
the message bits sent in it, after impairment. The computation starts afresh
at every block of index 0 and at the first block after a step. Message bits
of the codeword that were not sent since then count as zero. Blocks that are
unlocked or unsynced are sent as they are and do not enter the computation.

3.10 Latency and throughput
---------------------------

At zero delay (blocks 0, bits 0) and full rate a block leaves on ``tx_valid``
at most 16 cycles after the cycle in which ``rx_valid`` sampled the word
holding bit 0 of its sync header, at every lock offset. At any delay, the word
sent when block n is taken leaves within the same bound, counted from the word
holding bit 0 of block n's sync header. At lower rates the block waits for
the word that completes it, and the bound grows by the extra gap. Each lane
sustains the full rate of 25 words in every 66 cycles without dropping a word.

4 Parking and waking
====================

``LANE_CTRL.run`` parks a lane (0) or wakes it (1). All lanes are parked after
reset. A lane that parks stops, that is it stops accepting words and stops
sending them in the same cycle, within 64 cycles of the write's acknowledge,
and ``tx_valid`` stays low from then on. Every word sent up to that cycle is the word that the lane
would have sent without the park. The words that it took and had not sent, in
its pipeline and in its delay line, are discarded, and none of them is sent
after the wake. A hit on a discarded block may count in ``LANE_HITS``. Its
regional clock then stops, and its settings are held.

A lane that wakes accepts words again at most 64 cycles after the write's
acknowledge, and behaves as after reset: it hunts for lock, the delay line is
empty (blocks not taken since the wake leave as ``FILL``), its scrambler state
is zero, and its rule chain restarts at its head in the active bank. Its
counters are kept, also through a counter clear while it is parked. Settings
written while a lane is parked are applied from the first block after the wake,
with no step.

The lanes that the reload after a ``clk_core`` reset wakes (section 8) all wake
in the same ``clk_core`` cycle. Lanes with equal settings and equal received
words then send equal words in the same cycles, and their counters agree.

The shared region's clock stops when every lane is parked, no transfer from
clk_cfg is pending and no swap is armed. It restarts by itself for a register
access or an armed swap.

5 Timebase
==========

The timebase counts clk_ref cycles from 0 to 1,228,799 (10 ms). The cycle in
which it passes from 1,228,799 to 0 is a frame strobe. A ``ref_sync`` pulse
loads the count with ``TB_LOAD`` (values above 1,228,799 load 0) and is not a
strobe itself. The strobe arms nothing by itself. It counts in ``FRAME_COUNT``
and takes an armed bank swap. ``FRAME_COUNT`` counts a strobe within 6 clk_cfg
cycles, and a swap that it takes reaches the lanes within 64 clk_core cycles.

6 Registers
===========

6.1 Access protocol
-------------------

The master holds ``cfg_req`` high with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable until the cycle in which ``cfg_ack`` is high. ``cfg_ack``
is high for one cycle and carries ``cfg_rdata`` for a read. A cycle in which
``cfg_ack`` is high never starts an access, so the master may keep ``cfg_req``
high and present the next access in the following cycle. Accesses are done
one at a time, in order. ``cfg_rdata`` is 0 outside ``cfg_ack``, whatever
``cfg_addr`` holds.

A write is acknowledged once the register that it targets holds it. For a lane
register this is the clk_core copy, and for ``TB_LOAD`` the clk_ref copy. A
read of a clk_core register returns the value at one cycle between the request
and the acknowledge. An unmapped address reads 0 and ignores writes, and is
acknowledged. Reserved bits read 0.

The port serves reads of ``ID``, ``FRAME_COUNT`` and ``TB_LOAD``, unmapped
addresses, writes to read-only registers and reads of write-only registers
itself. Every other access needs clk_core and is acknowledged only after
clk_core has replied to it: reads of the lane registers, ``STATUS``,
``RULE_DATA`` and ``STAGE_INDEX``, and writes of the lane setting registers,
``COMMAND``, ``STAGE_DATA`` and ``STAGE_INDEX``. A ``TB_LOAD`` write needs
clk_ref in the same way.

Each access is done once and acknowledged once, also when a reset meets it,
provided the master holds the request until its acknowledge. There are two
exceptions. An access that a ``clk_cfg`` reset cut after clk_core did it is
done again when a frame strobe takes an armed swap before the access is
presented again, and a counter clear that such a reset cut clears again when
it is presented again. A master that gives an access up at a ``clk_cfg``
reset may start with any access after the release. Section 8.1 gives the
outcome of each reset for an access at each stage.

6.2 Register map
----------------

The global registers are listed in the following table. Addresses count 32-bit
words.

==========  ===============  ====  ===========  ==================================================
Address     Name             Type  Reset        Fields
==========  ===============  ====  ===========  ==================================================
0x0000      ``ID``           RO    0x494B_0N02  [31:16] 0x494B, [15:8] NUM_LANES,
                                                [7:0] revision, 2
0x0001      ``STATUS``       RO    see fields   [0] active bank (0 is A), [1] swap armed,
                                                [2] staging or commit write rejected (sticky),
                                                [3] core ready, [4] timebase ready,
                                                [5] shared clock stopped
0x0002      ``COMMAND``      WO    −            write 1 to: [0] swap now, [1] arm swap at the next
                                                frame strobe, [2] disarm, [3] clear the rejected
                                                flag, [4] clear the lane counters. Reads 0.
0x0003      ``TB_LOAD``      RW    0            [20:0] count loaded by ``ref_sync``
0x0004      ``FRAME_COUNT``  RO    0            [15:0] frame strobes since clk_cfg reset, wrapping
0x0008      ``STAGE_INDEX``  RW    0            [5:0] rule index for commit and read-back
0x0010+i    ``STAGE_DATAi``  WO    −            i = 0 to 7: word i of the staged rule. A write
                                                to ``STAGE_DATA7`` commits the staged rule to entry
                                                ``STAGE_INDEX`` of the inactive bank. Reads 0.
0x0018+i    ``RULE_DATAi``   RO    −            i = 0 to 7: word i of entry ``STAGE_INDEX`` of the
                                                inactive bank
==========  ===============  ====  ===========  ==================================================

The revision tells the releases apart: 0 for release 2.0, 1 for release 2.1
and 2 for release 3.0. It reads in the acknowledge of an ``ID`` read alone,
like every other bit.

``STATUS.core ready`` is 1 when the clk_core domain is out of reset and its
copy of the settings is loaded. ``STATUS.timebase ready`` is the same for
clk_ref. ``STATUS.shared clock stopped`` reads 0 in practice, since a read of
``STATUS`` restarts the shared clock, and is for the idle measurement.

Each lane k has 16 addresses from 0x0100 + 0x10k, listed in the following table.

==========  =================  ====  =====  ==================================================
Offset      Name               Type  Reset  Fields
==========  =================  ====  =====  ==================================================
0x0         ``LANE_CTRL``      RW    0      [0] run, [2:1] mode, [3] impair,
                                            [14:8] ``bf_blocks``
0x1         ``LANE_DELAY``     RW    0      [7:0] blocks, [14:8] bits, [21:16] phase
0x2         ``LANE_PASSES``    RW    0      [15:0] passes of the chain, 0 for no limit
0x8         ``LANE_STATUS``    RO    0x2    [0] locked, [1] parked, [2] step pending,
                                            [3] passes complete
0x9         ``LANE_BLOCKS``    RO    0      [31:0] words sent with ``tx_valid``, wrapping
0xA         ``LANE_GEARBOX``   RO    0      [15:0] words dropped by the gearbox rule, saturating
0xB         ``LANE_LOCKLOSS``  RO    0      [15:0] lock losses, saturating
0xC         ``LANE_HITS``      RO    0      [31:0] impairment hits, wrapping
==========  =================  ====  =====  ==================================================

The counters are cleared by a clk_core reset and by the counter clear
(section 6.4). Each counts its event within 16 clk_core cycles of the cycle in
which ``rx_valid`` sampled the word that caused it.

6.3 Program banks and swap
--------------------------

Two banks of 64 rules hold the impairment program. The lanes read the active
bank. The register port writes and reads back only the inactive bank, so a
register access and a lane fetch never meet on one macro.

A rule is staged by writes of ``STAGE_DATA0`` to ``STAGE_DATA6``, and any such
write marks the rule as staged. A write of ``STAGE_DATA7`` commits the staged
words with its own word 7 to entry ``STAGE_INDEX`` of the inactive bank. The
staged words and the mark stay after a commit, so one staged rule can be
committed to several entries. A clk_core reset clears the staged words and the
mark. A commit while no rule is marked as staged writes nothing, sets
``STATUS.rejected`` and is acknowledged.

A swap makes the inactive bank active. ``COMMAND.swap now`` swaps at once, and
``COMMAND.arm`` swaps at the next frame strobe. A swap is acknowledged (for
swap now) or taken (armed) in a cycle with no program write. It flushes every
lane's rules and restarts each chain at its head.

6.4 Counter clear
-----------------

A write of ``COMMAND`` with bit 4 set clears ``LANE_BLOCKS``,
``LANE_GEARBOX``, ``LANE_LOCKLOSS`` and ``LANE_HITS`` of every lane whose clock
runs, all in the same clk_core cycle. That cycle is the one in which clk_core
takes the command. It lies between the request and the acknowledge, and the
write is acknowledged after it. An event that would be counted in that cycle
is not counted, and every later event counts from 0. Given the 16-cycle bound
of section 6.2, an event whose word ``rx_valid`` sampled more than 16 cycles
before the request is cleared, and one whose word was sampled after the
acknowledge is counted. Either can happen to an event in between.

A parked lane's clock is stopped, so the lane keeps its counts through a
clear. This holds for a lane whose ``LANE_STATUS.parked`` reads 1 before the
clear is requested. A master that wants such a lane cleared wakes it first:
a lane whose wake was acknowledged before the clear is requested is cleared.

Bit 4 may be written alone or with the other command bits, and each bit then
acts as it does alone. Section 7 gives the one outcome in which they meet, and
section 8.1 the clear's exception to the repeat rule.

7 Where requests meet
=====================

The outcome of each case in which requests meet on one address or resource is
given in the following table.

============================================  ===============================================
Case                                          Outcome
============================================  ===============================================
Staging or commit write while a swap is       Acknowledged at once and discarded, and
armed                                         ``STATUS.rejected`` is set. ``COMMAND.disarm``
                                              or the swap ends the armed state.
Commit write, then swap now                   The port orders them. The commit is in the
                                              bank before the swap.
Swap now while armed                          One swap, at once. The armed state ends.
Several ``COMMAND`` bits in one write         Swap now wins over arm and ends the armed
                                              state. Disarm wins over arm. Clear of the
                                              rejected flag acts beside either, and the
                                              counter clear beside any of them.
Counter clear and swap now in one write       The counters clear in the cycle in which
(``COMMAND`` = 0x11)                          clk_core takes the command, and the lanes
                                              flush their rules one cycle later. Each
                                              lane's ``LANE_HITS`` can therefore count a
                                              hit of the old program on a block that
                                              reaches the impairment in the clear's cycle
                                              or the next. A lane takes its blocks at
                                              least two cycles apart, so this is one hit
                                              at most.
Counter clear while a counter counts          The event that would be counted in the
                                              clear's cycle is lost (section 6.4).
Counter clear while a lane is parked          The parked lane keeps its counts.
Arm while armed, disarm while not armed       No effect.
Frame strobe while armed, with a commit       The swap waits for the cycle after the macro
in its macro write cycle                      write. The commit was acknowledged before the
                                              arm, so it lies in the bank that becomes active.
Lane fetch and register access                Never on one macro (section 6.3).
Read of a status counter while it counts      The value at one cycle between request and
                                              acknowledge. The order is free.
Delay setting written while a step is         The newer setting replaces the pending one.
pending
Setting written while the lane is parked      Held, and applied from the wake with no step.
Swap while a lane is parked                   The lane restarts at its head in the new
                                              active bank when it wakes.
Two writes to one register                    In port order. The later value stands.
``ref_sync`` in the cycle of a frame strobe   The load wins and no strobe is made.
``TB_LOAD`` write and ``ref_sync`` together   The pulse loads the value held in clk_ref in
                                              its cycle. The order is free.
============================================  ===============================================

8 Resets
========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset of one domain changes only that domain's state. No
port accepts a transfer while the logic behind it is in reset. The outcome of
each reset alone is given in the following table.

===============  ==============================================================================
Reset            Outcome
===============  ==============================================================================
``rst_core_n``   Every lane parks at once (``tx_valid`` low within 4 cycles of the reset's
                 assertion, received words ignored), and all clk_core state returns to reset:
                 locks, delay lines, counters, rule chains, the staged rule and its mark, the
                 active bank (A), the armed swap and ``STATUS.rejected``. The program banks keep
                 their contents. The register port clears ``STAGE_INDEX`` in the cycle in which
                 it sees the reset. After the release the clk_core copy of every lane setting
                 is loaded again from clk_cfg, and the register port acknowledges no access
                 that needs clk_core (section 6.1) until that is done. An access that was in
                 progress when the port saw the reset is
                 completed after the reload. Lanes with ``run`` = 1 then wake, and accept
                 words at most 64 cycles after the reload is done.
``rst_cfg_n``    The register port acknowledges nothing during the reset. The clk_cfg copies of
                 the lane settings and of ``TB_LOAD`` are then loaded again from clk_core and
                 clk_ref, and no access is acknowledged until that is done. ``FRAME_COUNT`` is
                 cleared and ``STAGE_INDEX`` keeps its value. Lanes, program and timebase run on
                 unchanged.
``rst_ref_n``    The timebase stops at 0 and makes no strobe. After the release the clk_ref copy
                 of ``TB_LOAD`` is loaded again from clk_cfg, counting starts from 0, and a
                 ``TB_LOAD`` write is not acknowledged until the reload is done. The reset makes
                 no frame strobe.
===============  ==============================================================================

The register port's first acknowledge after power-up comes at most 4 us after
the last reset is released, and a reload after a clk_core reset takes about
1,800 clk_core cycles. A frame strobe made in the last 2 clk_ref cycles before
a clk_ref reset can be lost with it.

The register port sees a clk_core or clk_ref reset at the second rising
clk_cfg edge after the first rising edge of that domain's clock in the reset.
An acknowledge up to that edge belongs to an access that was done before the
reset, and the reset acts on its result as on any earlier one (a swap so
acknowledged is undone when the active bank returns to A). After that edge
no access that needs the domain is acknowledged until the reset is released
and the reload is done. An access that needs clk_core and reaches it after the
reset asserted, also one presented after a short reset was released but before
the port saw it, is dropped by clk_core and sent again after the reload.

A reset never invents or replays a transfer between domains: after any reset,
however short, the domains resume with every earlier transfer taken exactly
once. A transfer that a clk_core or clk_ref reset cut is sent again from the
clk_cfg side after the reload, and one that a clk_cfg reset cut after
clk_core did it is recognized there as a repeat when the master presents it
again (section 8.1).

8.1 Accesses that a reset meets
-------------------------------

An access passes three stages: *waiting* (the port has not sent it to the
domain that holds its register, or the port serves it itself), *sent* (sent,
and its acknowledge not yet given) and *acknowledged*. The following table
gives the outcome of each reset alone for an access whose request is high
when the reset asserts. In every case the access is done once and
acknowledged once, provided the master holds the request until its
acknowledge, except after a frame strobe as given below the table.

===============  ============  =================================================================
Reset            Stage         Outcome
===============  ============  =================================================================
``rst_cfg_n``    waiting       Nothing is acknowledged during the reset. After the release and
                               the read-back, the access is done and acknowledged, or
                               acknowledged as a repeat when it is one (below).
``rst_cfg_n``    sent          If clk_core had not done the access when the reset reached it,
                               the access is done after the release and the read-back. If
                               clk_core did it, the access presented again is a repeat (below)
                               and is acknowledged without being done again, unless a frame
                               strobe took an armed swap in between. A counter clear in it
                               clears again. A ``TB_LOAD`` write is written again, which
                               leaves the clk_ref copy as it was.
``rst_cfg_n``    acknowledged  Done before the reset. An acknowledge that rose at the last
                               clk_cfg edge before the reset took effect is still high in the
                               reset's first cycle and counts as given before the reset. The
                               first access after the release is done, also when it equals
                               this one.
``rst_core_n``   waiting       An access that needs clk_core (section 6.1) is held until the
                               reload is done, then done on the state that the reset left, and
                               acknowledged. Other accesses go on.
``rst_core_n``   sent          The port sees the reset (section 8), drops the transfer and sends
                               it again after the reload. It is done once, on the state that
                               the reset left. A swap makes bank B active, an arm arms, a clear
                               of ``STATUS.rejected`` finds it clear, a counter clear finds the
                               counters cleared by the reset, and a commit finds no staged
                               rule, so it writes nothing, sets ``STATUS.rejected`` and is
                               acknowledged. What clk_core did with the access before the
                               reset is undone by the reset, except that the program banks keep
                               their contents. A commit that clk_core did before the reset
                               therefore stays in its entry.
``rst_core_n``   acknowledged  Done before the port saw the reset, and undone by the reset like
                               any earlier result (a swap so acknowledged is undone when the
                               active bank returns to A). The edge rule of section 8 applies.
``rst_ref_n``    waiting       A ``TB_LOAD`` write is held until the reload of the clk_ref copy
                               is done, then written and acknowledged. Other accesses go on.
``rst_ref_n``    sent          A ``TB_LOAD`` write is dropped and written again after the
                               reload, so that the clk_ref copy ends with its value.
``rst_ref_n``    acknowledged  Done. The reload gives clk_ref the value again.
===============  ============  =================================================================

The port cannot tell an access that the master presents again after a
clk_cfg reset from a new one. clk_core therefore keeps a record of the last
port access that it did (its kind, address, ``STAGE_INDEX`` value and write
data), which the read-back does not change. It takes an access as a repeat
when all of the following hold, and does every other access:

* The port sent its last access to clk_core before a clk_cfg reset, the reset
  cut that access, and no access has been acknowledged since. The access is
  therefore the first after the release. An access that the port serves
  itself, such as a read of ``ID``, is acknowledged and so ends this
  condition.
* clk_core did the recorded access, and its acknowledge was never given.
* The access equals the record in kind, address, ``STAGE_INDEX`` and write
  data.
* clk_core has not dropped the record. It drops the record when a frame
  strobe takes an armed swap after the recorded access, and a clk_core reset
  clears it. The access's own swap does not drop it.

A repeated write is done as a read of its address, which changes nothing,
and acknowledged. A repeated read is done like any read.

The counter clear is the one exception to this rule. A clear means something
only at the time of its acknowledge, so a write of ``COMMAND`` with bit 4 set
clears the counters also when it is taken as a repeat, in one cycle after the
read-back (section 6.4). The other bits of that write keep the rule: a swap
now, arm, disarm or clear of ``STATUS.rejected`` in it is not done again.

The outcome of the first access after the release is given in the
following table. It is the same for a master that holds the cut access
through the reset and for one that gives it up, which does not know whether
the access was done.

=============================================  =====================================================
First access after the release                 Outcome
=============================================  =====================================================
the cut access, which clk_core had not done    Done and acknowledged.
the cut access, which clk_core did             Acknowledged without being done again,
                                               except that a counter clear in it clears
                                               again.
the cut access, which clk_core did, when a     Done again. An arm arms a new swap, and a staging or
frame strobe took an armed swap after it       commit write that was refused while the swap was
                                               armed is taken.
any other access (the master gave the cut      Done and acknowledged.
access up)
=============================================  =====================================================

Any access after the first is done. A reset that cut the last access before
clk_core took it up leaves the record on the access that clk_core did before
that one. If that earlier access was never acknowledged either, because an
earlier clk_cfg reset cut it, an access equal to it that the master presents
first is taken as its repeat.

A clk_core reset clears the staged rule, its mark and ``STAGE_INDEX``
(sections 6.3 and 8). A staging write that the reset cut or held is done
after the reload and marks the rule as staged, while the words that were
staged before the reset stay zero. A master that commits a rule after such a
reset therefore writes ``STAGE_INDEX`` and ``STAGE_DATA0`` to
``STAGE_DATA6`` again first. The master learns of the reset from the system
that gave it, and sees ``STATUS.core ready`` at 0 until the reload is done.

An access presented in the first clk_cfg cycle after a release follows the
same rules: after ``rst_cfg_n`` it is acknowledged only once the read-back is
done; after ``rst_core_n`` an access that needs clk_core only once the reload
is done; after ``rst_ref_n`` a ``TB_LOAD`` write only once its reload is done,
while other accesses go on.

9 Differences of releases 2.0 and 2.1
=====================================

Releases 2.0 and 2.1 have the same ports and registers, and behave as given
here except for the items in the following table.

==============================  ==========================  ==========================
Item                            Release 2.0                 Release 2.1
==============================  ==========================  ==========================
``ID`` [7:0]                    Reads 0.                    Reads 1.
``COMMAND`` bit 4               Does nothing. A write acts  As in section 6.4.
                                on bits [3:0] alone.
Lane counters                   Cleared by a clk_core       As in section 6.2.
                                reset alone.
``STAGE_INDEX`` write or lane   Can be acknowledged before  As release 2.0.
setting read presented right    the reload, and the write
after a short clk_core reset    is then lost.
Step back past positions        Can leave positions         As release 2.0.
re-based by an earlier step     unsynced until the next
                                start block.
Reset of clk_cfg or clk_ref     Can repeat the last access  As release 2.0.
reaching its flops on two       to clk_core or make a
edges                           frame strobe.
==============================  ==========================  ==========================
