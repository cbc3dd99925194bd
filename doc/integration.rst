.. ===========================================================================
.. integration.rst: placing the block on the chip
.. ===========================================================================

=====================================
Inkster-FHI integration notes
=====================================

1 Design
========

Inkster-FHI is the fronthaul delay and impairment block of a radio access
tester ASIC. It is a hard block in ASAP7, one flat level ``inkster_fhi``,
with six lanes at 1.03125 GHz, 14 SRAM macros, a register port on
``clk_cfg`` and a radio timebase on ``clk_ref``. The chip holds two copies,
one for each direction, and each copy stands between the receive lane PHYs
and the transmit lane PHYs of its direction. Copy A is placed as drawn (R0)
and copy B is mirrored about the x axis (MX), so that the receive pins of
each copy face the receive PHYs.

The behaviour at the ports is specified in the interface specification, and
the floorplan, clocking and power grid are described in the implementation
plan. The figures below come from run so10, the release 1.1 run of the block
at the commit named in the README, or from the floorplan, clock and view
stages of that run.
Coordinates are in um from the south-west corner of the block as drawn.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle twice as wide as it is high. Its figures in run so10
are given in the following table.

================================  ======================================
Figure                            Value
================================  ======================================
Outline (die)                     259.200 x 129.624 um
Core                              257.04 x 128.52 um
Core origin                       (1.08, 0.54) um
Macros                            12 fakeram7_256x34, 2 fakeram7_64x256
Utilization of the final layout   57.7%
Signal pins                       956
================================  ======================================

2.2 Signal pins
---------------

Each signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the
outline. The edges and layers are given in the following table.

=============================  =====  =====  =====  ==================================
Pins                           Edge   Layer  Count  Placement
=============================  =====  =====  =====  ==================================
``rx_data``, ``rx_valid``      south  M5     402    by lane, west to east
``tx_data``, ``tx_valid``,     north  M5     438    by lane, west to east
``tx_phase``
``clk_core``                   south  M5     1      x = 129.61, middle of the edge
reset, register port,          west   M4     115    y = 13.84 to 115.74
timebase and scan pins
=============================  =====  =====  =====  ==================================

Each lane's pins are spread evenly over the lane's span in bit order, with the
lowest bit at the west end. The receive span of lane k holds ``rx_data[66k]``
to ``rx_data[66k+65]`` and then ``rx_valid[k]``. The transmit span holds
``tx_data[66k]`` to ``tx_data[66k+65]``, ``tx_valid[k]`` and then
``tx_phase[6k]`` to ``tx_phase[6k+5]``. The spans in run so10 are given in the
following table as the x of the first and the last pin centre.

====  ========================  =========================
Lane  Receive, south edge (um)  Transmit, north edge (um)
====  ========================  =========================
0     1.31 to 30.40             1.26 to 30.40
1     32.84 to 61.98            32.80 to 61.98
2     64.43 to 96.25            64.43 to 96.25
3     162.97 to 194.75          162.92 to 194.80
4     197.24 to 226.33          197.20 to 226.38
5     228.78 to 257.92          228.78 to 257.92
====  ========================  =========================

Lanes 0 to 2 stand west of the shared column and lanes 3 to 5 east of it.
No lane pin lies between x = 96.25 and x = 162.92, and ``clk_core`` enters
in the middle of that gap.

The west pins stand at an equal pitch of about 0.89 um. From south to north
they come in the following order:

* ``rst_core_n``, ``rst_ref_n``, ``rst_cfg_n``
* ``clk_cfg``, ``cfg_req``, ``cfg_write``, ``cfg_addr[0]`` to ``[15]``,
  ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``
* ``clk_ref``, ``ref_sync``
* ``scan_en``, ``scan_mode``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs
  for k = 0 to 11

2.3 Orientation of the two copies
---------------------------------

Copy B is mirrored about the x axis (MX, which DEF calls FS). A mirror about
the x axis keeps every x coordinate, so the lanes, the bits of each lane,
``clk_core`` and the supply stripes keep their x positions in both copies.
The effect of the mirror is given in the following table.

