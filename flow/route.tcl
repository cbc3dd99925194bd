# ===========================================================================
# route.tcl: global route, repair, antennas and detailed route
# ===========================================================================

# The clock stage's settings give both corners, the trunk layers and the
# repair margins
source flow/cts_settings.tcl
source flow/regions.tcl
source flow/scan_enable.tcl
set_thread_count $thread_count

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $cts_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $cts_odb
source $wire_rc_file
set_dont_use $dont_use_cells

# The make include passes settings of the router's own, empty for another
# router. Without the variable the stage stops, so that a run by hand does
# not drop them unseen.
if {![info exists ::env(ROUTER_SETUP)]} {
  error "ROUTER_SETUP is not set: run this stage from make"
}
eval $::env(ROUTER_SETUP)

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Hold is repaired in scan shift and capture too, where every port has a
# hold budget of 0 ps, against 40 ps on the receive lanes in functional
# mode. Port budgets count from the registers' mean clock arrival, so the
# constraints are read once the tree has wires.
set shift_sdc   constraints/shift.sdc
set capture_sdc constraints/capture.sdc
set scenes      {ss ff ss_shift ff_shift ss_capture ff_capture}

# The corners' scenes time the functional mode. The test mode scenes exist
# before any parasitics are read, since these reach only the scenes that
# are there.
set_mode func
set_mode shift
set_mode capture
foreach mode {shift capture} {
  foreach corner {ss ff} {
    define_scene ${corner}_$mode -mode $mode -liberty $cts_libs($corner)
  }
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc -mode func    $func_sdc
read_sdc -mode shift   $shift_sdc
read_sdc -mode capture $capture_sdc

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals route on M2 to M7, as placement estimated them. Wires that the
# router laid on M1 over the cells' own M1 pins broke the kit's rule that
# V0 be exactly as wide as M1 (V0.M1.AUX.3). Trunk nets keep to the clock
# layers, leaf nets route as signals. No layer is derated, because derating
# M3, the busiest layer in the lane strips, left overflow there.
set_routing_layers -signal $routing_layers -clock $trunk_layers

# Stops the stage on overflow
global_route -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
# Logic keeps its form for the equivalence proof, as after the tree. The
# scan enable tree is repaired too, with a margin for the detailed wires.
repair_with_scan_enable $scan_slew_margin_route
global_route -start_incremental
global_connect
join_regions
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
global_connect
join_regions
detailed_placement
global_route -end_incremental
check_placement -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's LEF states no antenna rules and the library has no diode, so
# the check is expected to find nothing, and a repair can only use jumpers
set antenna_nets [check_antennas]
puts "antennas at global route: $antenna_nets nets"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

# ---------------------------------------------------------------------------
# Timing at global route
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -scenes ss -fields {cap slew fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db $flow_dir/5_1_global_route.odb

# Detailed routing starts only from timing that is nearly met. Setup may
# miss by 1% of the clk_core period, which the wires usually gain back,
# hold may not miss at all.
set setup_floor -9.7
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < $setup_floor || $hold_slack < 0} {
  error [format "global route leaves setup %.1f ps and hold %.1f ps, so detailed routing is not started" \
    $setup_slack $hold_slack]
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $flow_dir/5_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

set antenna_nets [check_antennas]
global_connect

# Database and DEF before extraction, which drops the router's patches
write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
# Extraction refuses a layout with a short. The router has then counted the
# short among its violations, so the stage ends with those and without
# routed timing, which the finish stage measures in any case.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "route: extraction refused the layout ($message), routed timing not reported"
} else {
  write_spef $flow_dir/5_route.spef
  read_spef  $flow_dir/5_route.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach scene $scenes {
    puts [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout
report_scan_enable_limits
report_wire_length -summary

puts "route: $violations router violations, $antenna_nets antenna nets"
