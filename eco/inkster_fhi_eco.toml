# ===========================================================================
# inkster_fhi_eco.toml: sign-off configuration of the release 2.1 fix
# ===========================================================================
include = ["signoff/inkster_fhi.limits.toml", "signoff/inkster_fhi_common.toml"]
design  = "eco/design.json"

[vars]
synth  = "build/eco/synth"
layout = "build/eco/flow"

[files]
synth = "$synth/inkster_fhi.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Start of the fix
# ---------------------------------------------------------------------------
# The final database of release 2.0 as make builds it. The fix is in metal
# alone: every cell, its place and the fill stay, and so do the clock tree
# and the ports. Every routing layer changes, M1 included, since the vias
# onto the moved pins land on it.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a fix in metal alone on spare cells: only wires and vias change"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The layout stage routes again the 89 nets whose pins change, as
# metal_fix_nets.txt lists them, and the detailed router moves neighbours
# of those wires to clear its own violations. The bound allows four times
# the stage's count.
[[goal]]
figure = "nets_rerouted"
max    = 356

# ---------------------------------------------------------------------------
# Faults of the counter clear and the metal revision
# ---------------------------------------------------------------------------
# Each patch adds a further patch to eco/, which make applies after the
# ECO's own. The first takes the ECO's patch out, so the RTL is that of
# release 2.0.
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_counter_clear_left_out.patch"
fails = "bench:run/test=reset_core"

# A clear in traffic, every counter of every lane read back
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_lockloss_kept_in_lane5.patch"
fails = "bench:run/test=reset_core"

# Swap now and clear in one write, interface specification section 7
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_event_counted_at_clear.patch"
fails = "bench:run/test=collide"

# A clear cut by a clk_cfg reset clears again, section 8.1
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_clear_with_write_qualifier.patch"
fails = "bench:run/test=reset_cfg"

# cfg_rdata is 0 outside cfg_ack with cfg_addr held at 0, section 6.1
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_revision_outside_ack.patch"
fails = "bench:run/test=collide"

# The clear of a saturated 16-bit counter, reached only by the long runs
[[fault]]
name    = "clear_skips_saturated"
patch   = "tests/faults/clear_skips_saturated.patch"
build   = "make --no-print-directory eco-rtl"
command = "make --no-print-directory bench-long-eco"
says    = "LANE_LOCKLOSS after the clear reads 0000ffff, expected 00000000"
