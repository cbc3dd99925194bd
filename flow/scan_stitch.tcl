# ===========================================================================
# scan_stitch.tcl: stitch the scan flops into chains by location
# ===========================================================================
# Sourced by the placement stage after a first global placement. Chain k
# takes the flops behind lane k's gate, the chains after the last lane up
# to 9 share the other clk_core flops, 10 takes the clk_cfg flops and 11
# the clk_ref flops.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------
# The CLK net is followed up through buffers, inverters and clock gates to
# a clock port. A lane gate names its lane.
set chain_of_net [dict create]
set chain_flops  [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $chain_of_net $clock_net]} {
    set chain ""
    set net $clock_net
    while {$chain eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set chain [dict get {clk_core core clk_cfg 10 clk_ref 11} [[lindex $bterms 0] getName]]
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
      if {[regexp {u_gate_lane\\?\[(\d+)\\?\]} [$cell getName] -> lane]} {
        set chain $lane
        break
      }
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    }
    dict set chain_of_net $clock_net $chain
  }
  dict lappend chain_flops [dict get $chain_of_net $clock_net] $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Bands of 5 um from south to north, walked west to east and back
set band [expr {round(5.0 * $dbu)}]
proc by_location {flops} {
  global band
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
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

set chains [dict create]
set lanes  0
foreach chain [dict keys $chain_flops] {
  if {$chain ne "core"} {
    dict set chains $chain [keep_synchronizers [by_location [dict get $chain_flops $chain]]]
    if {$chain < 10} {
      incr lanes
    }
  }
}

# The other clk_core flops are cut into equal parts of one walk, never
# between the two stages of a synchronizer
set core  [keep_synchronizers [by_location [dict get $chain_flops core]]]
set parts [expr {10 - $lanes}]
set start 0
for {set part 0} {$part < $parts} {incr part} {
  set end [expr {($part + 1) * [llength $core] / $parts}]
  if {$end < [llength $core] && [regexp {\.stage1\$} [[lindex $core [expr {$end - 1}]] getName]]} {
    incr end
  }
  dict set chains [expr {$lanes + $part}] [lrange $core $start [expr {$end - 1}]]
  set start $end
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
