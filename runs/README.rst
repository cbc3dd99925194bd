.. ===========================================================================
.. README.rst: table of layout runs
.. ===========================================================================

=====================
Inkster-FHI runs
=====================

Each run that decided something is listed in the following table, with the
stage it reached and its figures at that stage. Slacks are at SS with 5%
derates, ideal clocks before the clock stage and estimated wires before
routing. A dash marks a figure that the stage does not give.

==========================  ===========  ========  ========  ========  ========  =====  ================
Run                         Stage        WNS ps    TNS ps    Hold ps   Overflow  DRC    Area
==========================  ===========  ========  ========  ========  ========  =====  ================
first synthesis             synthesis    -         -         -         -         -      71,887 cells
first placement             placement    -51.3     -134.4    +34.3     -         -      19,702 um2, 56%
placement after fixes       placement    +25.8     0         +16.7     0         -      19,698 um2, 57%
final RTL placement         placement    -14.9     -30.4     +30.7     -         -      19,724 um2, 56%
final RTL clock stage       clock tree   +39.5     0         +10.0     -         -      -
macros abutting             route        -         -         -         0         21     -
lane macros apart           route        +14.2     0         +11.2     0         4      -
lane and bank macros apart  finish       +31.1     0         +10.5     0         0      -
port buffers, macro lead    finish       +20.1     0         +9.8      0         0      20,138 um2, 58%
M2 signals, lead rounds     finish       +27.8     0         +10.4     0         0      -
M5 straps across macros     finish, ECO  +44.7     0         +11.6     0         0      20,175 um2, 58%
1.1 first synthesis         synthesis    -         -         -         -         -      64,992 cells
1.1 first layout            finish       +23.0     0         +10.8     0         0      -
1.1 final RTL               synthesis    -         -         -         -         -      63,652 cells
1.1 no placement buffers    route        +41.1     0         +9.9      0         56     -
1.1 leaf clusters of 50     finish       +20.8     0         +10.4     0         0      -
1.1 M5 pitch 4.32 um        finish, ECO  +39.0     0         +10.6     0         0      19,154 um2, 58%
1.1 outputs complemented    synthesis    -         -         -         -         -      61,998 cells
1.1 outputs, clock stage    clock tree   +30.0     0         +10.4     -         -      -
1.1 no buffers, final RTL   finish       +29.3     0         +10.0     0         0      18,916 um2, 57%
1.1 final layout, so9       finish       +25.3     0         +6.8      0         0      19,049 um2, 58%
1.1.1 release, so11         finish       +25.3     0         +6.8      0         0      19,049 um2, 58%
1.2 record, so12            finish       +25.3     0         +6.8      0         0      19,049 um2, 58%
1.2 release, so14           finish       +25.3     0         +6.8      0         0      19,049 um2, 58%
1.3 ECO layout, eco_so2     ECO, finish  +25.4     0         +6.8      0         0      19,059 um2, 58%
1.3 record, so15            ECO, finish  +25.4     0         +6.8      0         0      19,059 um2, 58%
1.3 release, so16           ECO, finish  +25.4     0         +6.8      0         0      19,059 um2, 58%
2.0 scan chains, spares     finish       +26.8     0         +10.5     0         0      19,248 um2, 58%
2.0 record, so18            finish       +24.6     0         +9.9      0         0      19,257 um2, 58%
2.0 release, so19           finish       +24.6     0         +9.9      0         0      19,257 um2, 58%
2.1 fix in metal, so20c     ECO, finish  +24.6     0         +9.9      0         0      19,257 um2, 58%
2.1 release, so21           ECO, finish  +24.6     0         +9.9      0         0      19,257 um2, 58%
3.0 first layout            route        -13.8     -         +10.0     0         -      -
3.0 reply image registered  finish       +17.8     0         +11.2     0         0      -
3.0 outline of RTL freeze   finish       +23.3     0         +10.5     0         0      19,465 um2, 59%
3.0 record, so30            finish       +23.3     0         +10.5     0         0      19,465 um2, 59%
3.0 release, so31           finish       +23.3     0         +10.5     0         0      19,465 um2, 59%
==========================  ===========  ========  ========  ========  ========  =====  ================

The records beside this table give the cause and fix of each change. The
rows headed 1.1 are described in the record "Cell and power recovery for
release 1.1"; the slacks of the first row without placement buffers are
those of the clock stage, and its route stage left 56 router violations.
The second such row, at the final RTL, routed clean, but its workload
standard-cell power at TT was 36.730 mW against 36.476 mW of the final
layout, since repair then sized 933 more flops up to SDFHx2, so it was not
adopted. The release run so11 of 1.1.1 built a layout identical to that
of so9; its record is "Release 1.1.1". The runs so12 and so14 of release
1.2 built it again unchanged; their record is "Release 1.2: bench gaps
closed". The row headed 1.3 is the functional ECO on that layout, whose
figures the record run so15 and the release run so16 repeat; its record is
"Release 1.3: functional ECO of the access turn". The row "2.0 scan chains, spares" is
the layout with balanced scan chains and spare cells; its record is
"Release 2.0: balanced scan chains and spares". The rows of the record run so18
and the release run so19 are the final layout of release 2.0, with the
register-port RTL; their record is "Release 2.0: production respin",
which also gives the sign-off command's slacks of that layout (+30.9 ps
of setup at SS, +7.6 ps of hold at FF). The record run so17 built the
same layout and is described there. The rows headed 2.1 are the fix in metal of
release 2.1 on that layout in the record run so20c and the release run
so21, from the timing report of its finish step; its record is "Release 2.1: counter clear in metal",
which gives the sign-off command's slacks (+30.9 ps of setup at SS, +7.7 ps
of hold at FF), the paths through the used spares and the release run.

The rows headed 3.0 are described in the record "Release 3.0: three repairs
laid out". The first stopped at global route below the setup floor, and the
second built a die above the outline limit, so neither was routed on or
kept.
