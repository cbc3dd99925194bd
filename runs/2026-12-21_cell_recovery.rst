.. ===========================================================================
.. 2026-12-21_cell_recovery.rst: cells and power of release 1.1
.. ===========================================================================

==============================================
Cell and power recovery for release 1.1
==============================================

1 Cause
=======

Release 1.0 was signed off with six lanes and 72,206 cells at synthesis,
31% above the top of the specification's estimate of 45,000 to 55,000. The
record "First synthesis and the lane count" named two causes: an inverter
behind most flops and a synchronous clear on every flop, and in the
re-encoder four candidate CRCs and a separate parity cone for block 77. The
RTL was reopened for those causes. The census of the release netlist,
synthesized again from a clean checkout of commit 7c0120a, is given in the
following table by cell kind (drive strengths and threshold flavours
together).

=========  =======  =======
Kind       1.0      1.1
=========  =======  =======
INV        16,227   13,521
DFFHQN     13,422   12,966
AO32       12,464   11,423
XOR2       5,434    5,445
AND2       2,478    1,829
OR2        2,144    1,252
AO332      2,074    2,372
FA         1,650    824
all cells  72,206   63,666
=========  =======  =======

The sign-off size check counts 72,192 and 63,652 cells in the same netlists
(its figure ``synth_cells``).

The register kinds are read from the register names that synthesis writes
(a load enable, a synchronous clear, both or neither). They are given in
the following table.

=================  ======  ======
Register kind      1.0     1.1
=================  ======  ======
plain              64      3,795
enable             310     2,764
clear              4,570   2,741
clear and enable   8,478   3,666
asynchronous       6       6
all registers      13,428  12,972
=================  ======  ======

The only ASAP7 flop with a scan twin, DFFHQNx1, has an inverted output
alone. In small synthesis runs of a 32-bit register with the project's
script, a plain register mapped to the flop alone, because synthesis took
the inversion into the XOR gates behind it. A register with a load enable
mapped to the flop, an AO32 for the hold multiplexer and an inverter,
because the hold feedback needs the stored value, which the flop gives
only through an inverter. A clear alone cost about one cell a bit. In the
release netlist 10,674 of the 13,422 flops drive an inverter; in release
1.1, 9,590 of 12,966, and 1,863 of the 3,795 plain registers, whose readers
are multiplexer data inputs or unit ports that need the true value.

2 Register rule
===============

Every register group was judged by the rule that the plan now states in
its section on resets. A register keeps its clear where the interface
specification gives a value after reset at a port or in a register, or
where control reads it before it is first written. A register whose
content is qualified by a valid bit or a state takes none, and it loads in
every cycle unless a later cycle reads the held value. The main groups
and their outcome are listed in the following table, for one lane.

============================================  =====  ========================  ==========================================
Group                                         Bits   1.0 to 1.1                Reason
============================================  =====  ========================  ==========================================
aligner receive, slip and block words         199    clear to plain            read only beside their valid bits
aligner last word, descrambler history        124    clear and enable to       no value after reset is specified; the
                                                     enable                    next block reads the held word
impairment rule slots                         232    clear and enable to       read only while the slot is valid; later
                                                     enable                    blocks read the held rule
impairment output fields                      91     clear to plain            read only with the output valid
delay read block, addresses, target copy      106    clear and enable to       the macro output holds until the next
                                                     plain                     read; read in the cycle after the load
delay step direction, distance, divider       24     removed                   taken from one subtraction and the jump
                                                                               registers
re-encoder output, prefixes, stage fields     191    clear to plain            read only beside the stage valid bits
re-encoder running CRC                        32     clear and enable to       reloads every cycle from a chain whose
                                                     plain                     inputs hold between blocks
re-encoder RS carry                           26     removed                   the block register holds the previous
                                                                               block's rear bits
lane counters                                 96     clear and enable to       the event is the carry in; the counters
                                                     clear                     keep their reset value
