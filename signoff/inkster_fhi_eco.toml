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
