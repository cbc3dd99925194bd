# ===========================================================================
# check_floorplan.tcl: placed design against floorplan, scan and spares
# ===========================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DEF set to
# the placed DEF and CHECK_FLOORPLAN_DEF to the floorplan DEF

source flow/settings.tcl

set findings {}
proc fail {text} {
  global findings
  lappend findings $text
  puts "CHECK FAIL $text"
}

foreach name {CHECK_DEF CHECK_FLOORPLAN_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CHECK FAIL $name is not set or names no file"
    exit 1
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Utilization and outline at the floorplan
# ---------------------------------------------------------------------------
# The floorplan DEF is read as text, since one session holds one design.
# Its rows span the core before taps cut them.
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set channel [open $::env(CHECK_FLOORPLAN_DEF) r]
set text [read $channel]
close $channel

set first [string first "\nCOMPONENTS " $text]
set last  [string first "\nEND COMPONENTS" $text]
set components [string range $text $first $last]
set used 0.0
set core_x0 ""
foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
  if {$master eq $tap_cell} {
    continue
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "floorplan cell master $master is unknown"
    continue
  }
  set used [expr {$used + double([$cell getWidth]) * [$cell getHeight]}]
}
foreach {line x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
  set x1 [expr {$x + $count * $step}]
  if {$core_x0 eq ""} {
    lassign [list $x $y $x1 $y] core_x0 core_y0 core_x1 core_y1
  }
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x1)}]
  set core_y1 [expr {max($core_y1, $y + round($row_height * $dbu))}]
}
if {$core_x0 eq "" || $used == 0.0} {
  fail "the floorplan DEF has no rows or no cells"
} else {
  set utilization [expr {$used / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  if {abs($utilization - $core_utilization) > 0.01} {
    fail [format "utilization %.1f%% at the floorplan, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  }
  puts [format "floorplan: utilization %.2f%%" [expr {100 * $utilization}]]
}
if {abs([$die dx] - 2 * [$die dy]) > round($site_width * $dbu)} {
  fail [format "die %.2f x %.2f um is not twice as wide as high" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Macros: orientation toward their own strip, and keep-outs
# ---------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram7_256x34"} {
    if {![regexp {^u_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
      fail "macro $name belongs to no lane"
      continue
    }
    set expected [expr {$lane % 2 ? "MY" : "R0"}]
  } elseif {$master eq "fakeram7_64x256"} {
    set expected MY
  } else {
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ne $expected} {
    fail "macro $name faces [$inst getOrient], not $expected"
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}

# Straps across each macro's M4 supply rails
set strap_layer [$tech findLayer M5]
foreach macro $macros {
  set mbox [$macro getBBox]
  set rail_low  [expr {[$mbox xMin] + round(0.048 * $dbu)}]
  set rail_high [expr {[$mbox xMax] - round(0.048 * $dbu)}]
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set spans [dict create]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
            continue
          }
          if {[$box xMin] >= $rail_low && [$box xMax] <= $rail_high} {
            dict lappend spans [$box xMin] [list [$box yMin] [$box yMax]]
          }
        }
      }
    }

    # Rails of this supply, from the macro's pin shapes. R0 and MY leave
    # y unchanged.
    set rail_bottom ""
    set rail_top    ""
    set mterm [[$macro getMaster] findMTerm $supply]
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set bottom [expr {[lindex [$macro getLocation] 1] + [$shape yMin]}]
          set top    [expr {[lindex [$macro getLocation] 1] + [$shape yMax]}]
          if {$rail_bottom eq "" || $bottom < $rail_bottom} {
            set rail_bottom $bottom
          }
          if {$rail_top eq "" || $top > $rail_top} {
            set rail_top $top
          }
        }
      }
    }
    if {$rail_bottom eq ""} {
      fail "macro [$macro getName] has no $supply pin shapes"
      continue
    }

    # A strap counts where its pieces reach from the lowest rail to the
    # highest that the core's straps can reach
    set straps 0
    dict for {x pieces} $spans {
      set reach $rail_bottom
      foreach piece [lsort -integer -index 0 $pieces] {
        if {[lindex $piece 0] <= $reach} {
          set reach [expr {max($reach, [lindex $piece 1])}]
        }
      }
      if {$reach >= min($rail_top, [[$block getCoreArea] yMax] - round(0.6 * $dbu))} {
        incr straps
      }
    }
    if {$straps < 2} {
      fail "macro [$macro getName] has $straps M5 $supply straps across its rails, not 2"
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set keep_out_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {$cx > [$mbox xMin] - $halo && $cx < [$mbox xMax] + $halo
        && $cy > [$mbox yMin] - $halo && $cy < [$mbox yMax] + $halo} {
      incr keep_out_cells
      if {$keep_out_cells <= 5} {
        fail "cell [$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$keep_out_cells > 5} {
  fail "[expr {$keep_out_cells - 5}] more cells lie in macro keep-outs"
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict incr taps [[$inst getBBox] yMin]
  }
}
set short_rows 0
set bare_rows  0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < round($min_strip * $dbu)} {
    incr short_rows
  }
  if {![dict exists $taps [$box yMin]]} {
    incr bare_rows
  }
}
if {$short_rows} {
  fail "$short_rows rows are shorter than $min_strip um"
}
if {$bare_rows} {
  fail "$bare_rows rows have no tap"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set lane_pins [dict create]
set west_pattern {^(cfg_|ref_sync|clk_ref|clk_cfg|rst_|scan_)}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set south [expr {[$box yMin] <= [$die yMin]}]
  set north [expr {[$box yMax] >= [$die yMax]}]
  set west  [expr {[$box xMin] <= [$die xMin]}]
  if {[regexp {^rx_(data|valid)\[(\d+)\]$} $name -> bus bit]} {
    if {!$south} {
      fail "pin $name is not on the south edge"
    }
    set lane [expr {$bus eq "data" ? $bit / 66 : $bit}]
    set rank [expr {$bus eq "data" ? $bit % 66 : 66}]
    dict lappend lane_pins "rx $lane" [list $rank $x]
  } elseif {[regexp {^tx_(data|valid|phase)\[(\d+)\]$} $name -> bus bit]} {
    if {!$north} {
      fail "pin $name is not on the north edge"
    }
    switch $bus {
      data  { set lane [expr {$bit / 66}]; set rank [expr {$bit % 66}] }
      valid { set lane $bit; set rank 66 }
      phase { set lane [expr {$bit / 6}]; set rank [expr {67 + $bit % 6}] }
    }
    dict lappend lane_pins "tx $lane" [list $rank $x]
  } elseif {$name eq "clk_core"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    if {!$south || abs($x - $middle) > round(2.0 * $dbu)} {
      fail "pin clk_core is not at the middle of the south edge"
    }
  } elseif {[regexp $west_pattern $name]} {
    if {!$west} {
      fail "pin $name is not on the west edge"
    }
  }
}

