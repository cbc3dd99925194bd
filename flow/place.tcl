# ===========================================================================
# place.tcl: repair, scan enable tree, detailed placement and timing
# ===========================================================================

source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $gpl_odb
read_sdc $func_sdc
source $wire_rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Case analysis keeps repair off scan_en and scan_mode, so it is lifted
# while the design is repaired and scan_en gets its buffer tree
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# New buffers need their supplies and the region they stand in
global_connect
source flow/regions.tcl
join_regions

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing at SS with derates
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_db  $place_odb
write_def $flow_dir/2_place.def
