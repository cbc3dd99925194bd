.. ===========================================================================
.. 2026-12-21_closure.rst: closure of the signed-off block at its own head
.. ===========================================================================

==============================================
Closure at the head commit
==============================================

1 Supply straps over the lane macros
====================================

The floorplan log of run so2 held 110 warnings of a missing via between M4
and M5 on VSS, all at x = 233.328 um along the west edge of lane 5's two
macros:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (233.3280, 66.6720) - (233.3520, 66.7680) on VSS

The pin placement in the floorplan script set a variable of the same name
as the M5 strap offset for its own track grid, so the straps stood 0.012 um
into the core instead of at the configured offset. At that offset each even
lane's macros were crossed by one VDD and one VSS strap, the odd lanes' by
two, and lane 5's second VSS strap overlapped the macro's rails by 24 nm,
where no via fits. The worst static drop of run so2 sat on exactly those
macros: VDD at lane 4's lower macro and VSS at lane 5's.

The pin grid now has a name of its own, and the strap offset is 2.04 um,
the middle of the range in which two straps of each supply lie fully across
the rails of all twelve 256x34 macros. The floorplan check counts the
straps across each macro's rails and fails below two, and its bad case,
which has no straps, fails for that reason. The layout of run so2 fails the
new check on 14 items.

The drop was first measured by the sign-off ``ir`` check alone (run
pre_grid) and then by the whole runs of section 8, with the same figures,
at the same workload and macro power as so2. The worst point of both rails
is now lane 1's lower macro.

==========  ==================  ==================
Rail        so2                 new straps
==========  ==================  ==================
VDD         2.48% (17.3 mV)     1.99% (13.9 mV)
VSS         2.69% (18.8 mV)     2.06% (14.4 mV)
==========  ==================  ==================

2 ECO on a routed miss
======================

The finish stage of the new layout reported one slew miss of 2.0 ps with
``scan_en`` free (an SE pin in lane 3's impairment unit, 322.0 ps against
320 ps). The ECO target ran one round on it, which resized or added 60
cells, routed 118 nets again with no router violation, and left final
timing and limits with no miss. This is the first ECO round on a routed
miss of the design itself, where before the stage had only met an injected
violation. Each whole run of section 8 repeated the same round from its
clean checkout.

3 Timing models and the view check
==================================

A new check compares the SS and FF timing models with the timer on the
routed block and its extracted wires, port group by port group, and reads
the written SDCs back onto the final netlist. On the views of run so2 every
input check matched within 0.3 ps, but every clock-to-output arc was about
5% short (SS late: 597.0 ps in the model against 626.5 ps in the timer).
The model writer had kept the on-chip variation derate in the input checks
and left it out of the output arcs. The model constraints now drop the
derate as they drop the driving cell, so the models carry each corner's
nominal delays throughout and the chip applies its own derate to them. On
the new layout every arc then matched within 2.1 ps, and both SDCs read
back with no warning. The check's bad case (a setup arc moved by 20 ps and
an SDC that names a missing port and register) fails as it must.

4 Bench weaknesses closed
=========================

The weaknesses listed at freeze were closed by directed checks inside the
existing twelve runs. Each compares every output word against the reference
model where the interface specification defines it, and each was seen to
fail once on a planted fault, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 24 10 40 26

   * - Weakness
     - Run
     - Check
     - Planted fault that failed it
   * - CPRI step positions checked on lanes 0, 3 and 5 only
     - ``steps``
     - three CPRI steps on every lane, with rules keyed to all 24 position bits on the first block after each step and on the block 12 later
     - Z bit 7 flipped on lane 4 after its steps
   * - RS-FEC rules checked on count bit 0 only
     - ``rsfec``
     - rule mask 0xFF00FF, rules aimed at counts 9 to 20
     - count bit 3 flipped after the steps
   * - no borrow of the hyperframe count
     - ``steps``
     - each lane's first step goes back across a hyperframe start, and Z of the first block after it is one lower
     - no borrow until the next start
   * - eCPRI break and join on one lane
     - ``steps``
     - lanes 1 and 2 (west) and 3 and 4 (east) break forward, break back and join
     - joined or broken frame keeping a good FCS
   * - lane 5 landing words skipped
     - ``steps``
     - the model splits the lane at every boundary in the landing window, and the bench keeps the choices that match, so every word is compared
     - request taken 35 cycles late, window limit of 10 cycles, landing one block too far back
   * - park with words in flight untested
     - ``idle``
     - lane 2 parked in mid-traffic at 150 blocks and 17 bits: words up to the stop compared, the 4 words in the pipeline and 150 blocks in the delay line never sent, then woken and compared as after reset
     - fill count kept over a park, last block kept in the shifter
   * - ``tx_data`` undefined while ``tx_valid`` is low
     - every run
     - ``tx_data`` and ``tx_phase`` in every cycle with ``tx_valid`` low, by the table of the interface specification, section 3.5
     - re-encoder block register reset to 0x200, transmit phase held over a park

