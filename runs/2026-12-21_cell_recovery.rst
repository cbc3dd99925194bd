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
together), beside the netlist after the register rule (sections 3.1 and
3.2) and the final netlist of release 1.1 (section 3.4).

=========  =======  ===========  ==========
Kind       1.0      1.1, rule    1.1, final
=========  =======  ===========  ==========
INV        16,227   13,521       11,649
DFFHQN     13,422   12,966       12,966
AO32       12,464   11,423       10,678
XOR2       5,434    5,445        5,972
XNOR2      1,754    2,488        2,194
AND2       2,478    1,829        1,679
OR2        2,144    1,252        1,870
AO332      2,074    2,372        2,041
FA         1,650    824          991
all cells  72,206   63,666       62,012
=========  =======  ===========  ==========

The sign-off size check counts 72,192, 63,652 and 61,998 cells in
the same netlists (its figure ``synth_cells``).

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
release netlist 10,674 of the 13,422 flops drive an inverter; after the
register rule 9,590 of 12,966, and 1,863 of the 3,795 plain registers,
whose readers are multiplexer data inputs or unit ports that need the true
value; in the final netlist 7,413 (section 3.4).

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

==================  =======  =========  ==========
Unit                1.0      1.1, rule  1.1, final
==================  =======  =========  ==========
aligner             1,916    1,651      1,670
lane control        469      423        441
delay line          1,300    1,019      1,033
impairment          1,434    1,258      1,268
re-encoder          4,612    4,047      3,933
shifter             907      904        915
shared cdc          873      677        744
shared clocks       40       41         41
shared program      1,516    1,377      1,252
shared regs         1,535    1,254      1,253
shared settings     1,621    1,598      1,529
shared timebase     132      120        120
top level           2,664    2,783      1,514
all cells           72,206   63,666     62,012
==================  =======  =========  ==========

The 1.1 rule column includes the second attempt's one adopted setting,
and the final column the stored sense of section 3.4.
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

At the top level of the netlist of section 3.1 stand 2,173 inverters,
each between a register that drives a unit output and its readers, since a
kept unit's port carries the true value. Of them, 471 drive block outputs,
about 1,150 also serve as the hold feedback of their own register, and 552
carry the impairment unit's output fields to the re-encoder, where about
290 (48 a lane) are undone again on the output word, index, valid and
step. Moving the impairment output register into the re-encoder was
considered for those 290 cells (0.5%). Storing the unit outputs as their
complement (section 3.4) took out most of these inverters instead, without
moving a register between units.

3.4 Stored sense at unit outputs
--------------------------------

The units stay apart in synthesis, so a unit's output port carries the
true value of the register behind it, and the flop gives that value only
through an inverter. A scan of the 1.1 netlist of section 3.1 found 2,683
inverters that a flop drives and whose output leaves the flop's unit. A
register that stores the complement of its value (``out_data_n <=
~next``, read as ``~out_data_n``) lets the flop's inverted output drive the
port, and the inversion at its input goes into the logic in front of it.
Each register group was changed and counted on its own, and a change was
kept only where the total and the top level both fell. The groups are
given in the following table, each against the count before it.

============================================  ============  ==================  ======
Group                                         Bits          Cells               Kept
============================================  ============  ==================  ======
impairment output fields                      92 a lane     63,666 to 63,100    yes
re-encoder output word                        66 a lane     63,666 to 63,160    yes
re-encoder output phase and valid             7 a lane      63,160 to 62,944    yes
shifter ``tx_data``                           66 a lane     63,666 to 63,244    yes
shifter ``tx_phase``                          6 a lane      63,244 to 63,231    yes
lane counters                                 96 a lane     63,231 to 63,077    yes
delay line applied shift and phase            13 a lane     62,944 to 62,878    yes
delay line step flag and ``synced``           2 a lane      62,878 to 62,845    yes
broadcast register and its valid              121           63,666 to 63,535    yes
``cfg_ack`` and ``cfg_rdata``                 33            63,535 to 63,247    yes
impairment rule slots (held inside the unit)  232 a lane    +497                no
lane settings copy (held)                     288           +260 to +570        no
delay line position and target fields         45 a lane     +113 to +597        no
re-encoder output shift                       7 a lane      +66                 no
single event and valid bits                   1 each        +93 to +510         no
============================================  ============  ==================  ======

