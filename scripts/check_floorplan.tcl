# ===========================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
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
set lane_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram7_256x34"} {
    if {![regexp {^u_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
      fail "macro $name belongs to no lane"
      continue
    }
    set expected [expr {$lane % 2 ? "MY" : "R0"}]
    set lane_count [expr {max($lane_count, $lane + 1)}]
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
# flop, to scan_out. Every scan flop lies in one chain, and every flop of a
# chain has the same clock source.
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

# Clock port of a flop, and the lane gate on the way if there is one
proc clock_source {inst} {
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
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
    if {[regexp {u_gate_lane\\?\[(\d+)\\?\]} [$driver getName] -> lane]} {
      set gate $lane
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none $gate]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
set chains_found 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net     [$in_term getNet]
  set sources {}
  set gates   {}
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
    lassign [clock_source $next] port gate
    dict set sources $port 1
    dict set gates "$gate" 1
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} {
      fail "scan chain $chain loops"
      break
    }
  }
  if {!$ended} {
    continue
  }
  incr chains_found
  incr chained $length
  if {[dict size $sources] != 1} {
    fail "scan chain $chain crosses clocks: [dict keys $sources]"
  }
  set expected_gate [expr {$chain < $lane_count ? $chain : ""}]
  if {[dict keys $gates] ne [list $expected_gate]} {
    fail "scan chain $chain takes flops behind lane gates [dict keys $gates], not only lane $expected_gate"
  }
  if {$last ne "" && [regexp {\.stage1\$} [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flops, clock [dict keys $sources]"
}
if {$chains_found != $scan_chain_count} {
  fail "$chains_found complete scan chains, not $scan_chain_count"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in a chain"
}

# Every SE pin is driven from scan_en through buffers only
set se_pins 0
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
  foreach load [loads_through_buffers [$scan_en getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
      incr se_pins
    }
  }
}
if {$se_pins != $scan_flops} {
  fail "scan_en reaches $se_pins of $scan_flops SE pins through buffers"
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
