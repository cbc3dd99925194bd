# ===========================================================================
# metal_fix.tcl: release 2.1 rewiring on spare cells
# ===========================================================================
# The connections come from scripts/metal_fix_plan.py. No cell is added,
# removed, moved or resized: pins change nets, and only the nets that gain
# or lose a pin are routed again.

source flow/cts_settings.tcl
set_thread_count $thread_count

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $cts_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

foreach name {ECO_START ECO_EDITS ROUTER_SETUP FLOW_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run this stage from make"
  }
}
read_db $::env(ECO_START)
source $wire_rc_file
set_dont_use $dont_use_cells
eval $::env(ROUTER_SETUP)
source $::env(ECO_EDITS)
set flow_dir $::env(FLOW_DIR)

set block [ord::get_db_block]

# Cells and places before the change
proc cell_census {block} {
  set census [dict create]
  foreach inst [$block getInsts] {
    dict set census [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $census
}
set before [cell_census $block]

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# Each spare that the fix uses must be a fixed cell of a group whose output
# drives nothing, with its inputs on tie cells
foreach name $metal_fix_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_fix: no spare cell $name"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "metal_fix: spare cell $name is [$inst getPlacementStatus], not fixed"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal] && [llength [$net getITerms]] > 1} {
      error "metal_fix: spare cell $name already drives [$net getName]"
    }
    if {[$term isInputSignal]} {
      set source [$net get1stITerm]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source $other
        }
      }
      if {![string match TIE* [[[$source getInst] getMaster] getName]]} {
        error "metal_fix: spare cell $name input [[$term getMTerm] getName] is on [$net getName], not a tie cell"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $trunk_layers
global_route -start_incremental

set touched [dict create]
foreach connect $metal_fix_connects {
  lassign $connect cell pin net_name
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "metal_fix: no cell $cell"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal_fix: $cell has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_fix_* $net_name]} {
      error "metal_fix: the layout has no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  # Spares and clock leaf nets are kept from repairs, and take the change
  # all the same
  set old [$term getNet]
  set kept {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $term disconnect
  }
  $term connect $net
  dict set touched [$net getName] $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Every touched net is routed again from nothing
foreach net [dict values $touched] {
  if {[$net isSpecial]} {
    error "metal_fix: [$net getName] is a special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_fix: [llength $metal_fix_connects] pins connected, [dict size $touched] nets routed again"
set rerouted [open $flow_dir/metal_fix_nets.txt w]
puts $rerouted [join [lsort [dict keys $touched]] \n]
close $rerouted

global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $flow_dir/5_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
global_connect

# Nothing placed may have changed
set after [cell_census $block]
if {$before ne $after} {
  set changes 0
  dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
      incr changes
    }
  }
  error "metal_fix: [expr {$changes + [dict size $before] - [dict size $after]}] cells changed, added or removed"
}

write_db $flow_dir/5_eco.odb
puts "metal_fix: $violations router violations"