All kept groups together gave 62,012 cells, with 1,514 at the top level
in place of 2,783 and 1,106 boundary inverters left. Registers that hold
their value lost by the change, because the hold feedback needs the
stored value, which is now on the other side of the flop. The platform's
small xp cells, which the synthesis script bars, were also allowed in one
run. The hold multiplexers then became single OAI22 cells for some groups,
but the block gave 63,429 cells against 63,666, within the spread of a
redraw, and the bar stayed.

The netlist of the new RTL was proved equal to the RTL before the change
by the equivalence checker, with registers matched freely in place of by
name, in a run outside the repository. The same run failed on a copy of
that netlist in which two flops' data inputs were swapped. The sign-off
``equiv`` and ``rtl`` checks compare the netlist with the new RTL.

3.5 Lane count
--------------

The following table gives the count at six, seven and eight lanes with
the final RTL and script. Six lanes stay nearest 50,000, so the floorplan
keeps six.

=====  ======  =========
Lanes  Cells   Registers
=====  ======  =========
6      62,012  12,972
7      71,765  14,976
8      81,320  16,980
=====  ======  =========

3.6 Outcome
-----------

The cell goal of 55,000 is missed by about 7,000 cells (13%), and it is
listed as open. What limits it is the holding registers: 6,430 register
bits keep a load enable, because a later cycle reads their value (rule
slots, block and history words, settings, staging), and each costs a hold
multiplexer and an inverter on top of the flop. In the final netlist
7,413 of the 12,966 flops still drive an inverter, most of them for that
feedback. The 66-position bit slip, the 0 to 65-bit shifter and the RS
and FCS networks are the function.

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

==============================================  ===========  ==========  ==========
Attempt                                         Stage        1.0 mW      1.1 mW
==============================================  ===========  ==========  ==========
register rule, RTL of 64,992 cells              final        37.46       37.53
register rule, RTL of 63,652 cells              clock tree   37.06       37.13
no buffers kept from timing-driven placement    clock tree   37.06       36.23
leaf clusters of 50 registers, not 30           clock tree   37.06       36.02
leaf clusters of 50 registers, not 30           final        37.46       36.31
unit outputs stored as complement (final RTL)   final        37.46       36.48
no kept placement buffers, final RTL            final        37.46       36.73
==============================================  ===========  ==========  ==========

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

