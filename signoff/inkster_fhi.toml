# ===========================================================================
# inkster_fhi.toml: sign-off configuration of the frozen design
# ===========================================================================
include = ["signoff/inkster_fhi.limits.toml", "signoff/inkster_fhi_common.toml"]
design  = "design.json"

# A finished layout can be judged from a copy with -D synth=... -D layout=...
[vars]
synth  = "build/synth"
layout = "build/flow"

[files]
synth = "$synth/inkster_fhi.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Register access, with the fields that the frozen RTL carries
[[crossing]]
scheme = "qualified"
from   = ["u_shared.u_cdc.request_bus"]
to     = ["u_shared.u_cdc.request_address", "u_shared.u_cdc.request_data", "u_shared.u_cdc.request_index", "u_shared.u_cdc.request_write"]
reason = "register access held by clk_cfg until acknowledged, taken in clk_core once the synchronized request toggle changes"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# The outline of the release 1.1 netlist (die 259.200 x 129.624 um, at most
# 33,600 um2) is a limit of the specification since release 1.1.1 and has
# no goal of its own here. The cell count of the specification is an
# estimate, not a target; the planned size is given in the implementation
# plan, section 1, and has no goal either.


# The frozen design fails the reset_cfg run on an access that a clk_cfg reset
# cuts (tb/pending), so the two faults that that run catches are planted in
# the ECO design alone.

# The codeword count wrap, reached only by the long bench run
[[fault]]
name    = "codeword_count_saturates"
patch   = "tests/faults/codeword_count_saturates.patch"
command = "make --no-print-directory bench-long"
says    = "BENCH FAIL codeword_wrap"