=========================  ========================  ========================
Item                       Copy A (R0)               Copy B (MX)
=========================  ========================  ========================
receive pins               south edge                north edge
transmit pins              north edge                south edge
``clk_core``               middle of south edge      middle of north edge
lane order on both edges   lane 0 at the west end    lane 0 at the west end
bit order within a lane    lowest bit at the west    lowest bit at the west
west pins, south to north  resets first, scan last   scan first, resets last
supply stripes             section 3.3               same x as copy A
=========================  ========================  ========================

In both copies the clock enters on the receive side, next to the receive
PHYs. A rotation by 180 degrees (R180) would also turn the receive pins
north, but it would reverse the lane order and move the register port to the
east edge, so it is not used.

The abstract carries no SYMMETRY statement. A placer that enforces it needs
SYMMETRY X added to the abstract before it accepts copy B.

The pins lie on the kit's M4 and M5 tracks (offset 0.012 um, pitch 0.048 um).
They stay on those tracks in either orientation when the origin of a copy
lies on a multiple of 0.048 um in x and y, because the outline height less
0.024 um is a whole number of M4 pitches, which the floorplan script keeps
by adding any height needed above the core. In copy B the y of a west pin is
129.624 less its y in copy A.

3 Layers, keep-out and supply
=============================

3.1 Routing layers
------------------

The block routes signals on M2 to M7 and leaves M8 and M9 empty. The use of
each layer and its routed wire length in run so10 are given in the following
table.

======  ===================================================  ===========
Layer   Use in the block                                     Wire (um)
======  ===================================================  ===========
M1      cell pins, supply rails                              0
M2      signals, supply rails                                80,925
M3      signals                                              219,570
M4      signals, west pins, macro supply stripes             123,624
M5      signals, clock trunks, south and north pins,         245,855
        supply straps at a pitch of 4.32 um
M6      signals, clock trunks, supply straps at 10.8 um      100,877
M7      signals, supply straps at 21.6 um that are the       177,761
        block's supply pins
M8, M9  not used                                             0
======  ===================================================  ===========

3.2 Keep-out
------------

The abstract obstructs M1 to M7 and the threshold-voltage layers over the
whole outline. The chip must place no cell and route no wire on these layers
over the block. It may route over the block on M8 and M9, and its supply
straps on M8 meet the block's M7 supply pins there. The block's parasitics
were extracted with nothing above M7, so a chip wire on M8 over the block
adds coupling to the block's M7 wires that its sign-off did not see. Chip
signals over the block should therefore be kept to slow nets, or their
coupling checked at chip level.

Chip cells must stay 2 um from the outline on every side. This is the halo
that the block keeps around its macros, and it leaves room for the
endcaps of the cut rows and for the pin escapes on M4 and M5. The block's
cells stand at least 0.54 um inside the north and south edges and 1.08 um
inside the west and east edges.

3.3 Supply pins and IR drop
---------------------------

The supplies are ``VDD`` and ``VSS``. Each is a set of 12 vertical stripes on
M7, 0.544 um wide at a pitch of 21.6 um, running from y = 0.531 to
y = 129.069. Each ``VSS`` stripe stands 1.088 um west of a ``VDD`` stripe.
The stripes of run so10 are given in the following table by the x of their
west edges.

=======  =====  =======  ==========  =================  ==================
Net      Layer  Stripes  Width (um)  Westmost stripe x  Eastmost stripe x
=======  =====  =======  ==========  =================  ==================
``VDD``  M7     12       0.544       7.296              244.896
``VSS``  M7     12       0.544       6.208              243.808
=======  =====  =======  ==========  =================  ==================

Below the pins the block's grid has rails on M1 and M2 and straps on M5 and
M6, as the implementation plan, section 6.6, describes. The static IR drop
is limited to 3% of the supply on each rail. Run so10 measured the drop of the
block's own grid at 0.7 V with each M7 stripe held at the ideal supply along
its whole length, at the workload power of 86.77 mW at TT (about 124 mA). The
drops and the remainder that the chip's grid may take are given in the
following table.

