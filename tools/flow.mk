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

# The same script run from folder $(1), whose rtl/ and constraints/ it reads,
# into output folder $(2), both given from the repository root
SYNTHESIZE_IN = cd $(1) && $(SYNTHESIS) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(2)

# One layout stage script, with the settings taken from flow/settings.tcl
RUN_STAGE    = $(ROUTER) -exit

# A routing or ECO stage, with settings of the router's own that the stage
# applies after reading its database. The router's repairs also buffer nets
# against crosstalk, which no limit asks for, and this turns that off.
RUN_ROUTE    = ROUTER_SETUP='set_signoff_parts -noise_cures 0' $(ROUTER) -exit

# Picture of a DEF, drawn off screen
DRAW_IMAGE   = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/image.tcl

# Layout check script on DEF and LEF
RUN_CHECK    = $(VIEWER) -no_init -exit

# Four-state simulation of a bench
SIMULATE     = $(SIMULATOR) sim --seed 1

# Equivalence of the synthesized netlist with the RTL
PROVE_EQUAL  = tools/eqcheck_job.sh

# Gate-level simulation of a netlist, on four threads
SIMULATE_GATES   = $(SIMULATOR) sim --seed 1 --threads 4 --build-threads 4

# Switching activity of the instance {scope}, from {start_ps} on to the end
# of the run, written as SAIF to {saif}. The fields are filled in by
# scripts/idle_power.py once the bench has printed its window.
ACTIVITY_OPTIONS = --activity {saif} --activity-scope {scope} --activity-from {start_ps}

# Zero-delay Verilog models of the cells in the Liberty files $(1), written
# to $(2). Clock gates get none and take the model in sim/.
CELL_MODELS      = $(SYNTHESIS) models $(addprefix --lib ,$(1)) -o $(2)
