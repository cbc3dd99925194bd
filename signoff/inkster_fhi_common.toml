# ===========================================================================
# inkster_fhi_common.toml: macros, modes, ports and crossings of both designs
# ===========================================================================
# Macro models with overwrite semantics and held read data
[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Port drivers and loads, and budgets the specification leaves to the project
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_shared.u_cdc.request_toggle", "u_shared.u_cdc.reply_toggle",
          "u_shared.u_cdc.load_toggle", "u_shared.u_cdc.load_reply_toggle",
          "u_shared.u_cdc.strobe_toggle",
          "u_shared.u_cdc.cfg_core_flag", "u_shared.u_cdc.cfg_core_echo",
          "u_shared.u_cdc.core_cfg_flag", "u_shared.u_cdc.core_cfg_echo",
          "u_shared.u_cdc.cfg_ref_flag", "u_shared.u_cdc.cfg_ref_echo",
          "u_shared.u_cdc.ref_cfg_flag", "u_shared.u_cdc.ref_cfg_echo",
          "u_shared.u_cdc.ref_core_flag", "u_shared.u_cdc.ref_core_echo"]
reason = "request, reply, load and strobe toggles, and each domain's reset flag and its echo, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_shared.u_cdc.request_bus"]
to     = ["u_shared.u_cdc.request_address", "u_shared.u_cdc.request_data", "u_shared.u_cdc.request_index",
          "u_shared.u_cdc.request_write", "u_shared.u_cdc.request_port", "u_shared.u_cdc.request_turn",
          "u_shared.u_cdc.request_after_cut"]
reason = "register access with its access turn and the mark of an access after a cut one, held by clk_cfg until acknowledged, taken in clk_core once the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_shared.u_settings.reply_data"]
to     = ["u_shared.u_cdc.core_reply_data"]
reason = "read data held by clk_core until the next request, taken in clk_cfg once the synchronized reply toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_shared.u_cdc.load_bus"]
to     = ["u_shared.u_cdc.load_capture_write", "u_shared.u_cdc.load_data"]
reason = "timebase load value held by clk_cfg until acknowledged, taken in clk_ref once the synchronized load toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_shared.u_timebase.load_value"]
to     = ["u_shared.u_cdc.ref_reply_data"]
reason = "clk_ref copy of the load value, held while the load reply toggle crosses, taken in clk_cfg once it changes"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_shared.u_cdc.u_reset_core.stage1", "u_shared.u_cdc.u_reset_core.stage2"]
reason = "asynchronous assert, release through two stages in clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_ref_n"]
to     = ["u_shared.u_cdc.u_reset_ref.stage1", "u_shared.u_cdc.u_reset_ref.stage2"]
reason = "asynchronous assert, release through two stages in clk_ref"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_shared.u_cdc.u_reset_cfg.stage1", "u_shared.u_cdc.u_reset_cfg.stage2"]
reason = "asynchronous assert, release through two stages in clk_cfg"