=====  ================  =========  ==============  ==========================
Rail   Drop in block     Share of   Left for the    Worst point, copy A
                         3%         chip
=====  ================  =========  ==============  ==========================
VDD    12.5 mV (1.79%)   60%        8.5 mV (1.21%)  lane 1 low delay macro,
                                                    (36.4, 43.7)
VSS    13.7 mV (1.95%)   65%        7.3 mV (1.05%)  lane 5 low delay macro,
                                                    (232.3, 43.3)
=====  ================  =========  ==============  ==========================

The chip's grid must hold every M7 stripe of both copies within these
remainders along its whole length, with both copies at the workload at once.
In copy B the worst points lie at y = 85.9 and y = 86.3. The macros' power
comes from their Liberty views, so these drops are estimates.

4 Clocks, resets and register port
==================================

4.1 Clocks
----------

The block has three clocks, asynchronous to each other. The crossings
between them pass through synchronizers inside the block, so the chip needs
no relation between them. The clocks are given in the following table.

============  ==========  ===========  ==========  =================  ================
Clock         Pin         Frequency    Period      Setup uncertainty  Hold uncertainty
============  ==========  ===========  ==========  =================  ================
``clk_core``  south, M5   1.03125 GHz  969.7 ps    29.1 ps            8 ps
``clk_ref``   west, M4    122.88 MHz   8,138.1 ps  244.2 ps           8 ps
``clk_cfg``   west, M4    100 MHz      10,000 ps   300 ps             8 ps
============  ==========  ===========  ==========  =================  ================

4.2 Insertion delay
-------------------

Each clock has a tree inside the block. The insertion delays from
the pin at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in run so10 are given in
the following table. The ``clk_core`` figures come from the clock report on
the final layout with its extracted wires, and those of the other two clocks
from the sign-off timing.

=========================================  =================  =================
Figure                                     SS                 FF
=========================================  =================  =================
``clk_core``, port registers, mean         283.7 ps           175.5 ps
``clk_core``, every register               297.2 to 314.7 ps  177.3 to 194.5 ps
``clk_core``, every sink with the macros   275.0 to 314.7 ps  165.8 to 194.5 ps
``clk_cfg``, mean arrival                  138.3 ps           82.8 ps
``clk_ref``, mean arrival                  128.9 ps           79.7 ps
=========================================  =================  =================

The chip's clock tree must balance the ``clk_core`` pin of each copy against
the PHYs' registers with the mean of the port registers as the block's
insertion delay, so that the PHYs' registers see each edge together with the
block's port registers. The port budgets of section 4.3 count from that mean.
The Liberty models carry the trees of all three clocks as clock tree paths of
their pins.

4.3 Port budgets
----------------

The budgets of the functional mode are given in the following table. Each
counts from the mean arrival of its clock at the block's registers, and the
chip's paths to and from the PHYs, the register master and the timebase
source must fit in them.

=============================================  ============  ========  ========
Ports                                          Clock         Max       Min
=============================================  ============  ========  ========
``rx_data``, ``rx_valid``, input delay         ``clk_core``  390 ps    40 ps
``tx_data``, ``tx_valid``, ``tx_phase``,       ``clk_core``  390 ps    0 ps
output delay
``cfg_req``, ``cfg_write``, ``cfg_addr``,      ``clk_cfg``   4,500 ps  0 ps
``cfg_wdata``, input delay
``cfg_ack``, ``cfg_rdata``, output delay       ``clk_cfg``   4,500 ps  0 ps
``ref_sync``, input delay                      ``clk_ref``   3,700 ps  0 ps
=============================================  ============  ========  ========

The budgets assume inputs driven by a BUFx4 and outputs loaded with 5 fF.
Every switching pin has a BUFx2 beside it inside the block, so an input
presents the load of one BUFx2 and an output is driven by one. The chip
should therefore buffer each output close to the pin.