# Bit order within a lane and lane order from west to east
foreach side {rx tx} {
  set previous_east -1
  for {set lane 0} {[dict exists $lane_pins "$side $lane"]} {incr lane} {
    set xs [lmap entry [lsort -integer -index 0 [dict get $lane_pins "$side $lane"]] { lindex $entry 1 }]
    if {$xs ne [lsort -integer $xs]} {
      fail "$side pins of lane $lane are not in bit order"
    }
    if {[lindex $xs 0] <= $previous_east} {
      fail "$side pins of lane $lane are not east of lane [expr {$lane - 1}]"
    }
    set previous_east [lindex $xs end]
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is followed from scan_in through buffers and inverters, flop by
# flop, to scan_out. Every scan flop but the spares lies in one chain, and
# every flop of a chain has the same clock port.
# Buffers and inverters of any kind: one signal input, one output, no state
proc single_input {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[single_input [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return none
}

# Spares that a fix in metal uses, one name a line in CHECK_USED_SPARES.
# A used spare flop is held to the rules of every other scan flop.
set used_spares [dict create]
if {[info exists ::env(CHECK_USED_SPARES)]} {
  set channel [open $::env(CHECK_USED_SPARES) r]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findInst $name] eq "NULL"} {
      fail "used spare $name is not in the design"
    } else {
      dict set used_spares $name 1
    }
  }
  close $channel
  puts "spares: [dict size $used_spares] used by a fix in metal"
}

set scan_flops  {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}

# Chains 0 to 9 hold clk_core, 10 clk_cfg and 11 clk_ref
set chain_clock [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set chain_clock $chain [expr {$chain < $scan_core_chains ? "clk_core"
                                   : $chain == $scan_core_chains ? "clk_cfg" : "clk_ref"}]
}

set chained      [dict create]
set chains_found 0
set core_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net     [$in_term getNet]
  set sources {}
  set length  0
  set last    ""
  set ended   0
  while {!$ended} {
    set loads [loads_through_buffers $net]
    set next ""
    foreach load $loads {
      if {[string match *dbITerm* $load]} {
        if {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      } elseif {[$load getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }
    if {$next eq ""} {
      fail "scan chain $chain stops after $length flops"
      break
    }
    incr length
    dict set chained [$next getName] $chain
    dict set sources [clock_source $next] 1
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > [llength $scan_flops] + [llength $spare_flops]} {
      fail "scan chain $chain loops"
      break
    }
  }
  if {!$ended} {
    continue
  }
  incr chains_found
  if {$chain < $scan_core_chains} {
    lappend core_lengths $length
  }
  if {[dict size $sources] != 1} {
    fail "scan chain $chain crosses clocks: [lsort [dict keys $sources]]"
  } elseif {[dict keys $sources] ne [dict get $chain_clock $chain]} {
    fail "scan chain $chain is clocked by [dict keys $sources], not [dict get $chain_clock $chain]"
  }
  if {$last ne "" && [regexp {\.stage1\$} [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flops, clock [lsort [dict keys $sources]]"
}
if {$chains_found != $scan_chain_count} {
  fail "$chains_found complete scan chains, not $scan_chain_count"
}

# Lengths of chains 0 to 9 within the balance of the longest
if {[llength $core_lengths] == $scan_core_chains} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > $scan_balance * $longest} {
    fail [format "scan chains 0 to %d range from %d to %d flops, more than %.0f%% apart" \
      [expr {$scan_core_chains - 1}] $shortest $longest [expr {100 * $scan_balance}]]
  }
  puts "scan chains 0 to [expr {$scan_core_chains - 1}]: $shortest to $longest flops"
}

# Every scan flop but the spares lies in one chain
set strays {}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
if {[llength $strays]} {
  fail "[llength $strays] scan flops are in no chain: [join [lrange $strays 0 4] {, }]"
}
puts "scan: [dict size $chained] flops in chains, [llength $scan_flops] scan flops besides the spares"

# The spare flops are exempt by name, since a logic fix puts one on a chain
# in metal. Until then its clock, SE and SI must be tied.
foreach inst $spare_flops {
  if {[dict exists $chained [$inst getName]]} {
    fail "spare flop [$inst getName] is in scan chain [dict get $chained [$inst getName]]"
  }
  foreach pin {CLK SE SI} {
    set net [[$inst findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fail "spare flop [$inst getName] has $pin not tied"
    }
  }
}
puts "scan: [llength $spare_flops] spare flops (spare_*) exempt from the chains, as spares for logic fixes in metal"

# Every SE pin but the unused spares' is driven from scan_en through buffers only
set se_pins 0
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  foreach load [loads_through_buffers [$scan_en getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"
        && [[$load getInst] getName] ni [lmap inst $spare_flops {$inst getName}]} {
      incr se_pins
    }
  }
}
if {$se_pins != [llength $scan_flops]} {
  fail "scan_en reaches $se_pins of [llength $scan_flops] SE pins through buffers"
}

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# A group is the cells named spare_ROW_COLUMN_*. Each holds every cell of
# the list, fixed, and every standard cell lies within reach of one.
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> group name]} {
    dict set spare_groups $group $name $inst
  } elseif {[string match spare_* [$inst getName]]} {
    fail "spare cell [$inst getName] belongs to no group"
  }
}

