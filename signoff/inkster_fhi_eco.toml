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
