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

The drop was measured by the sign-off ``ir`` check alone (run pre_grid, on
the new layout before its whole sign-off run). The workload and the macro
power figures are those of so2.

==========  ==================  ==================
Rail        so2                 new straps
==========  ==================  ==================
VDD         2.48% (17.3 mV)     1.99%
VSS         2.69% (18.8 mV)     2.06%
==========  ==================  ==================

2 ECO on a routed miss
======================

The finish stage of the new layout reported one slew miss of 2.0 ps with
``scan_en`` free (an SE pin in lane 3's impairment unit, 322.0 ps against
320 ps). The ECO target ran one round on it, which resized or added 60
cells, routed 118 nets again with no router violation, and left final
timing and limits with no miss. This is the first ECO round on a routed
miss of the design itself, where before the stage had only met an injected
violation.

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

==============================  ================  ==================================  ====================================
Weakness                        Run               Check                               Planted fault that failed it
==============================  ================  ==================================  ====================================
CPRI step positions on lanes    ``steps``         three CPRI steps on every lane,     Z bit 7 flipped on lane 4 after its
0, 3 and 5 only                                   rules keyed to all 24 position      steps
                                                  bits on the first block after each
                                                  step and the block 12 later
RS-FEC rules on count bit 0     ``rsfec``         rule mask 0xFF00FF, rules aimed at  count bit 3 flipped after the steps
only                                              counts 9 to 20
no borrow of the hyperframe     ``steps``         each lane's first step goes back    no borrow until the next start
count                                             across a hyperframe start, Z of
                                                  the first block one lower
eCPRI break and join on one     ``steps``         lanes 1 and 2 (west), 3 and 4       joined or broken frame keeping a
lane                                              (east) break forward, break back    good FCS
                                                  and join
lane 5 landing words skipped    ``steps``         the model splits the lane at every  request taken 35 cycles late, window
                                                  boundary in the landing window, and  limit 10 cycles, landing one block
                                                  the bench keeps the choices that    too far back
                                                  match, so every word is compared
park with words in flight       ``idle``          lane 2 parked in mid-traffic at     fill count kept over a park, last
untested                                          150 blocks, 17 bits: words up to    block kept in the shifter
                                                  the stop compared, the 4 words in
                                                  the pipeline and 150 blocks in the
                                                  delay line never sent, then woken
                                                  and compared as after reset
``tx_data`` undefined while     every run         ``tx_data`` and ``tx_phase`` in     re-encoder block register reset to
``tx_valid`` is low                               every cycle with ``tx_valid`` low,  0x200, transmit phase held over a
                                                  by the table of the interface       park
                                                  specification, section 3.5
==============================  ================  ==================================  ====================================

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
