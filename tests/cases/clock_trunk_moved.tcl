# ===========================================================================
# clock_trunk_moved.tcl: bad case with one trunk buffer misplaced
# ===========================================================================
# Runs in the router from the repository root, from CASE_IN (.odb) to
# CASE_OUT. The trunk buffer behind lane 0's gate goes to the far corner of
# the core, so lane 0's registers fall well behind the others.

source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CASE_IN)

set gate {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_clock_gate] && [regexp {u_gate_lane\\?\[0\\?\]} [get_full_name $cell]]} {
    set gate $cell
  }
}
if {$gate eq ""} {
  error "no clock gate of lane 0"
}
set net    [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
set trunk  [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
if {[llength $trunk] != 1 || ![get_property $trunk is_buffer]} {
  error "lane 0's gate drives no single trunk buffer"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set cell  [sta::sta_to_db_inst $trunk]
$cell setPlacementStatus PLACED
$cell setLocation [expr {[$core xMax] - [[$cell getMaster] getWidth]}] [expr {[$core yMax] - [[$cell getMaster] getHeight]}]
puts "moved [get_full_name $trunk] to the north-east corner of the core"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