shifter output and last block                 211    kept                      the transmit table of the interface
                                                                               specification gives them while stopped
============================================  =====  ========================  ==========================================

In the shared region the program fetch fields, the read-back bank select
and the request decode lost their clears. The staged rule, both copies of
the lane settings, ``cfg_rdata`` and the registers named by the crossing
list kept theirs, since the register map gives their values after reset.

3 Attempts on the cell count
============================

3.1 Register rule and unit structure
------------------------------------

The register rule and the following changes of structure brought the
block from 72,206 to 63,768 cells. The FCS engine takes bytes 0 to 3 of an
arriving block and the stage-1 bytes in the other cycles through one byte
chain, and one select, complement and placement serves the T4 to T7
endings now and the T0 to T3 endings next. A shared cone for block 77 was
tried and dropped, because it put the index decode into the output path
and cost 35 cells a lane and 32 ps. The aligner keeps the RS-FEC codeword
index in its block counter, so the position decode, which no reader used
in RS-FEC lock, went (about 150 cells a lane). The delay line's macros
hold the complement of each word, which takes away 66 inverters a lane in
front of them. The counts by unit are given in the following table, per
lane for the lane units.

==================  =======  =======
Unit                1.0      1.1
==================  =======  =======
aligner             1,916    1,651
lane control        469      423
delay line          1,300    1,019
impairment          1,434    1,258
re-encoder          4,612    4,047
shifter             907      904
shared cdc          873      677
shared clocks       40       41
shared program      1,516    1,377
shared regs         1,535    1,254
shared settings     1,621    1,598
shared timebase     132      120
top level           2,664    2,783
all cells           72,206   63,666
==================  =======  =======

The last figure includes the second attempt's one adopted setting.
Synthesis draws cells afresh after any change of the text, and a unit
that was not changed moved by up to 150 cells between runs, so single
figures of under about 2% are not significant.

3.2 Synthesis settings
----------------------

The synthesis script was run on the RTL of section 3.1 with the following
settings, one at a time. Only the named reset ports were kept. With fewer
clears, synthesis no longer found the reset ports by their use and named
every register plain, so the ports are now named.

============================================  =======  ==================================
Setting                                       Cells    Outcome
============================================  =======  ==================================
as released                                   63,768   reference
reset ports named                             63,666   kept
goal of area                                  63,741   no gain
xp cells allowed (AOI, OAI, NAND, NOR)        63,885   inverters 9,729, AO32 1,141, no gain
free register policy                          62,706   joins 342 equal registers, which
                                                       breaks the register pairing of the
                                                       sign-off rtl check, not kept
units not kept apart (on the 1.0 RTL)         71,555   -651 against 72,206, and the cells
                                                       lose their unit names, not kept
============================================  =======  ==================================

3.3 Unit boundaries
-------------------

At the top level stand 2,173 inverters, each between a register that
drives a unit output and its readers, since a kept unit's port carries the
true value. Of them, 471 drive block outputs, about 1,150 also serve as
the hold feedback of their own register, and 552 carry the impairment
unit's output fields to the re-encoder, where about 290 (48 a lane) are
undone again on the output word, index, valid and step. Moving the impairment output register into the
re-encoder would save those 290 cells (0.5%) and was not made for this
release. Storing a register's complement was tried on the program store's
data rule (6 cells saved) and on the rule slots (no change); only the
delay line's macro words gained (section 3.1).

3.4 Lane count
--------------

The following table gives the count at six, seven and eight lanes with
the release 1.1 RTL and script. Six lanes stay nearest 50,000, so the
floorplan keeps six.

=====  ======  =========
Lanes  Cells   Registers
=====  ======  =========
6      63,666  12,972
7      73,961  14,976
8      83,368  16,980
=====  ======  =========

3.5 Outcome
-----------

The cell goal of 55,000 is missed by 8,666 cells (16%), and it is listed
as open. What limits it is the holding registers: 6,430 register bits
keep a load enable, because a later cycle reads their value (rule slots,
block and history words, settings, staging), and each costs a hold
multiplexer and an inverter on top of the flop. The 66-position bit slip,
the 0 to 65-bit shifter and the RS and FCS networks are the function.