# A spare drives logic exactly when a fix lists it as used
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set drives 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set drives 1
    }
  }
  set used [dict exists $used_spares [$inst getName]]
  if {$drives && !$used} {
    fail "spare cell [$inst getName] drives logic but is not listed as used"
  } elseif {$used && !$drives} {
    fail "used spare [$inst getName] drives nothing"
  }
}
set spare_boxes {}
dict for {group members} $spare_groups {
  set missing {}
  foreach {name cell tie} $spare_cells {
    if {![dict exists $members $name]} {
      lappend missing $name
    } elseif {[[[dict get $members $name] getMaster] getName] ne $cell} {
      fail "spare cell ${group}_$name is not $cell"
    }
  }
  if {[llength $missing]} {
    fail "spare group $group lacks [join $missing {, }]"
  }
  set x0 ""
  dict for {name inst} $members {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "spare cell [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend spare_boxes [list $x0 $y0 $x1 $y1]
}

# Reach from the centre of each standard cell to the nearest group's outline.
# Each bin of the reach's size keeps the groups within reach of any of its
# points, and a cell with none there is measured against every group.
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}
}

set reach     [expr {$spare_reach * $dbu}]
set bin_size  [expr {round($reach)}]
set far_cells {}
set farthest  0.0
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set bin [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]]
  if {![dict exists $bins $bin]} {
    lassign $bin column row
    set bx0 [expr {$column * $bin_size}]
    set by0 [expr {$row * $bin_size}]
    set bx1 [expr {$bx0 + $bin_size}]
    set by1 [expr {$by0 + $bin_size}]
    set near {}
    foreach entry $spare_boxes {
      lassign $entry x0 y0 x1 y1
      if {hypot(max($x0 - $bx1, 0, $bx0 - $x1), max($y0 - $by1, 0, $by0 - $y1)) <= $reach} {
        lappend near $entry
      }
    }
    dict set bins $bin $near
  }
  set nearest 1e12
  foreach entry [dict get $bins $bin] {
    set nearest [expr {min($nearest, [box_distance $entry $x $y])}]
  }
  if {$nearest > $reach} {
    foreach entry $spare_boxes {
      set nearest [expr {min($nearest, [box_distance $entry $x $y])}]
    }
    if {[llength $spare_boxes]} {
      lappend far_cells [format "%s (%.1f um)" [$inst getName] [expr {$nearest / $dbu}]]
    } else {
      lappend far_cells "[$inst getName] (no group)"
    }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
if {[llength $far_cells]} {
  fail [format "%d cells lie more than %.0f um from a spare group: %s" \
    [llength $far_cells] $spare_reach [join [lrange $far_cells 0 4] {, }]]
}
if {[llength $spare_boxes]} {
  puts [format "spares: %d groups, the farthest standard cell %.2f um from one" \
    [dict size $spare_groups] [expr {$farthest / $dbu}]]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_allowed [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]
if {$top_allowed > 7 || [lindex [split $routing_layers -] 1] ne $signal_layer_max} {
  fail "signal layers $routing_layers reach above M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        fail "supply net [$net getName] uses [$layer getName]"
        break
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $findings]} {
  puts "check_floorplan: [llength $findings] findings"
  exit 1
}
puts "check_floorplan: PASS"
