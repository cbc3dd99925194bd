.. ===========================================================================
.. 2026-12-20_signoff.rst: first full sign-off run of the routed layout
.. ===========================================================================

==============================================
First full sign-off run (full2)
==============================================

The routed layout of the six-lane netlist (0 router violations, finish stage
of 2026-12-20 19:47) was copied and judged by the sign-off command in full,
with the crossings and inserted scan ports listed in the configuration. An
earlier run of the same layout (full1) was killed by the machine's memory
limit while a second whole run overlapped it. Its crossing and equivalence
failures, before the crossings and scan ports were listed, led to those
entries.

The verdicts of full2 are given in the following table.

===========  ======  ====================================================
Check        Result  Note
===========  ======  ====================================================
lock         pass
design       pass    14 of 14
bench        pass    17 of 17, cycles_per_kblock 2,640, latency 14
coverage     pass    90% bars met
mutants      pass    full draw and control draw above their bars
gatesim      pass    24 of 24, synthesized and final netlists
size         pass
structure    pass
crossings    pass    10 of 10
equiv        pass    6 of 6, scan held off
rtl          pass    6 of 6
placement    pass
macros       pass    11 of 11
grid         pass
routing      pass    5 of 5
antenna      n/a     the kit has no antenna rules
power        pass    macro power as the limits state, so an estimate
ir           pass    2.48% on VDD, 2.69% on VSS (limit 3%)
drc          pass    76 of 378 windows, stock-block rules not judged
lvs          pass    macros taken as black boxes with their LEF pins
parasitics   pass
corners      pass
slack        pass    42 of 42, both modes at SS and FF
electrical   fail    scan-enable slew and port buffers
clocks       pass    22 of 22
sdc          pass    22 of 22
constrained  pass    19 of 19
exceptions   pass    3 of 3, 36 exceptions, each with its reason
goals        pass    2 of 2
record       fail    runs/signoff.csv has no row yet
===========  ======  ====================================================

Lines from the report:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 1110 s
     fail slew/func/SS: 51 pins over; worst u_lane[1].u_shift.tx_data[8]$_SDFF_PP0_/SE 0.3918 ns (at most 0.32)
     fail port_buffers: 399 ports meet logic with no buffer or pad between
   PASS  slack        42 of 42 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1363 s

The electrical failures have known causes. The placement stage repairs
``scan_en`` with case analysis lifted, but the tree it builds leaves 51
scan-enable pins of one lane's transmit register at 0.392 ns. The placement
stage inserts no port buffers, so 399 ports meet logic directly. The fix is
``buffer_ports`` and a bounded scan-enable tree in placement, which then needs
the layout rebuilt. It was not run in this session.

The verdict was SIGNOFF FAIL with 27 checks passed and two failed. The run
gave setup slack +42.3 ps and hold slack +8.4 ps over both modes and
corners, and 87.2 mW for the workload. It was not made with --record, so
runs/signoff.csv does not exist yet and the record check fails. ``make
signoff`` from a clean checkout was not run.