4 Power
=======

Workload standard-cell power at TT was measured as in plan section 8,
with activity from gate-level runs of the bench. The release layout was
built again from commit 7c0120a for a breakdown, which gave 37.46 mW, the
release figure. Of that, the flops take 19.67 mW, the clock network 7.01
mW and the other logic 10.77 mW. A flop that holds its value draws about
1.32 uW through its clock pin at 1.03125 GHz, and the 13,422 flops draw
about 17.7 mW before any data moves, so the clock pins and the tree take
about two thirds of the workload's standard-cell power. In the workload
every lane runs, and every regional gate is open.

The attempts on power are given in the following table, each against the
release layout at the same stage.

=============================================  ===========  ==========  ==========
Attempt                                        Stage        1.0 mW      1.1 mW
=============================================  ===========  ==========  ==========
register rule, released flow (RTL of 64,992    final        37.46       37.53
cells)
register rule, released flow (final RTL)       clock tree   37.06       37.13
no buffers kept from timing-driven placement   clock tree   37.06       36.23
leaf clusters of 50 registers, not 30          clock tree   37.06       36.02
leaf clusters of 50 registers, not 30          final        37.46       36.31
=============================================  ===========  ==========  ==========

The cells that the register rule removed were mostly the hold multiplexers
and inverters of registers that rarely change, and the plain registers
now load in every cycle. Timing-driven placement had kept 11,297 repair
buffers in the release layout, which drew 3.26 mW. Without them, clock
tree repair inserted 2,231 and met setup with 41.1 ps to spare, but
detailed routing left 56 spacing faults and shorts on M4 and M6 around
the shared column (x = 143 to 146 um), and the flow stopped. That setting
was therefore not adopted for this release. Leaf clusters of 50 registers
in place of 30 took the clock network from 7.66 to 6.57 mW at the clock
stage, and the full layout met every clock target with an insertion of at
most 312.3 ps at SS, so that setting was adopted. The engines of modes that a
lane does not run (the FCS engine on CPRI and RS-FEC lanes, the RS engine
on the others) draw 0.24 to 0.35 mW a lane through their flops' clock
pins, which only a clock gate of their own would save, and this job adds
no clock gates.

