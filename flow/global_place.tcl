# ===========================================================================
# global_place.tcl: first placement, scan stitching, timing-driven placement
# ===========================================================================

source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $floorplan_odb

utl::redirectStringBegin
read_sdc $func_sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages

source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------
global_placement -density $place_density
source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place -density $place_density

# Buffers of the timing-driven placement join their lane's region
global_connect
source flow/regions.tcl
join_regions

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db  $gpl_odb
write_def $flow_dir/2_1_global_place.def

# ---------------------------------------------------------------------------
# Checks of the placed netlist
# ---------------------------------------------------------------------------
source flow/checks.tcl
