# ===========================================================================
# scan_stitch.tcl: stitch the scan flops into chains by location
# ===========================================================================
# Sourced by the placement stage after a first global placement. Chains 0
# to 9 share the clk_core flops in one walk over the die, 10 takes the
# clk_cfg flops and 11 the clk_ref flops. The spare flops join no chain.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------
# The CLK net is followed up through buffers, inverters and clock gates to
# a clock port. A clk_core flop behind a lane gate keeps its lane, so that
# the walk takes one region at a time.
set region_of_net [dict create]
set region_flops  [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $region_of_net $clock_net]} {
    set region ""
    set lane   ""
    set net    $clock_net
    while {$region eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
        set region [dict get {clk_core core clk_cfg cfg clk_ref ref} $port]
        if {$region eq "core" && $lane ne ""} {
          set region lane_$lane
        }
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        error "clock of [$inst getName] has no source"
      }
      set cell [$driver getInst]
      regexp {u_gate_lane\\?\[(\d+)\\?\]} [$cell getName] -> lane
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    }
    dict set region_of_net $clock_net $region
  }
  dict lappend region_flops [dict get $region_of_net $clock_net] $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Bands of ten rows, walked west to east and back, from south to north or
# from north to south. Ten rows gave the shortest walk of the bands tried.
set band [expr {round(10 * $row_height * $dbu)}]
proc by_location {flops northward} {
  global band
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$northward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# A synchronizer's first stage is followed by its own second stage, so that
# it drives nothing else and never ends a chain
proc keep_synchronizers {flops} {
  set first [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)\.stage1\$} [$inst getName] -> base]} {
      dict set first $base $inst
    }
  }
  set second [dict create]
  foreach inst $flops {
    if {[regexp {^(.*)\.q\$} [$inst getName] -> base] && [dict exists $first $base]} {
      dict set second $base $inst
    }
  }
  set ordered {}
  foreach inst $flops {
    if {[regexp {^(.*)\.q\$} [$inst getName] -> base] && [dict exists $second $base]} {
      continue
    }
    lappend ordered $inst
    if {[regexp {^(.*)\.stage1\$} [$inst getName] -> base]} {
      if {![dict exists $second $base]} {
        error "synchronizer [$inst getName] has no second stage in its chain"
      }
      lappend ordered [dict get $second $base]
    }
  }
  return $ordered
}

# The clk_core regions are taken from west to east, each walked the other
# way up from the one before, so that the walk turns where they meet
set middles {}
dict for {region flops} $region_flops {
  if {$region in {cfg ref}} {
    continue
  }
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  lappend middles [list $region [expr {$sum / [llength $flops]}]]
}
set walk {}
set northward 1
foreach entry [lsort -real -index 1 $middles] {
  lappend walk {*}[by_location [dict get $region_flops [lindex $entry 0]] $northward]
  set northward [expr {!$northward}]
}
set walk [keep_synchronizers $walk]

# The walk is cut into equal parts, never between the two stages of a
# synchronizer
set chains [dict create]
set start  0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set end [expr {round(($chain + 1) * [llength $walk] / double($scan_core_chains))}]
  if {$end < [llength $walk] && [regexp {\.stage1\$} [[lindex $walk [expr {$end - 1}]] getName]]} {
    incr end
  }
  dict set chains $chain [lrange $walk $start [expr {$end - 1}]]
  set start $end
}
foreach {chain region} [list $scan_core_chains cfg [expr {$scan_core_chains + 1}] ref] {
  dict set chains $chain [keep_synchronizers [by_location [dict get $region_flops $region] 1]]
}

if {[dict size $chains] != $scan_chain_count} {
  error "found [dict size $chains] scan chains, not $scan_chain_count"
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# The chain output replaces the tie of the RTL's scan_out, and each SI takes
# the QN before it, so every chain inverts at each stage
set ties {}
dict for {chain flops} $chains {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]

  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    lappend ties $tie_net
  }
  $out_term connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}

# Tie cells that drove only the scan outputs go
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