The first version of the transmit-port table in the specification gave 0
in two places where the design does otherwise: the cycle before the first
word after reset already carries that word, and the gap between a lane's
last word and its stop keeps the last phase. The bench failed every run on
it and listed both as misses. The table was corrected to the design, and
the misses closed without an RTL change. With all checks in, the bench
passed 17 of 17 with 28.4 s of simulation for the twelve runs, and coverage
rose to 1,258 of 1,265 lines and 547 of 557 branches, since the step back
over a hyperframe start now runs.

These weaknesses remain. Z and the codeword counts stay small, so count
bits 5 to 7 are compared only against 0 and no run wraps at 255. The design
landed every lane 5 window step at the first boundary after the request,
so the late side of the window was seen only with a planted fault. Window
steps run on lane 5 alone, in CPRI mode. For an RS-FEC stream held right
after a block of index 79, the model waits for the next boundary where the
design may land at once; no run meets that case. The planted faults were
made by hand in scratch copies and are not kept in the repository.

5 The two thinnest margins
==========================

Hold at FF was the thinnest margin of run so2 (+9.4 ps), and it stays so
on the new layout (+9.3 ps in run pre_grid), on the write data of a lane 4
macro:

.. code-block:: text

   Startpoint: u_lane[4].u_aligner.blk_data[14]$_SDFF_PP0_
   Endpoint:   u_lane[4].u_delay.u_ram_lo.u_macro
      0.1663 ^ u_lane[4].u_aligner.blk_data[14]$_SDFF_PP0_/CLK
      0.2283 v u_lane[4].u_delay.u_ram_lo.u_macro/wd_in[14]   data arrival
      0.1763 ^ u_lane[4].u_delay.u_ram_lo.u_macro/clk
      0.0500   library hold time
      0.0094   slack (MET)

The macro's own hold time of 50 ps, from its typical-only view, is the
largest term. The write-data register stands beside the macro's pins, so
its path is one register and one inverter (62 ps at FF). At FF the macro's
clock arrives 10 ps after that register's, because the macro lead is set
for 25 ps on the region's mean at SS and this register sits on an early
leaf. The lead stage repairs hold at FF on extracted wires after it tunes
the macro chains, and the ECO stage repeats that repair on the sign-off
parasitics whenever final timing misses. Were the margin to go negative,
the first step would be a larger hold margin in the lead stage's repair on
the macro write pins, which adds delay cells on those nets only, with
their setup slack at SS read before and after.

Static IR drop on VSS was the second (2.69% against 3% in so2). It came
from the macros' current reaching the M7 pins through too few M5 straps, as
section 1 describes, and is 2.06% on the new layout. The worst point has
moved to lane 1's lower macro, where both rails now drop about 2% with two
straps of each supply. Were it to grow again, the next steps would be
straps on M5 at a finer pitch over the macro columns only, then wider M6
straps. The chip's grid must still feed every M7 pin along its length, and
the block's share of the 3% is given in the integration notes, section 3.3.

6 Mutation draws
================

The mutation check was run under its default draw and under seeds 2 and 3,
each drawing 30 mutants over all modules and 20 in control logic. The
first seeded draws, with the bench of section 4 (commits 63b05f1 and
94b48f6), left 12 survivors between them, 28 of 30 and 17 of 20 under
seed 2 and 26 of 30 and 17 of 20 under seed 3. Tests were then added for every one that a
port can see:

* the first frame strobe after a ``clk_ref`` reset, with a ``ref_sync``
  load in its cycle (timebase count reset to 1), run ``reset_ref``;
* ``LANE_STATUS`` polled on a one-rule chain with no pass limit (pass
  counter stuck), run ``impair``;
* ``STAGE_INDEX`` read again after other local reads (index bit 4 lost),
  run ``collide``;
* gearbox violations on all six lanes with every ``LANE_GEARBOX`` read
  (lane 2 count stuck), run ``lock``;
