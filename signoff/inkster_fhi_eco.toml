# ===========================================================================
# inkster_fhi_eco.toml: sign-off configuration of the ECO design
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

# Register access, with the access turn that the ECO adds
[[crossing]]
scheme = "qualified"
from   = ["u_shared.u_cdc.request_bus"]
to     = ["u_shared.u_cdc.request_address", "u_shared.u_cdc.request_data", "u_shared.u_cdc.request_index",
          "u_shared.u_cdc.request_write", "u_shared.u_cdc.request_port", "u_shared.u_cdc.request_turn"]
reason = "register access and its access turn, held by clk_cfg until acknowledged, taken in clk_core once the synchronized request toggle changes"

# ---------------------------------------------------------------------------
# Faults of the reset_cfg run
# ---------------------------------------------------------------------------
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/cfg_ack_in_reset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/cfg_readback_skipped.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/cut_access_before_readback.patch"
fails = "bench:run/test=reset_cfg"

# The access turn, sections 6.1 and 8.1. The turn exists only in the ECO's
# patch, so each of these faults adds a further patch to eco/.
[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_turn_cleared_in_cfg_reset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_repeat_done_again.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
build = "make --no-print-directory eco-rtl"
patch = "tests/faults/eco_turn_flips_on_local.patch"
fails = "bench:run/test=reset_cfg"

# The codeword count wrap, reached only by the long bench run
[[fault]]
name    = "codeword_count_saturates"
patch   = "tests/faults/codeword_count_saturates.patch"
command = "make --no-print-directory bench-long-eco"
says    = "BENCH FAIL codeword_wrap"

# ---------------------------------------------------------------------------
# Start of the ECO
# ---------------------------------------------------------------------------
# The final database of the frozen RTL, as make builds it. The added
# registers hang on the clock trees' leaf nets, and one gate of the old
# request_write cone drives nothing after the change.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_shared.u_cdc._0895_", "u_shared.u_cdc.done_turn*", "u_shared.u_cdc.done_valid*",
          "u_shared.u_cdc.request_bus*55*", "u_shared.u_cdc.request_bus*56*",
          "u_shared.u_cdc.request_port*", "u_shared.u_cdc.request_turn*", "u_shared.u_regs.port_turn*"]
reason = "the patch adds seven registers on existing leaf nets of the clock trees, and its new request_write cone leaves one old gate without a load, which the ECO removes"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# The patch's cone in the netlist of the patched RTL: 7 registers and 96
# gates, with a tenth more for repairs. One old gate fed only the changed
# register; ten allow for a sweep that reaches further.
[[goal]]
figure = "cells_added"
max    = 113

[[goal]]
figure = "cells_removed"
max    = 10
