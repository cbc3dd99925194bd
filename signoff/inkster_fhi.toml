# ===========================================================================
# inkster_fhi.toml: sign-off configuration of the block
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

# ---------------------------------------------------------------------------
# Faults planted in a copy of the RTL, each caught by the run named
# ---------------------------------------------------------------------------
# Delay steps and the landing, interface specification section 3.6
[[fault]]
patch = "tests/faults/delay_landing_fill.patch"
fails = "bench:run/test=steps"

[[fault]]
patch = "tests/faults/step_after_boundary.patch"
fails = "bench:run/test=rsfec"

[[fault]]
patch = "tests/faults/step_at_wake.patch"
fails = "bench:run/test=steps"

[[fault]]
patch = "tests/faults/step_bits_only.patch"
fails = "bench:run/test=rsfec"

[[fault]]
patch = "tests/faults/step_phase_only.patch"
fails = "bench:run/test=rsfec"

[[fault]]
patch = "tests/faults/step_replaced.patch"
fails = "bench:run/test=rsfec"

# Descrambler history left from before a wake, sections 3.3 and 4
[[fault]]
patch = "tests/faults/stale_history.patch"
fails = "bench:run/test=steps"

# Lanes woken by one reload wake in the same cycle, section 4
[[fault]]
patch = "tests/faults/mut_lane1_gate.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "tests/faults/mut_lane2_gate.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "tests/faults/mut_wake_count.patch"
fails = "bench:run/test=idle"

# Replacing write within the divider's time, section 3.6
[[fault]]
patch = "tests/faults/step_ready_replaced.patch"
fails = "bench:run/test=rsfec"

# Accesses against each reset, sections 6.1 and 8
[[fault]]
patch = "tests/faults/load_local_in_ref_reset.patch"
fails = "bench:run/test=reset_ref"

[[fault]]
patch = "tests/faults/load_reply_hold.patch"
fails = "bench:run/test=reset_ref"

[[fault]]
patch = "tests/faults/ref_reload_skipped.patch"
fails = "bench:run/test=reset_ref"

[[fault]]
patch = "tests/faults/command_local_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/staging_local_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/status_local_in_core_reset.patch"
fails = "bench:run/test=idle"

[[fault]]
patch = "tests/faults/lane_read_in_reload.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/cut_access_acked.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/reply_hold.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/cfg_ack_in_reset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/cfg_readback_skipped.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/cut_access_before_readback.patch"
fails = "bench:run/test=reset_cfg"

# The access turn and clk_core's record of the last port access, sections
# 6.1 and 8.1
[[fault]]
patch = "tests/faults/turn_cleared_in_cfg_reset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/repeat_done_again.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/turn_left_out_of_repeat.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/record_at_take.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/open_kept_at_local_ack.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/index_write_taken_as_repeat.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/record_kept_at_swap_in_reset.patch"
fails = "bench:run/test=reset_cfg"

# The arm, commit and clear checks of the clk_cfg reset sweep, each the
# first to fail on its fault
[[fault]]
patch = "tests/faults/record_kept_at_swap.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/index_cleared_in_cfg_reset.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/clear_taken_as_repeat.patch"
fails = "bench:run/test=reset_cfg"

# Accesses cut by a clk_core or clk_ref reset at each stage, and accesses
# presented with a release, section 8.1
[[fault]]
patch = "tests/faults/armed_kept_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/staging_kept_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/clear_lost_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/commit_without_staged_rule.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/index_write_in_core_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/lane_read_at_core_release.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/swap_ahead_of_reload.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/command_held_in_ref_reset.patch"
fails = "bench:run/test=reset_ref"

[[fault]]
patch = "tests/faults/lane_write_held_in_ref_reset.patch"
fails = "bench:run/test=reset_ref"

[[fault]]
patch = "tests/faults/load_local_at_ref_release.patch"
fails = "bench:run/test=reset_ref"

# Counters and status at known cycles, and position counts through their wraps, sections 3.4 and 6.2
[[fault]]
patch = "tests/faults/lockloss_at_relock.patch"
fails = "bench:run/test=lock"

[[fault]]
patch = "tests/faults/status_locked_stuck.patch"
fails = "bench:run/test=lock"

[[fault]]
patch = "tests/faults/codeword_count_bit5.patch"
fails = "bench:run/test=rsfec"

[[fault]]
patch = "tests/faults/frame_count_saturates.patch"
fails = "bench:run/test=rsfec"

[[fault]]
patch = "tests/faults/x_wrap_keeps_z.patch"
fails = "bench:run/test=rsfec"

[[fault]]
patch = "tests/faults/z_start_saturates.patch"
fails = "bench:run/test=rsfec"

# The codeword count wrap and the FRAME_COUNT wrap, reached only by the long bench runs
[[fault]]
name    = "codeword_count_saturates"
patch   = "tests/faults/codeword_count_saturates.patch"
command = "make --no-print-directory bench-long"
says    = "BENCH FAIL codeword_wrap"

[[fault]]
name    = "frame_strobe_count_saturates"
patch   = "tests/faults/frame_strobe_count_saturates.patch"
command = "make --no-print-directory bench-long"
says    = "BENCH FAIL frame_count_wrap"

# The 16-bit saturations of the lane counters and the eCPRI block number
[[fault]]
name    = "gearbox_count_wraps"
patch   = "tests/faults/gearbox_count_wraps.patch"
command = "make --no-print-directory bench-long"
says    = "BENCH FAIL gearbox_saturate"

[[fault]]
name    = "lockloss_count_wraps"
patch   = "tests/faults/lockloss_count_wraps.patch"
command = "make --no-print-directory bench-long"
says    = "BENCH FAIL lockloss_saturate"

[[fault]]
name    = "ecpri_block_wraps"
patch   = "tests/faults/ecpri_block_wraps.patch"
command = "make --no-print-directory bench-long"
says    = "BENCH FAIL gearbox_saturate"

# The counter clear and the revision in ID, sections 6.2 and 6.4
[[fault]]
patch = "tests/faults/counter_clear_left_out.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/lockloss_kept_in_lane5.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/event_counted_at_clear.patch"
fails = "bench:run/test=collide"

[[fault]]
patch = "tests/faults/clear_with_write_qualifier.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/revision_outside_ack.patch"
fails = "bench:run/test=collide"

[[fault]]
name    = "clear_skips_saturated"
patch   = "tests/faults/clear_skips_saturated.patch"
command = "make --no-print-directory bench-long"
says    = "LANE_LOCKLOSS after the clear reads 0000ffff, expected 00000000"

# A short clk_core reset that the register port has not yet seen, a step
# back past re-based positions, and resets that reach the far-reset flags one
# edge late, sections 3.6, 8 and 8.1. The last two need the late reset probe
# inside the crossings, which only make late-reset compiles.
[[fault]]
patch = "tests/faults/index_write_local_at_release.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/lane_read_local_at_release.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/step_back_read_run.patch"
fails = "bench:run/test=rsfec"

[[fault]]
name    = "request_toggle_early_reset"
patch   = "tests/faults/request_toggle_early_reset.patch"
command = "make --no-print-directory late-reset"
says    = "late-reset: reset_cfg failed"

[[fault]]
name    = "strobe_toggle_early_reset"
patch   = "tests/faults/strobe_toggle_early_reset.patch"
command = "make --no-print-directory late-reset"
says    = "late-reset: reset_ref failed"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# The outline (die 259.200 x 129.624 um, at most 33,600 um2) is a limit of
# the specification and has no goal of its own here. The cell count of the
# specification is an estimate, not a target; the planned size is given in
# the implementation plan, section 1, and has no goal either.