4.4 Resets
----------

Each clock domain has an active-low reset, which is asserted
asynchronously and released through a two-stage synchronizer of its domain.
The reset pins have no timing relation to any clock at chip level and no
removal check. Inside the block each is bounded only as a wire, as the
following table shows.

==============  ============  =======================
Reset           Domain        Wire bound in the block
==============  ============  =======================
``rst_core_n``  ``clk_core``  969.7 ps
``rst_ref_n``   ``clk_ref``   8,138.1 ps
``rst_cfg_n``   ``clk_cfg``   10,000 ps
==============  ============  =======================

Every flop behind a synchronizer resets synchronously, so the clock of a
domain must run while its reset takes effect. The block needs no order
between the three resets. At power-up they are held low until the three
clocks run and are then released in any order. The register port
acknowledges its first access within the bound of the interface
specification, section 8, after the last release, and a later ``clk_core``
reset is followed by a reload of the lane settings of
about 1,800 ``clk_core`` cycles. All lanes are parked after power-up, and
each starts when its ``run`` bit is written. The outcome of each reset is
specified in the interface specification, section 8.

The specification sets no minimum reset width. A reset is taken however
short it is, and the domains then resume with every transfer between them
taken exactly once. The testbench runs ``reset_core`` and ``reset_ref``,
which passed in run so10, apply ``clk_core`` resets of 3 cycles and ``clk_ref``
resets of one cycle.

4.5 Register port
-----------------

The register port runs on ``clk_cfg`` with a request held until its
acknowledge. Its protocol and register map are specified in the interface
specification, sections 6 and 7, and its budgets are those of section 4.3.

The master must hold a request through any reset until its acknowledge.
Each access is then done once and acknowledged once (interface
specification, section 8.1). After a ``clk_cfg`` reset, an access that
``clk_core`` did before the reset and that the master still presents is
acknowledged without being done again, and any other first access is done,
so a master that gives the cut access up loses nothing. ``STAGE_INDEX`` is
kept through a ``clk_cfg`` reset. After a ``clk_core`` reset the master
must stage a rule again, ``STAGE_INDEX`` included, before it commits one;
a commit without a staged rule writes nothing and sets ``STATUS.rejected``.

``ID`` [7:0] gives the revision of the part: 0 for release 2.0, 1 for
release 2.1, which adds the counter clear, ``COMMAND`` bit 4, and 2 for
release 3.0. Software that clears the lane counters must read the revision
first, because a release 2.0 part ignores the bit. The releases have the
same ports, pins and outline. Release 3.0 is a new layout, so its timing
arcs are those of its own views, and the interface specification, section
9, lists what releases 2.0 and 2.1 do differently.

5 Scan and spare cells
======================

5.1 Scan chains
---------------

The block has 12 scan chains of SDFHx1 flops, and no chain crosses a clock.
The ``clk_core`` flops are stitched by location over the whole die, region
by region from west to east, and cut into ten chains of equal length. The
regional gates are open in both test modes, so a chain passes from one
region to the next. The chains of release 3.0 are given in the following
table, with the lengths of release 2.0 for comparison.

=======  ============  =============================  ==============  ==============
Chains   Clock         Contents                       Length 2.0      Length 3.0
=======  ============  =============================  ==============  ==============
0 to 9   ``clk_core``  ``clk_core`` flops by place    1,241 or 1,242  1,262 or 1,263
10       ``clk_cfg``   ``clk_cfg`` flops              541             543
11       ``clk_ref``   ``clk_ref`` flops              80              82
=======  ============  =============================  ==============  ==============

Chains 2 and 7 hold 1,263 flops and the other ``clk_core`` chains 1,262.
The SDFHx1 has only an inverted output, so each stage inverts and a chain of
odd length returns the complement of what was shifted in: chains 2, 7 and 10
return the complement, and the other nine the data shifted in. The chains
hold 13,247 flops. The six flops of the reset synchronizers have an
asynchronous reset and stay out of the chains, and the 55 spare flops
(section 5.3) join no chain. A shift of every chain takes 1,263 tester
cycles.

