# ===========================================================================
# flow.mk: tool names and command lines for the make flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
SYNTHESIS   := gatesyn
ROUTER      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy
VIEWER      := openroad

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
# Synthesis script, output folder and optional lane count
SYNTHESIZE   = $(SYNTHESIS) tools/synth.tcl

# One layout stage script, with the settings taken from flow/settings.tcl
RUN_STAGE    = $(ROUTER) -exit

# Picture of a DEF, drawn off screen
DRAW_IMAGE   = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/image.tcl

# Layout check script on DEF and LEF
RUN_CHECK    = $(VIEWER) -no_init -exit

# Four-state simulation of a bench
SIMULATE     = $(SIMULATOR) sim --seed 1

# Equivalence of the synthesized netlist with the RTL
PROVE_EQUAL  = tools/eqcheck_job.sh
