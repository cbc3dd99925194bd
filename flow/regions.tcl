# ===========================================================================
# regions.tcl: cells that steps add join the region they stand in
# ===========================================================================
# Buffers and resized cells from placement and repair belong to no group,
# and the legalizer keeps such cells out of the lane regions. Each one that
# stands inside a lane region, or in the channel beside it, joins it before
# it is legalized. A channel is too narrow for a large buffer, which the
# legalizer would otherwise carry to the shared column.

proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set reach [expr {round($::lane_channel * [$block getDefUnits])}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined added cells join the lane they stand in"
}
