# ===========================================================================
# eco.tcl: timing repair on the routed design
# ===========================================================================

source flow/cts_settings.tcl
source flow/cts_procs.tcl
source flow/regions.tcl
source flow/scan_enable.tcl
source flow/eco_procs.tcl
set_thread_count $thread_count

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $cts_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/6_final.odb
source $wire_rc_file
set_dont_use $dont_use_cells

if {![info exists ::env(ROUTER_SETUP)]} {
  error "ROUTER_SETUP is not set: run this stage from make"
}
eval $::env(ROUTER_SETUP)

# Every mode at both corners, as in the route stage. The test mode scenes
# exist before the parasitics are read, since these reach only the scenes
# that are there.
set_mode func
set_mode shift
set_mode capture
foreach mode {shift capture} {
  foreach corner {ss ff} {
    define_scene ${corner}_$mode -mode $mode -liberty $cts_libs($corner)
  }
}

# Extracted parasitics, the sign-off run's or the finish stage's own. The
# kit's extraction rules hold one RC corner, so one file serves SS and FF.
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc -mode func    $func_sdc
read_sdc -mode shift   constraints/shift.sdc
read_sdc -mode capture constraints/capture.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# Repairs may not size, move or buffer the trunk, the gates or the trees,
# whose balance was set by the clock stage
set clock_cells {}
set clock_nets  {}
set queue [get_nets {clk_core clk_ref clk_cfg}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend clock_nets $net
  set fanout [clock_fanout $net]
  lappend clock_cells {*}[dict get $fanout cells]
  foreach pin [dict get $fanout gates] {
    set gate [get_cells -of_objects $pin]
    lappend clock_cells $gate
    lappend queue [output_net $gate]
  }
}
foreach cell $clock_cells {
  lappend clock_nets [output_net $cell]
}
set_dont_touch $clock_cells
set_dont_touch $clock_nets
puts "eco: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets kept as they are"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The same layers as in the route stage
set_routing_layers -signal $routing_layers -clock $trunk_layers
remove_fillers
global_route -start_incremental

set masters [record_masters $block]

repair_with_scan_enable 0
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

place_and_unroute_changed $block $masters eco
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $flow_dir/5_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
global_connect

# The finish stage fills this database and writes the final views again
write_db $flow_dir/5_eco.odb
puts "eco: $violations router violations"
