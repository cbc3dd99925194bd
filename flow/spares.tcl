# ===========================================================================
# spares.tcl: fixed spare-cell groups on a grid over the core
# ===========================================================================
# Sourced by the floorplan stage after the root cells, so that the groups
# take free sites around them. Global placement then works around the
# fixed groups.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set site  [expr {round($site_width * $dbu)}]

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
set busy [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

set group_width 0
foreach {name cell tie} $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the libraries"
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

# A span is free when it lies on its row, overlaps no placed cell, and lies
# wholly inside one lane region or outside all of them
proc span_free {row left} {
  global busy region_boxes group_width
  set box   [$row getBBox]
  set right [expr {$left + $group_width}]
  if {$left < [$box xMin] || $right > [$box xMax]} {
    return 0
  }
  if {[dict exists $busy [$box yMin]]} {
    foreach span [dict get $busy [$box yMin]] {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        return 0
      }
    }
  }
  foreach entry $region_boxes {
    lassign $entry x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && $left < $x1 && $right > $x0
        && ($left < $x0 || $right > $x1)} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Group places
# ---------------------------------------------------------------------------
# Each grid point takes the nearest free span within one pitch, searched
# outward along every row, since macros and the gate bank cover some points
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set places {}
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set gx [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set gy [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]
    set best ""
    set best_distance [expr {max($pitch_x, $pitch_y)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dy  [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $gy)}]
      if {$dy >= $best_distance} {
        continue
      }
      set start [expr {[$box xMin] + round(($gx - $group_width / 2.0 - [$box xMin]) / $site) * $site}]
      set start [expr {min(max($start, [$box xMin]), [$box xMax] - $group_width)}]
      set steps [expr {([$box xMax] - [$box xMin]) / $site}]
      foreach sign {1 -1} {
        for {set step 0} {$step <= $steps} {incr step} {
          set left [expr {$start + $sign * $step * $site}]
          set dx [expr {abs($left + $group_width / 2.0 - $gx)}]
          if {hypot($dx, $dy) >= $best_distance} {
            break
          }
          if {[span_free $row $left]} {
            set best [list $row $left]
            set best_distance [expr {hypot($dx, $dy)}]
            break
          }
        }
      }
    }
    if {$best eq ""} {
      error [format "no free span for a spare group within one pitch of %.2f %.2f" \
        [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
    }
    lassign $best row left
    set y [[$row getBBox] yMin]
    dict lappend busy $y [list $left [expr {$left + $group_width}]]
    lappend places [list [format "spare_%d_%02d" $row_index $column] $row $left]
  }
}

# ---------------------------------------------------------------------------
# Cells and ties
# ---------------------------------------------------------------------------
# Inputs go to the group's own tie cells and outputs stay open. The flop's
# clock, SE and SI are tied too, so it joins no chain and no clock tree.
set groups {}
foreach place $places {
  lassign $place group row x
  set y      [[$row getBBox] yMin]
  set orient [$row getOrient]
  set one    [odb::dbNet_create $block ${group}_one]
  set zero   [odb::dbNet_create $block ${group}_zero]
  set lane   NULL
  foreach entry $region_boxes {
    lassign $entry x0 y0 x1 y1 region_group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set lane $region_group
    }
  }

  set left $x
  foreach {name cell tie} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_$name]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    if {$lane ne "NULL"} {
      $lane addInst $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "one" ? $one : $zero}]
      }
    }
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
  [[$block findInst ${group}_tiehi] findITerm H] connect $one
  [[$block findInst ${group}_tielo] findITerm L] connect $zero
  lappend groups [list $group $x $y [expr {$x + $group_width}] [expr {$y + round($row_height * $dbu)}]]
}

# Repair must neither buffer nor remove the groups. The database refuses
# any later connection to a dont_touch cell, so the supplies are joined
# first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Every row is sampled each micron, which covers any standard cell placed
# later
set step     [expr {round(1.0 * $dbu)}]
set farthest 0.0
set far_at   {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e12
    foreach entry $groups {
      lassign $entry name x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_at [list $x $y]
    }
  }
}
puts [format "spares: %d groups of %.2f um, every row site within %.2f um of a group (at %.2f %.2f)" \
  [llength $groups] [expr {double($group_width) / $dbu}] [expr {$farthest / $dbu}] \
  [expr {[lindex $far_at 0] / $dbu}] [expr {[lindex $far_at 1] / $dbu}]]
if {$farthest > $spare_reach * $dbu} {
  error [format "a row site lies %.2f um from the nearest spare group, more than %.1f um" \
    [expr {$farthest / $dbu}] $spare_reach]
}

# ---------------------------------------------------------------------------
# List of groups
# ---------------------------------------------------------------------------
set contents {}
foreach {name cell tie} $spare_cells {
  dict incr contents [regsub {_ASAP7_75t_R$} $cell {}]
}
set contents [join [lmap {cell count} $contents {expr {$count > 1 ? "$count $cell" : $cell}}] {; }]

set channel [open $flow_dir/spare_groups.csv w]
puts $channel "# generated by make floorplan (flow/spares.tcl): spare groups at their lower left corner"
puts $channel "group,x_um,y_um,region,contents"
foreach entry $groups {
  lassign $entry name x0 y0
  set group  [[$block findInst ${name}_flop] getGroup]
  set region [expr {$group eq "NULL" ? "shared" : [$group getName]}]
  puts $channel [format "%s,%.3f,%.3f,%s,%s" $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $region $contents]
}
close $channel

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %.1f um2 in all, %.2f%% of the %.1f um2 of standard cells at their scan twins' size" \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
