.. ===========================================================================
.. 2026-12-20_first_synthesis.rst: lane count from the first synthesis
.. ===========================================================================

==============================================
First synthesis and the lane count
==============================================

The first synthesis of the full RTL ran at the slow corner with LVT and RVT
cells, registers kept by name and the clock gates as instantiated. The lane
count was then chosen from the counts by unit, since the specification
accepts 6 to 8 lanes and asks for the count nearest 50,000 cells.

The counts by lane count are given in the following table (synthesis netlists
of the same afternoon, the RTL still changing between them).

=====  ======  =========
Lanes  Cells   Registers
=====  ======  =========
6      71,887  13,418
7      83,618  15,531
8      95,216  17,608
=====  ======  =========

A lane came to about 10,600 cells against the 6,750 budgeted. The table below
gives the six-lane count of each unit against its budget.

=============  ==============  ======
Unit           Cells per lane  Budget
=============  ==============  ======
re-encoder     4,574           3,100
aligner        1,908           1,250
impairment     1,443           1,000
delay line     1,292           1,250
shifter        909             (in the delay line)
lane control   479             150
=============  ==============  ======

The excess has two causes. Every flop of ASAP7 that has a scan twin has only
an inverted output, so most registers carry an inverter, and every flop
carries its own synchronous clear gate. The re-encoder's FCS engine keeps four
candidate CRCs for the T0 to T3 endings, and its RS engine a separate cone for
block 77. No function was cut and no logic was added to reach a size.

Six lanes came nearest 50,000, so ``NUM_LANES`` is 6. The design then holds 14
macros (12 of 256x34 and the two program banks) and seven regional gates. Even
six lanes stand at 72,728 cells in the run of the final RTL, 45% above the
estimate of 45,000 to 55,000. The sign-off size bar (1.5 times the planned
100,000) holds.
