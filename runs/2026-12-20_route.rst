.. ===========================================================================
.. 2026-12-20_route.rst: routing and the macro spacing fix
.. ===========================================================================

==============================================
Routing and the macro spacing fix
==============================================

The clock stage's database of the final RTL was routed on M1 to M7 with the
trunk on its clock layers, repaired at global route, filled and extracted.

The first routes left 21 to 24 router violations, two or three of them
shorts, every one on M4 where fakeram macros meet. Back-to-back lane macros
stood 0.034 um apart, and stacked macros (the two of a lane and the two
program banks) abutted with a pin 0.048 um from the neighbour's obstruction,
against the 0.072 um that M4 needs beside wide metal. Some lines of the
router's report:

.. code-block:: text

   violation type: Corner Spacing
     srcs: inst:u_lane\[0\].u_delay.u_ram_hi.u_macro inst:u_lane\[1\].u_delay.u_ram_lo.u_macro
     bbox = (32.7980, 66.6720) - (32.8320, 66.6720) on Layer M4
   violation type: Short
     srcs: net:u_shared._0581_ inst:u_shared.u_program.u_bank_b.u_macro

Back-to-back macros now stand 0.54 um apart and stacked macros 0.48 um. With
the lane gaps alone four violations were left at the seam of the program
banks, and with the bank gap as well the route closed. The runs are compared
in the following table.

=============================  =========  ==========  ========  ===========
Run                            Overflow   Violations  Setup ps  Hold ps
=============================  =========  ==========  ========  ===========
macros abutting                0          21 to 24    -         -
lane macros apart              0          4           +14.2     +11.2
lane and bank macros apart     0          0           +31.1     +10.5 (FF)
=============================  =========  ==========  ========  ===========

The last row's slacks come from the finish stage's extracted parasitics, in
both modes at SS and FF. Global route cleared its first overflow of 6,460
tracks in five rounds with no layer derated, and repair added 1,252 hold and
263 setup buffers. Detailed routing took under 4 minutes on 8 threads.

A sign-off check of the electrical rules on a trial layout of the same flow
failed on ``port_buffers``: 397 ports reach logic with no buffer. The
placement stage does not yet insert port buffers, and this stays open.