* lane 1 stepped while its sent stream is locked but unsynced (sync flag
  stuck), run ``idle``.

The following table gives each draw's figures with the bench at the head
commit. The bar is 26 of 30 and 14 of 20.

=============  ============  ============  ==============================================
Draw           All           Control       Survivors
=============  ============  ============  ==============================================
default        27 of 30      20 of 20      all #13, #19 and #27
seed 2         29 of 30      18 of 20      all #28, control #105 and #114
seed 3         28 of 30      18 of 20      all #15 and #17, control #91 and #107
=============  ============  ============  ==============================================

No port can see the remaining survivors, for these reasons:

* all #13, #17 and #19 hold a regional gate's enable open. A parked lane is
  held in clear by its own control, so only power changes, and the idle
  power check is the check of these enables. With the shared gate held
  open, a register access made while the shared clock would be stopped is
  acknowledged one ``clk_cfg`` cycle earlier, which the specification
  allows.
* all #27 moves a bound of the aligner's slip shifter from 132 to 133. An
  offset never exceeds 65, so no window bit above 130 is read and the
  mutant is equivalent. The lock run now locks lane 3 at offset 64, loses
  lock to 65 and slips back to 0, which a bound of 130 fails.
* all #28 changes the program read data outside its capture state, which
  only the replies to writes carry, and the register port drops read data
  on a write's acknowledge.
* control #105 reloads a step distance every cycle that the divider could
  load once, and control #114 reloads the macro's read data, which the
  macro holds until its next read. Neither changes a value that is used.
* control #91 and #107 change the aligner's own position and position-valid
  outputs, which the delay line does not use, since it rebuilds positions
  on the read side.
* all #15 lets a ``TB_LOAD`` reply that meets the ``clk_ref`` reset flag be
  acknowledged during the reset instead of after the reload. The final
  ``TB_LOAD`` value is the same, and the specification bounds neither
  acknowledge, so no test was added.

Each "no port" reason comes from reading the RTL and from a bench run with
the mutant planted by hand, which passed. No proof of equivalence was run.
The aim of two caught mutants above the bar is met by seeds 2 and 3 and
not by the default draw, whose three survivors are among those above.

7 Design-rule windows
=====================

The ``drc`` check cuts the die into 378 windows of about 10 um (27 columns
and 14 rows) and runs the deck on 76 of them, drawn by the run's seed. The
check was run alone, each with its own output folder, on the final layout
of this work under further seeds, and scripts/drc_windows.py placed every
window cut of those runs on the die's grid. The runs are given in the
following table. Every one passed, with no marker outside the rules that
stock blocks break.

=============  =======  ===========  ===========  ================================
Run            Verdict  Windows new  Drawn total  Markers in stock rules
=============  =======  ===========  ===========  ================================
so5 (default)  PASS     76           76           43279 in 13 rules
seed 2         PASS     57           133          43116 in 10 rules
seed 3         PASS     39           172          43111 in 12 rules
seed 4         PASS     26           198          45523 in 11 rules
seed 5         PASS     27           225          42082 in 12 rules
seed 6         PASS     9            234          45114 in 13 rules
seed 7         PASS     11           245          45283 in 11 rules
seed 8         PASS     6            251          45231 in 13 rules
seed 31        PASS     9            260          46453 in 10 rules
seed 32        PASS     8            268          44981 in 15 rules
=============  =======  ===========  ===========  ================================

The windows drawn so far are mapped below, north row first, with the number
of runs that drew each window and a dot for a window never drawn.

.. code-block:: text

   .231..3.462.2.14141.325135.
   46345233.44....213233341432
   643243643..1..152252225.325
   .3..13341..2...1..45413.124
   321.13524.....145.3422...31
   4411331571.3..223.23521.123
   261.34153.12...33.45472.443
   371.16254.42...33.34161.285
   332.15243.12...1..2415..112
   331.1634413.....1.23462.243
   23..25312.24......43322.232
   23.1433111.......22433...23
   2324333122.....1.152.142342
   4421321131....1.1151.45144.

