# ===========================================================================
# eco_functional.tcl: functional ECO on the final database
# ===========================================================================
# The edits come from scripts/eco_cones.py: the registers that the patched
# RTL adds or changes and the cells of their fan-in cones. Every other cell
# keeps its place, and only the nets whose pins change are routed again.

source flow/cts_settings.tcl
source flow/regions.tcl
set_thread_count $thread_count

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $cts_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

foreach name {ECO_START ECO_EDITS ROUTER_SETUP} {
  if {![info exists ::env($name)]} {
    error "$name is not set: run this stage from make"
  }
}
read_db $::env(ECO_START)
source $wire_rc_file
set_dont_use $dont_use_cells
eval $::env(ROUTER_SETUP)
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $routing_layers -clock $trunk_layers
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
set touched [dict create]
set ties    0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }

  # Clock leaf nets are kept from repairs, and take a new sink all the same
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

# A reference of the edits: a new net, a net of the layout, an input port
# (taken behind its buffer) or a constant (from a tie cell of its own)
proc reference_net {ref} {
  lassign $ref kind name
  set block $::block
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    layout {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the layout has no net $name"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: the layout has no port $name"
      }
      set net   [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    const {
      incr ::ties
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$::db findMaster $master] eco_tie_$::ties]
      set net [odb::dbNet_create $block eco_tie_net_$::ties]
      connect_pin $tie [expr {$name ? "H" : "L"}] $net
      return $net
    }
  }
  error "eco: reference not understood: $ref"
}

# Names from the netlist keep their brackets escaped, as the database holds
# those of the cells that it read from the netlist
proc create_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $master"
  }
  return [odb::dbInst_create $::block $cell_master [string map {[ \\[ ] \\]} $name]]
}

proc find_cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

# ---------------------------------------------------------------------------
# Cells of the cones
# ---------------------------------------------------------------------------
set added {}
foreach entry $eco_added_cells {
  lassign $entry name master pins
  set inst [create_cell $name $master]
  lappend added $inst
  foreach {pin ref} $pins {
    connect_pin $inst $pin [reference_net $ref]
  }
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Changed registers take their new data input. Added ones are scan flops
# with their outputs on the nets that the cones read.
set swept_roots {}
foreach entry $eco_changed_registers {
  lassign $entry name ref
  set inst [find_cell $name]
  if {$inst eq "NULL"} {
    error "eco: the layout has no register $name"
  }
  lappend swept_roots [[$inst findITerm D] getNet]
  connect_pin $inst D [reference_net $ref]
}

set registers {}
foreach entry $eco_added_registers {
  lassign $entry name master ref output peers
  set inst [create_cell $name $master]
  lappend added $inst
  lappend registers [list $inst $peers]
  connect_pin $inst D  [reference_net $ref]
  connect_pin $inst QN [reference_net [list new $output]]
}

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------
# Gates of the old cones that now drive nothing go, back to the first gate
# that still has a load
set removed 0
set queue $swept_roots
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      touch $input
      lappend queue $input
    }
  }
  puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
  incr removed
}

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, new
# ones included, in a few rounds from the placed neighbours outwards
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set position [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $position [$other getName]]} {
        lassign [dict get $position [$other getName]] x y
      } elseif {[$other isPlaced]} {
        lassign [$other getLocation] x y
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $position [$inst getName]]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Clock and scan chain of the added registers
# ---------------------------------------------------------------------------
# Each added register takes the clock net of the nearest register on the
# same clock, which is not a synchronizer stage, and stands in front of it
# in its scan chain
foreach entry $registers {
  lassign $entry inst peers
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach name $peers {
    if {[regexp {\.(stage1|q)\$} $name]} {
      continue
    }
    set peer [find_cell $name]
    if {$peer eq "NULL" || [$peer findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan register shares the clock of [$inst getName]"
  }
  connect_pin $inst CLK [[$best findITerm CLK] getNet]
  connect_pin $inst SE  [[$best findITerm SE] getNet]
  connect_pin $inst SI  [[$best findITerm SI] getNet]
  connect_pin $best SI  [[$inst findITerm QN] getNet]
  puts "eco: [$inst getName] clocked and chained with [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

global_connect
puts "eco: [llength $added] cells added, $removed removed, $ties tie cells"

# ---------------------------------------------------------------------------
# Legal places and wires
# ---------------------------------------------------------------------------
# Start cells are locked, so that only the new ones move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $flow_dir/5_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
global_connect

# The finish stage fills this database and writes the final views
write_db $flow_dir/5_eco.odb
puts "eco: $violations router violations"
