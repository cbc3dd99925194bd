.. ===========================================================================
.. README.rst: the fix in metal of release 2.1
.. ===========================================================================

========================
Release 2.1 fix in metal
========================

These files made release 2.1, a change in metal alone on the final database
of release 2.0: the RTL patch of the counter clear and revision, the
rewiring plan and its layout stage, the sign-off configuration of the fix
with its frozen layers, the check of the paths through the used spares and
the checksums of the release 2.0 layout. They run from a checkout of
commit 45c9eae, whose Makefile calls them from their places of that time
(``make signoff SIGNOFF_FLAGS=--release``). From release 3.0 on, rtl/ holds
the patched RTL and the layout is built from synthesis, so no target of the
present Makefile or CI calls them.