Ten draws reached 268 of the 378 windows, and 110 were never drawn.
Windows are not drawn evenly: the last five draws added only 6 to 11 new
windows each, where an even draw of 76 would add about 20 to 30. Of the 78
windows that lie mostly over a macro, only 21 were drawn, and 57 of the
windows never drawn lie mostly over a macro, 25 of them over the two
program banks in the shared column. The other 53 lie among the cells. Full
coverage was therefore not reached, and at the rate of the last draws it
would take far more runs than this work could make (each took 20 to 35
minutes beside the whole runs). The table of drawn windows is
runs/drc_windows.csv, generated by scripts/drc_windows.py, which places
each window cut of the runs on the die's grid by the centre of its vias
and fails on a folder without cuts.
Every run passed, so no marker outside the rules that stock blocks break
was found in the 268 windows drawn.

8 Sign-off at the head commit
=============================

Three whole sign-off runs judged the layout with the new straps, as the
following table shows. Each is ``make signoff`` from a clean checkout, which
builds every stage from the RTL, runs the sign-off command in full and then
the project's own checks. All three built the same final database.

=======  ========  ============  ===================  =========  ========  ======  ============================
Run      Commit    Flags         Verdict              Setup ps   Hold ps   Power   Own checks
=======  ========  ============  ===================  =========  ========  ======  ============================
so3      94b48f6   (none)        PASS, 29 passed      +49.8      +9.3      87.35   all passed
so4      5a701da   --record      PASS, 28 passed      +49.8      +9.3      87.35   all passed
so5      212c8f1   --release     PASS, 29 passed      +49.8      +9.3      87.35   all passed
=======  ========  ============  ===================  =========  ========  ======  ============================

Setup and hold are the worst over both modes at SS and FF, and power is the
workload's at TT in mW. Run so3 was made before the last bench additions of
section 6, and its record check compared against the figures of run so2
and passed. Run so4 wrote the figures in runs/signoff.csv. Run so5 is the
release run. Its commit differs from that of so4 only in runs/signoff.csv
and in tools/README.rst, which the build does not read, and its record
check compared every figure with those of so4. The CI entry point
(``.ci/run``, with an empty home folder) passed 9 of 9 steps on a clean
checkout of the release commit. The before-and-after table against run so2
follows.

==========================  ===============  ===============
Figure                      so2              so5
==========================  ===============  ===============
worst setup slack           +37.3 ps         +49.8 ps
worst hold slack (FF)       +9.4 ps          +9.3 ps
IR drop VDD                 2.48%            1.99%
IR drop VSS                 2.69%            2.06%
workload power, TT          87.32 mW         87.35 mW
cell area                   12,388 um2       12,407 um2
wire length                 1.1146 m         1.1131 m
mutants, default draw       26/30, 19/20     27/30, 20/20
coverage                    99.4%, 98.0%     99.4%, 98.2%
clk_core insertion, SS      326.4 ps         327.6 ps
all sinks, SS               41.1 ps          43.1 ps
idle power share            1.42%            1.41%
==========================  ===============  ===============

The verdict lines of run so5 read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  size         2 of 2 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 124 s
   PASS  bench        17 of 17 items passed, 129 s
   PASS  placement    4 of 4 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  crossings    10 of 10 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  rtl          6 of 6 items passed, 765 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  grid         7 of 7 items passed, 808 s
   PASS  lvs          7 of 7 items passed, 858 s
   PASS  electrical   13 of 13 items passed, 1053 s
   PASS  parasitics   3 of 3 items passed, 1058 s
   PASS  macros       11 of 11 items passed, 1059 s
   PASS  corners      11 of 11 items passed, 1065 s
   PASS  slack        42 of 42 items passed, 1065 s
   PASS  power        5 of 5 items passed, 1339 s
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  routing      5 of 5 items passed, 1759 s
   PASS  clocks       22 of 22 items passed, 2753 s
   PASS  constrained  19 of 19 items passed, 2753 s
   PASS  exceptions   3 of 3 items passed, 2753 s
   PASS  sdc          22 of 22 items passed, 2755 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inkster_fhi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same call summed up as follows:

.. code-block:: text

   check_floorplan: PASS
   clock report: every target met                    (SS and FF)
   PASS  gated share of clk_core registers: 99.8% (12780 of 12808 behind 7 gates, limit 90%)
   PASS  SLVT share: 0.0% (0 of 85990 cells, limit 32%)
   SCAN SIM PASS  12 chains, 13422 scan registers, every one in exactly one chain
   IDLE POWER PASS  idle is 1.41% of the workload's standard-cell power, limit 15%
   XPROP PASS
   VIEWS PASS

The goals are the sustained rate (2,640 cycles per 1,000 blocks, at most
2,640), the latency (14 cycles, at most 16) and the outline (35,293 um2, at
most 35,300).
