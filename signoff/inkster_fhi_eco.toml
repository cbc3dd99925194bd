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