``scan_en`` selects the scan input of every flop, and ``scan_mode`` opens
every regional clock gate through its test enable. In functional operation
both are held at 0. In the shift mode all three clocks run at 100 MHz with
``scan_en`` and ``scan_mode`` at 1, and each scan port has 4,000 ps of the
10,000 ps period outside the block, on the clock of its chain. The chain
layout is described in the implementation plan, section 6.7.

5.2 Capture mode
----------------

In the capture mode ``scan_mode`` is held at 1 and ``scan_en`` at 0, so
every flop loads its functional input while every regional clock gate is
held open by its test enable. All three clocks run at 100 MHz from the
tester, and every port has the same 4,000 ps budget as in the shift mode.
The tester must pulse one capture clock in each pattern. A path from one
clock to another is then never launched and captured by the same pattern,
so the crossings keep the bound of the functional mode without a hold
check, and every path inside one clock is timed for setup and hold at SS
and FF. A pattern that pulses two clocks in one capture cycle is outside
the timed modes.

5.3 Spare cells
---------------

The block carries 55 groups of spare cells for logic fixes in metal alone.
Each group holds two INVx1, one INVx2, one BUFx2, one BUFx4, two NAND2x1,
two NOR2x1, one AOI21x1, one OAI21x1, one AOI22x1, one OAI22x1, one XOR2x1
and one SDFHx1, with a TIEHIx1 and a TIELOx1 of its own. Every input is
tied, and every output is left open. The spare flop's clock, ``SE``, ``SI``
and ``D`` are tied low, so it is on no clock tree and in no chain; a fix
can connect it to a clock leaf and a chain in metal. The groups stand on
an 11 by 5 grid, are placed and fixed at the floorplan, and reach every
standard cell within 20 um (the farthest is 15.4 um from a group). Their
cells are named ``spare_ROW_COLUMN_*``.

The groups are given in the following table by the lower left corner of
each, from runs/spare_groups.csv, which the floorplan stage writes.

============  ==========  ==========  ==========
Group         x (um)      y (um)      Region
============  ==========  ==========  ==========
spare_0_00    9.396       13.230      lane 0
spare_0_01    32.778      13.230      lane 1
spare_0_02    55.404      13.230      lane 1
spare_0_03    79.488      13.230      lane 2
spare_0_04    102.870     13.230      shared
spare_0_05    126.252     13.230      shared
spare_0_06    149.580     13.500      shared
spare_0_07    172.962     13.230      lane 3
spare_0_08    197.046     13.500      lane 4
spare_0_09    219.672     13.230      lane 4
spare_0_10    243.054     13.230      lane 5
spare_1_00    9.396       38.880      lane 0
spare_1_01    42.984      38.880      lane 1
spare_1_02    55.404      38.880      lane 1
spare_1_03    76.626      38.880      lane 2
spare_1_04    102.870     38.880      shared
spare_1_05    126.252     32.670      shared
spare_1_06    149.580     38.880      shared
spare_1_07    175.770     38.880      lane 3
spare_1_08    197.046     39.150      lane 4
spare_1_09    209.466     38.880      lane 4
spare_1_10    243.054     38.880      lane 5
spare_2_00    9.396       64.530      lane 0
spare_2_01    42.984      64.530      lane 1
spare_2_02    55.404      64.530      lane 1
spare_2_03    76.626      64.530      lane 2
spare_2_04    102.870     64.530      shared
spare_2_05    148.338     64.530      shared
spare_2_06    149.580     64.800      shared
spare_2_07    175.770     64.530      lane 3
spare_2_08    197.046     64.530      lane 4
spare_2_09    209.466     64.530      lane 4
spare_2_10    243.054     64.530      lane 5
spare_3_00    9.396       90.450      lane 0
spare_3_01    42.984      90.450      lane 1
spare_3_02    55.404      90.450      lane 1
spare_3_03    76.626      90.450      lane 2
spare_3_04    102.870     90.450      shared
spare_3_05    148.338     90.450      shared
spare_3_06    149.580     90.180      shared
spare_3_07    175.770     90.450      lane 3
spare_3_08    197.046     90.450      lane 4
spare_3_09    209.466     90.450      lane 4
spare_3_10    243.054     90.450      lane 5
spare_4_00    9.396       116.100     lane 0
spare_4_01    32.778      116.100     lane 1
spare_4_02    55.404      116.100     lane 1
spare_4_03    79.488      116.100     lane 2
spare_4_04    102.870     116.100     shared
spare_4_05    148.338     116.100     shared
spare_4_06    149.580     115.830     shared
spare_4_07    172.962     115.830     lane 3
spare_4_08    197.046     116.100     lane 4
spare_4_09    219.672     115.830     lane 4
spare_4_10    243.054     116.100     lane 5
============  ==========  ==========  ==========

