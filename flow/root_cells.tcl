# ===========================================================================
# root_cells.tcl: gate bank, enable registers and reset copies at the root
# ===========================================================================
# Sourced by the floorplan stage after the scan swap. The cells are placed
# on free sites close to the clk_core pin and set FIRM, so that placement
# builds the rest of the design around them.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Rows by height, lowest first
set rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]]

# Occupied x intervals of each row
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free site to x in a row, searched outward one site at a time
proc place_on_row {inst row_index x} {
  global rows taken dbu site_width
  set row   [lindex $rows $row_index]
  set box   [$row getBBox]
  set y     [$box yMin]
  set width [[$inst getMaster] getWidth]
  set site  [expr {round($site_width * $dbu)}]
  set start [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
  set busy  [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$start + $sign * $step * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $busy {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $left $right]
        return
      }
    }
  }
  error "no free site for [$inst getName] on row $row_index"
}

# ---------------------------------------------------------------------------
# Cells of the root
# ---------------------------------------------------------------------------
# Gates in lane order with the shared gate between the west and east
# lanes, as their regions stand across the die
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx4_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_order {}
foreach inst $gates {
  if {[regexp {u_gate_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    lappend gate_order [list [expr {$lane < $lane_count / 2 ? $lane : $lane + 1}] $inst]
  } else {
    lappend gate_order [list [expr {$lane_count / 2}] $inst]
  }
}
set gates [lmap entry [lsort -integer -index 0 $gate_order] { lindex $entry 1 }]

# Each gate's enable register and any inverter or buffer before ENA
set enable_cells [dict create]
foreach gate $gates {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend cells $driver
    set master [$driver getMaster]
    if {[$master isSequential]} {
      break
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      error "logic between [$gate getName] and its enable register: [$driver getName]"
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  dict set enable_cells $gate $cells
}

# Registered copies of the core reset, one a lane
set reset_copies {}
foreach inst [$block getInsts] {
  if {[string match $reset_copy_pattern [$inst getName]]} {
    lappend reset_copies $inst
  }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Gate bank in one row a few rows above the south edge, enable registers in
# the rows above their own gate, reset copies above those
set root_x   [expr {$core_margin_x + $core_w / 2}]
set gate_row $root_row
set pitch    [expr {2.0 * [[[lindex $gates 0] getMaster] getWidth] / $dbu}]
set x        [expr {$root_x - $pitch * ([llength $gates] - 1) / 2}]
foreach gate $gates {
  place_on_row $gate $gate_row [expr {$x * $dbu}]
  set row [expr {$gate_row + 1}]
  foreach cell [dict get $enable_cells $gate] {
    place_on_row $cell $row [expr {$x * $dbu}]
    incr row
  }
  set x [expr {$x + $pitch}]
}

set row [expr {$gate_row + 4}]
set x   [expr {$root_x - 4.0}]
foreach inst $reset_copies {
  place_on_row $inst $row [expr {$x * $dbu}]
  set x [expr {$x + 2.0}]
}
puts "root cells: [llength $gates] gates, [llength [concat {*}[dict values $enable_cells]]] enable cells, [llength $reset_copies] reset copies"
