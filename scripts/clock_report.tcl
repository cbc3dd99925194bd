# ===========================================================================
# clock_report.tcl: clk_core latency, skew and gate figures
# ===========================================================================
# Runs from the repository root, in the router on an .odb or in openroad on
# a DEF, with CLOCK_DB and CLOCK_CORNER (ss or ff) set, one corner a session.
# CLOCK_SPEF may name extracted parasitics, which stand in for the estimate
# from the placement. A missed target exits with 1, a figure that could not
# be measured with 2.

# ---------------------------------------------------------------------------
# Targets in ps
# ---------------------------------------------------------------------------
set limit_insertion     350.0
set limit_flop_window   50.0
set limit_sink_window   80.0
set macro_lead          25.0
set macro_lead_margin   5.0
set limit_port_offset   40.0
set limit_gate_spread   30.0

# Distance in um from the root buffer to each regional gate
set limit_bank_reach    10.0

set misses 0

proc verdict {met text} {
  puts [format "%-5s %s" [expr {$met ? "PASS" : "FAIL"}] $text]
  if {!$met} {
    incr ::misses
  }
}

proc unmeasured {text} {
  puts "FAIL  not measured: $text"
  exit 2
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    unmeasured "$what is '$value'"
  }
  return $value
}

proc late {pin} {
  number [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"
}

proc early {pin} {
  number [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"
}

proc output_net {inst} {
  get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

# Sinks below a clock net, through buffers and inverters. Any other cell on
# the way stops the report, since its delay would be counted wrongly.
proc fanout {net} {
  set found [dict create flops {} macros {} gates {}]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst is_clock_gate]} {
        dict lappend found gates $pin
      } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        dict lappend found macros $pin
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend found flops $pin
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        lappend queue [output_net $inst]
      } else {
        unmeasured "clock net [get_full_name $net] reaches [get_full_name $pin], which is no buffer, gate or register clock"
      }
    }
  }
  return $found
}