5.4 Spares used
---------------

Release 3.0 uses no spare cell, so all 55 groups are whole. The fix in
metal of release 2.1 used 36 cells of 14 groups on the layout of release
2.0; its plan and scripts are kept in eco/ and run from a checkout of that
release (implementation plan, section 12).


6 Hand-off views
================

The views are written into build/views by ``make views`` from the final
layout, which first builds the merged GDS (``make gds``). They are given in
the following table with the corner or mode of each and the part of each
that rests on estimates.

===========================  ==============  =============================  ==========================
File                         Make target     Corner or mode                 Estimates
===========================  ==============  =============================  ==========================
``inkster_fhi.gds``          ``make gds``,   layout                         macros are empty cells
                             ``make views``
``inkster_fhi.lef``          ``make views``  abstract                       none
``inkster_fhi.v``            ``make views``  netlist with scan chains,      none
                                             no supply ports
``inkster_fhi_ss.lib``       ``make views``  SS, 0.63 V, 100 C, functional  paths through the macros
``inkster_fhi_ff.lib``       ``make views``  FF, 0.77 V, 0 C, functional    paths through the macros
``inkster_fhi_ss.spef``      ``make views``  SS                             none
``inkster_fhi_ff.spef``      ``make views``  FF                             same wires as SS
``inkster_fhi_func.sdc``     ``make views``  functional                     none
``inkster_fhi_shift.sdc``    ``make views``  scan shift                     none
``inkster_fhi_capture.sdc``  ``make views``  scan capture                   none
===========================  ==============  =============================  ==========================

The Liberty models carry each corner's nominal delays, without the block's
own on-chip variation derate, so the chip applies its derate to their arcs
as it does to any cell. The view check of ``make signoff``
(``make check-views``) holds every input check and clock-to-output arc of
both models within 5 ps of the timer on the routed block with its extracted
wires, and reads the three SDCs back onto the final netlist with no warning.
Each output pin of the models carries the block's own wire up to the port
as its pin capacitance (0.07 to 1.84 fF over the 483 outputs of the SS
model of run so18, 1.78 fF at ``tx_valid[0]``, whose driver stands far
from its pin), and the chip's timer adds it to the load on the port's
net; the check reads the output tables at the port's load plus that
capacitance, as the chip's timer does.

The SRAM macros have a typical timing view only. Their arcs carry a 10%
derate at SS and FF in the block's sign-off, so every path through a macro
is an estimate, as are
the macros' power and the IR drop of section 3.3. The kit draws no layout of
the macros, so they are empty cells in the GDS, and the sign-off took them as
their LEF pins in LVS and DRC. LVS and DRC at chip level will see them the
same way. The kit's extraction rules hold one RC corner, so both SPEF files
carry the same wires. The model writer left out the path exceptions that
name a ``-to`` or ``-through`` point, which may make the Liberty models
tighter than the block. The models hold the functional mode only, and the
shift and capture modes are given by their SDCs alone.