The release run measured 36.633 mW (section 6), 2.2% below release 1.0.
The target of 10% is missed and listed as open. Idle standard-cell power
rose from 0.530 to 1.351 mW (3.69% of the workload's, limit 15%), because
the program fetch fields and the status select, which lost their holds, now
follow the register port's traffic in the shared region.

5 Layout and sign-off runs
==========================

Each run in the following table is ``make signoff`` from a clean checkout
of its commit, with its own build folder. Run so6 ran the flow and the
sign-off checks up to routing at commit 79b1eb8, all passing but the
mutation draw, and was stopped when the floorplan check failed on a trial
layout with the same macro columns: at the M5 pitch of 5.4 um the macros of
lanes 1 and 2 had one strap of each supply. The pitch became 4.32 um, and the leaf
clusters 50 registers, before run so7.

=====  =======  =========  ================================  ======  ======  =======  ===========
Run    Commit   Flags      Verdict                           Setup   Hold    Power    Own checks
=====  =======  =========  ================================  ======  ======  =======  ===========
so6    79b1eb8  --record   stopped after routing             -       -       -        not run
so7    88f334b  --record   FAIL: 26 passed, mutants error,   +50.9   +10.3   87.03    all passed
                           goals open
so8    04f57d9  --release  FAIL: 27 passed, mutants and      +50.9   +10.3   87.03    all passed
                           goals open but not allowed
=====  =======  =========  ================================  ======  ======  =======  ===========

Setup is the worst at SS and hold the worst at FF, in ps, and power is the
sign-off command's workload power at TT with the macros, in mW. The
mutation check of run so7 stopped at its start, since a bench script it had
just written could not be started (``Text file busy``). ``signoff run
--only mutants --record`` in the same checkout then ran the draw: 25 of 30
caught against the bar of 26, and 19 of 20 in control logic, which the
check lists as open. It gave no figure to the record. The goals check
lists the cell goal as open:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail synth_cells: 63652 (at most 55000) [open: 63,666 cells at six lanes, ...]

The release run so8 built the same final layout as so7 (equal checksums of
6_final.def and 6_final.odb), and its record check held all 21 figures to
those of so7. Under the release bars the two open items fail, so its last
lines read:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail synth_cells: 63652 (at most 55000) [open: 63,652 cells at six lanes ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL inkster_fhi (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore not signed off. Every other check passed in both
runs, and the project's own checks passed in both calls. The CI entry point
(.ci/run with an empty HOME) passed all 9 of its steps on commit 04f57d9,
with the mutation draw counted as open.

6 Before and after
==================

The figures of release 1.0 (run so5) and release 1.1 (run so8) are given
in the following table.

=====================================  ====================  ====================
Figure                                 1.0, so5              1.1, so8
=====================================  ====================  ====================
cells at synthesis (size check)        72,192                63,652
registers                              13,428                12,972
die                                    265.68 x 132.84 um    259.200 x 129.624 um
die area                               35,292.9 um2          33,598.5 um2
utilization, first floorplan / final   54.0% / 58.1%         53.9% / 58.0%
worst setup, SS                        +49.8 ps              +50.9 ps
worst hold, FF                         +9.3 ps               +10.3 ps
``clk_core`` insertion, SS             327.6 ps              314.1 ps
skew over all sinks, SS                43.1 ps               40.3 ps
static IR drop, VDD / VSS              1.99% / 2.06%         1.78% / 1.96%
workload standard-cell power, TT       37.455 mW             36.633 mW
idle standard-cell power, TT           0.530 mW (1.41%)      1.351 mW (3.69%)
workload power with macros             87.35 mW              87.03 mW
routed wire                            1,113,120 um          1,028,794 um
mutation draws, all / control          27 of 30, 20 of 20    25 of 30, 19 of 20
coverage, lines / branches             99.4% / 98.2%         99.7% / 98.9%
=====================================  ====================  ====================

7 Open and unchecked
====================

* The cell goal and the power target are missed (sections 3.5 and 4).
* The default mutation draw catches 25 of 30 under the released bench,
  against the bar of 26. Survivors 12 and 19 hold the shared and a lane
  gate's enable open, which only the power checks see; 24 and 27 are
  equivalent (a fill bit beyond the 132-bit slip window, and the choice
  between equal offset copies); 10 changes the re-encoder block register's
  reset value, which no port shows since the shifter holds ``tx_data`` at 0
  from a reset until the first word. That clear therefore serves no
  function any more; it was found by the draw and left as it is in this
  release.
* The bench is the released one. A change of ``data_ok`` in the delay
  line that ignores the fill check of a new read address at a landing
  passes all twelve runs; the gap is there in release 1.0 too.
* Two changes rest on a lane's mode staying fixed while the lane is awake:
  the RS carry taken from the block register and the codeword index in the
  aligner's block counter. The reference model reports such a change as a
  bench error, so no run makes one, and the interface specification now
  states that the mode and ``bf_blocks`` are written while the lane is
  parked.
* The claim that a stale descrambler history only ever reaches blocks that
  leave as ``FILL`` rests on reasoning (lock needs 64 valid headers). No
  run targets it.
* The impairment output fields other than the valid bit are no longer 0
  while a lane is stopped. The re-encoder reads them only with the valid
  bit. The aligner, shifter and re-encoder changes were also compared
  with release 1.0 cycle by cycle over the twelve bench runs, at the block
  ports and at the re-encoder's ports, by a monitor that is not part of
  the repository, and no difference was seen; the other units rest on the
  bench alone.