The earlier candidate's release run so8 measured 36.633 mW, and the final
RTL's runs so9 and so10 measured 36.476 mW (section 6), 2.6% below
release 1.0. Storing the unit outputs as their complement took 1,914
inverters out of the final layout, and repair sized 132 more flops up to
SDFHx2, which now drive the unit ports. At the final RTL the layout
without kept placement buffers routed clean, but repair then sized 933
more flops up, and it took 36.730 mW, so it was not adopted. The target
of 10% is missed and listed as open. Idle standard-cell power rose from
0.530 to 1.190 mW (3.26% of the workload's, limit 15%), because the
program fetch fields and the status select, which lost their holds, now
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
so9    8973ca5  --record   FAIL: 26 passed, stale mutants    +30.6   +5.7    86.77    all passed
                           row, goals open
so10   adbbfe2  --release  FAIL: 28 passed, goals open but   +30.6   +5.7    86.77    all passed
                           not allowed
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

The earlier candidate was therefore not signed off. Every other check
passed in both runs, and the project's own checks passed in both calls.
The CI entry point (.ci/run with an empty HOME)
passed all 9 of its steps on commit 04f57d9, with the mutation draw
counted as open.

Runs so9 and so10 judged the final RTL of section 3.4. Run so9 recorded
the figures at commit 8973ca5. Its mutation draw caught 27 of 30, so the
check failed only on the pending row of the draw, which no longer had a
miss to cover:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1452 s
           fail pending/all: nothing fails under the pending row inkster_fhi:mutants:all: remove the row
   OPEN  goals        4 of 5 items passed, 0 s
           fail synth_cells: 61998 (at most 55000) [open: ...]
   SIGNOFF FAIL inkster_fhi (not signed off): 26 passed; failed: mutants; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit adbbfe2 holds so9's figures and the pending list without the
draw's row. Run so10 ran the release bars at that commit and built the
same final layout as so9 (equal checksums of 6_final.def and
6_final.odb). Its record check held all 21 figures to those of so9, and
the cell goal is the only check that failed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1466 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail synth_cells: 61998 (at most 55000) [open: 61,998 cells at six lanes ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL inkster_fhi (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore not signed off. The project's own checks passed
in the same call, and the CI entry point (.ci/run with an empty HOME)
passed all 9 of its steps on commit dca1825, which adds only documents to
the release commit.

6 Before and after
==================

The figures of release 1.0 (run so5), the earlier 1.1 candidate (run so8)
and release 1.1 (run so10) are given in the following table.

=====================================  ====================  ====================  ====================
Figure                                 1.0, so5              1.1 candidate, so8    1.1, so10
=====================================  ====================  ====================  ====================
cells at synthesis (size check)        72,192                63,652                61,998
registers                              13,428                12,972                12,972
die                                    265.68 x 132.84 um    259.200 x 129.624 um  259.200 x 129.624 um
die area                               35,292.9 um2          33,598.5 um2          33,598.5 um2
utilization, first floorplan / final   54.0% / 58.1%         53.9% / 58.0%         53.7% / 57.7%
worst setup, SS                        +49.8 ps              +50.9 ps              +30.6 ps
worst hold, FF                         +9.3 ps               +10.3 ps              +5.7 ps
``clk_core`` insertion, SS             327.6 ps              314.1 ps              314.7 ps
skew over all sinks, SS                43.1 ps               40.3 ps               39.7 ps
static IR drop, VDD / VSS              1.99% / 2.06%         1.78% / 1.96%         1.79% / 1.95%
workload standard-cell power, TT       37.455 mW             36.633 mW             36.476 mW
idle standard-cell power, TT           0.530 mW (1.41%)      1.351 mW (3.69%)      1.190 mW (3.26%)
workload power with macros             87.35 mW              87.03 mW              86.77 mW
routed wire                            1,113,120 um          1,028,794 um          948,611 um
mutation draws, all / control          27 of 30, 20 of 20    25 of 30, 19 of 20    27 of 30, 19 of 20
coverage, lines / branches             99.4% / 98.2%         99.7% / 98.9%         99.7% / 98.9%
=====================================  ====================  ====================  ====================

The worst hold slack of run so10 (+5.7 ps) is in the shift mode at FF;
in the functional mode it is +8.6 ps.

7 Open and unchecked
====================

* The cell goal and the power target are missed (sections 3.6 and 4).
* The default mutation draw of the final RTL catches 27 of 30 under the
  released bench, and the control draw 19 of 20. Survivors 13 and 19 hold
  the shared and a lane gate's enable open, which only the power checks
  see; 11 changes a bit of the re-encoder block register's reset value,
  which no port shows since the shifter holds ``tx_data`` at 0 from a
  reset until the first word; control survivor 104 holds a lane's wake-up
  flag. That clear of the block register therefore serves no function any
  more; it was found by the draw and left as it is in this release. The
  draw changed with the final RTL, which was changed for its cells, and
  the two equivalent survivors of the earlier candidate's draw (a fill bit
  beyond the 132-bit slip window, and the choice between equal offset
  copies) are no longer drawn. The earlier candidate caught 25 of 30.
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
* Storing the unit outputs as their complement was proved equal to the
  RTL before it only by a one-off equivalence run with registers matched
  freely, outside the repository. In the repository the sign-off ``equiv``
  and ``rtl`` checks compare the netlist with the final RTL, and the bench
  and the gate-level runs cover the reset values at the ports.
* Worst hold slack fell from +10.3 ps to +5.7 ps (shift mode, FF), and
  worst setup slack from +50.9 ps to +30.6 ps, with the final RTL.