proc stats {times} {
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A script error is a figure that could not be measured, never a pass
if {[catch {
  # ---------------------------------------------------------------------------
  # Inputs
  # ---------------------------------------------------------------------------
  foreach name {CLOCK_DB CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
      unmeasured "$name is not set"
    }
  }
  set database $::env(CLOCK_DB)
  set corner   [string tolower $::env(CLOCK_CORNER)]
  if {![file exists $database]} {
    unmeasured "no database $database"
  }
  if {$corner ni {ss ff}} {
    unmeasured "corner '$corner' is neither ss nor ff"
  }

  set platform $::env(FLOW_HOME)/platforms/asap7
  set tag      [string toupper $corner]
  set libs     {}
  foreach vt {L R SL} {
    lappend libs \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  lappend libs $platform/lib/NLDM/fakeram7_256x34.lib $platform/lib/NLDM/fakeram7_64x256.lib
  foreach lib $libs {
    if {![file exists $lib]} {
      unmeasured "no library $lib"
    }
    read_liberty $lib
  }

  if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x34.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $database
  } else {
    read_db $database
  }

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted ($::env(CLOCK_SPEF))"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
  }

  puts "clock report: $database, corner $corner, wires $wires"

  # ---------------------------------------------------------------------------
  # Clock network
  # ---------------------------------------------------------------------------
  set root [fanout [get_nets clk_core]]
  set regions {}
  foreach pin [dict get $root gates] {
    set gate [get_cells -of_objects $pin]
    set name [get_full_name $gate]
    if {[regexp {u_gate_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      set region lane$lane
    } elseif {[string match *u_gate_shared* $name]} {
      set region shared
    } else {
      unmeasured "clock gate $name belongs to no region"
    }
    if {$region in $regions} {
      unmeasured "two gates for $region"
    }
    lappend regions $region
    set gate_of($region) $gate
    set below [fanout [output_net $gate]]
    if {[llength [dict get $below gates]]} {
      unmeasured "gate $name drives another gate"
    }
    set flops($region)  [dict get $below flops]
    set macros($region) [dict get $below macros]
  }
  set lanes [lsort -integer [lmap region $regions {
    if {![regexp {^lane(\d+)$} $region -> lane]} continue
    set lane
  }]]
  set expected {}
  for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
    lappend expected $lane
  }
  if {![llength $lanes] || $lanes ne $expected || "shared" ni $regions} {
    unmeasured "regions found are '[lsort $regions]', not lane0 onwards and shared"
  }
  set regions [concat [lmap lane $lanes {set _ lane$lane}] shared ungated]
  set flops(ungated)  [dict get $root flops]
  set macros(ungated) [dict get $root macros]

  # ---------------------------------------------------------------------------
  # Insertion by region
  # ---------------------------------------------------------------------------
  puts ""
  puts [format "%-8s %7s %8s %8s %8s   %6s %8s %8s %8s" region flops min max mean macros min max mean]
  set all_flops  {}
  set all_macros {}
  foreach region $regions {
    if {![llength $flops($region)]} {
      unmeasured "region $region has no registers"
    }
    set times {}
    foreach pin $flops($region) {
      set arrival($pin) [late $pin]
      lappend times $arrival($pin)
    }
    lassign [stats $times] low($region) high($region) mean($region)
    set line [format "%-8s %7d %8.1f %8.1f %8.1f" $region [llength $times] $low($region) $high($region) $mean($region)]
    if {[llength $macros($region)]} {
      set times {}
      foreach pin $macros($region) {
        set arrival($pin) [late $pin]
        lappend times $arrival($pin)
      }
      append line [format "   %6d %8.1f %8.1f %8.1f" [llength $times] {*}[stats $times]]
    } else {
      append line [format "   %6d %8s %8s %8s" 0 - - -]
    }
    puts $line
    lappend all_flops {*}$flops($region)
    lappend all_macros {*}$macros($region)
  }
  puts ""

  set flop_times  [lmap pin $all_flops {set arrival($pin)}]
  set macro_times [lmap pin $all_macros {set arrival($pin)}]
  lassign [stats $flop_times] flop_low flop_high
  lassign [stats [concat $flop_times $macro_times]] sink_low sink_high

  verdict [expr {$sink_high <= $limit_insertion}] \
    [format "insertion to every register and macro: at most %.1f ps (limit %.0f)" $sink_high $limit_insertion]
  verdict [expr {$flop_high - $flop_low <= $limit_flop_window}] \
    [format "registers die-wide: within %.1f ps, %.1f to %.1f (limit %.0f)" \
      [expr {$flop_high - $flop_low}] $flop_low $flop_high $limit_flop_window]
  verdict [expr {$sink_high - $sink_low <= $limit_sink_window}] \
    [format "all sinks: within %.1f ps, %.1f to %.1f (limit %.0f)" \
      [expr {$sink_high - $sink_low}] $sink_low $sink_high $limit_sink_window]

  # ---------------------------------------------------------------------------
  # Macro lead
  # ---------------------------------------------------------------------------
  # Each macro's clock against the mean of its own region's registers
  foreach region $regions {
    if {![llength $macros($region)]} {
      continue
    }
    set leads [lmap pin $macros($region) {expr {$mean($region) - $arrival($pin)}}]
    lassign [stats $leads] lead_low lead_high
    set text [format "macro lead in %s: %.1f to %.1f ps over %d macros (target %.0f +- %.0f)" \
      $region $lead_low $lead_high [llength $leads] $macro_lead $macro_lead_margin]
    if {$corner eq "ss"} {
      verdict [expr {$lead_low >= $macro_lead - $macro_lead_margin && $lead_high <= $macro_lead + $macro_lead_margin}] $text
    } else {
      puts "SKIP  $text, set at SS only"
    }
  }

  # ---------------------------------------------------------------------------
  # Regional gates
  # ---------------------------------------------------------------------------
  set gate_times {}
  foreach region [lrange $regions 0 end-1] {
    set output [get_pins -of_objects $gate_of($region) -filter "direction == output"]
    lappend gate_times [late $output]
    puts [format "gate %-8s output at %6.1f ps  %s" $region [lindex $gate_times end] [get_full_name $gate_of($region)]]
  }
  lassign [stats $gate_times] gate_low gate_high
  verdict [expr {$gate_high - $gate_low <= $limit_gate_spread}] \
    [format "gate outputs: within %.1f ps (limit %.0f)" [expr {$gate_high - $gate_low}] $limit_gate_spread]

  # The port drives one root buffer, and the gate bank stands beside it
  set port_loads [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
  set root_cell  [get_cells -of_objects $port_loads]
  if {[llength $port_loads] != 1 || ![get_property $root_cell is_buffer]} {
    verdict 0 "root: clk_core drives [llength $port_loads] pins, not one root buffer"
  } else {
    set dbu [[ord::get_db_block] getDefUnits]
    set root_box [[sta::sta_to_db_inst $root_cell] getBBox]
    set reach 0.0
    foreach region [lrange $regions 0 end-1] {
      set box [[sta::sta_to_db_inst $gate_of($region)] getBBox]
      set dx [expr {([$box xMin] + [$box xMax] - [$root_box xMin] - [$root_box xMax]) / 2.0 / $dbu}]
      set dy [expr {([$box yMin] + [$box yMax] - [$root_box yMin] - [$root_box yMax]) / 2.0 / $dbu}]
      set reach [expr {max($reach, hypot($dx, $dy))}]
    }
    verdict [expr {$reach <= $limit_bank_reach}] \
      [format "gate bank: every gate within %.1f um of the root buffer %s (limit %.0f)" $reach [get_full_name $root_cell] $limit_bank_reach]
  }

  # The enable must come from a register, through nothing but the inverter
  # or buffers that the flop's QN output and repairs put there, and be timed
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach region [lrange $regions 0 end-1] {
    set enable [get_pins -of_objects $gate_of($region) -filter "direction == input && name == ENA"]
    if {[llength $enable] != 1} {
      unmeasured "gate of $region has no single ENA pin"
    }
    set path {}
    set net [get_nets -quiet -of_objects $enable]
    set direct 0
    while {[llength $path] < 8} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[dict exists $registers [get_full_name $cell]]} {
        set direct 1
        break
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        break
      }
      lappend path [get_property $cell ref_name]
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    set slack [get_property $enable slack_max]
    set between [expr {[llength $path] ? "through [join $path {, }]" : "straight"}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set text "enable setup at $region gate: untimed ($slack)"
      set met 0
    } elseif {!$direct} {
      set text [format "enable setup at %s gate: slack %.1f ps, but the enable is no register output" $region $slack]
      set met 0
    } else {
      set text [format "enable setup at %s gate: slack %.1f ps, from its register %s" $region $slack $between]
      set met [expr {$slack >= 0}]
    }
    if {$corner eq "ss"} {
      verdict $met $text
    } else {
      puts "SKIP  $text, setup is signed off at SS"
    }
  }

  # ---------------------------------------------------------------------------
  # Registers on port paths
  # ---------------------------------------------------------------------------
  # Found by timing, so ports held by case analysis are left out. Each
  # register is placed midway between its early and late arrival, as the
  # port budgets count them.
  set sinks [dict create]
  foreach pin $all_flops {
    dict set sinks [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
  }
  set port_registers [dict create]
  sta::with_output_to_variable text {
    report_checks -from [all_inputs] -format end -group_path_count 1000000 -endpoint_path_count 1 -no_line_splits
  }
  if {![string match *Endpoint* $text]} {
    unmeasured "no report of the paths from the inputs"
  }
  foreach line [split $text "\n"] {
    set line [string map {\\ {}} $line]
    if {[regexp {^(\S+)/\S+ \(\S+\)} $line -> inst] && [dict exists $sinks $inst]} {
      dict set port_registers $inst [dict get $sinks $inst]
    }
  }
  sta::with_output_to_variable text {
    report_checks -to [all_outputs] -format short -group_path_count 1000000 -endpoint_path_count 1000 -no_line_splits
  }
  if {![string match *Startpoint* $text]} {
    unmeasured "no report of the paths to the outputs"
  }
  foreach line [split $text "\n"] {
    set line [string map {\\ {}} $line]
    if {[regexp {^Startpoint: (\S+)} $line -> inst] && [dict exists $sinks $inst]} {
      dict set port_registers $inst [dict get $sinks $inst]
    }
  }
  if {![dict size $port_registers]} {
    unmeasured "no clk_core register found on a port path"
  }

  set middles {}
  foreach pin $all_flops {
    lappend middles [expr {([early $pin] + $arrival($pin)) / 2}]
  }
  set clock_mean [lindex [stats $middles] 2]
  set port_times [lmap pin [dict values $port_registers] {expr {([early $pin] + $arrival($pin)) / 2}}]
  lassign [stats $port_times] port_low port_high port_mean
  set from_clock [expr {max($port_high - $clock_mean, $clock_mean - $port_low)}]
  set from_own   [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
  verdict [expr {$from_clock <= $limit_port_offset && $from_own <= $limit_port_offset}] \
    [format "port registers: %d within %.1f ps of the clk_core mean %.1f and %.1f ps of their own mean %.1f (limit %.0f)" \
      [dict size $port_registers] $from_clock $clock_mean $from_own $port_mean $limit_port_offset]

  # ---------------------------------------------------------------------------
  # Verdict
  # ---------------------------------------------------------------------------
  puts ""
  if {$misses} {
    puts "clock report: $misses targets missed"
    exit 1
  }
  puts "clock report: every target met"
  exit 0
} message]} {
  unmeasured "stopped: $message"
}
