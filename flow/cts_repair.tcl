# ===========================================================================
# cts_repair.tcl: timing repair behind the built clock tree
# ===========================================================================

source flow/cts_settings.tcl
source flow/cts_procs.tcl
source flow/regions.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set_thread_count $thread_count

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $cts_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $cts_tree_odb
source $wire_rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing before repair
# ---------------------------------------------------------------------------
# Worst over both corners: setup binds at SS and hold at FF
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Logic is sized and buffered but not rebuilt, so that the netlist keeps the
# synthesized cones that the equivalence proof pairs with the RTL
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# New buffers need their supplies
global_connect

join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing after repair
# ---------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $cts_odb
write_def $cts_def
