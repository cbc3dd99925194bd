# ===========================================================================
# gated_share.tcl: share of clk_core registers behind a regional gate
# ===========================================================================
# Runs from the repository root with GATED_INPUT set to a netlist (.v) or a
# DEF, in openroad or the router, or to an .odb in the router. A share
# below the target exits with 1, a clock network that cannot be traced
# with 2.

set limit_share 0.90

proc unmeasured {text} {
  puts "FAIL  not measured: $text"
  exit 2
}

# A script error is a figure that could not be measured, never a pass
if {[catch {
  # ---------------------------------------------------------------------------
  # Inputs
  # ---------------------------------------------------------------------------
  if {![info exists ::env(GATED_INPUT)] || ![file exists $::env(GATED_INPUT)]} {
    unmeasured "GATED_INPUT is not set or names no file"
  }
  set input    $::env(GATED_INPUT)
  set platform $::env(FLOW_HOME)/platforms/asap7

  foreach vt {L R SL} {
    foreach lib [list \
        asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/$lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

  if {[file extension $input] in {.v .def}} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x34.lef
    read_lef $platform/lef/fakeram7_64x256.lef
  }
  switch -- [file extension $input] {
    .v {
      read_verilog $input
      link_design inkster_fhi
    }
    .def {
      read_def $input
    }
    .odb {
      read_db $input
    }
    default {
      unmeasured "$input is no netlist (.v), DEF or database (.odb)"
    }
  }

  # The clock marks register clock pins; its period plays no part
  create_clock -name clk_core -period 1000 [get_ports clk_core]

  # ---------------------------------------------------------------------------
  # Trace
  # ---------------------------------------------------------------------------
  # Each queue entry is a clock net and the gate that it lies behind, if any
  set queue [list [list [get_nets clk_core] ""]]
  set gated   [dict create]
  set ungated 0
  set macros  0
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      if {[get_property $inst is_clock_gate]} {
        if {![get_property $pin is_clock]} {
          unmeasured "clk_core reaches [get_full_name $pin], a gate input that is no clock"
        }
        set name [get_full_name $inst]
        dict set gated $name 0
        lappend queue [list [get_nets -of_objects $outputs] $name]
      } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        incr macros
      } elseif {[get_property $pin is_register_clock]} {
        if {$gate eq ""} {
          incr ungated
        } else {
          dict incr gated $gate
        }
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        lappend queue [list [get_nets -of_objects $outputs] $gate]
      } else {
        unmeasured "clk_core reaches [get_full_name $pin], which is no buffer, gate or register"
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Share
  # ---------------------------------------------------------------------------
  dict for {gate count} $gated {
    puts [format "%7d registers behind %s" $count $gate]
  }
  set behind [tcl::mathop::+ 0 {*}[dict values $gated]]
  set total  [expr {$behind + $ungated}]
  puts [format "%7d registers on the ungated branch" $ungated]
  puts [format "%7d macro clock pins, not counted" $macros]
  if {$total == 0} {
    unmeasured "no clk_core register found"
  }
  set share [expr {double($behind) / $total}]
  set text [format "gated share of clk_core registers: %.1f%% (%d of %d behind %d gates, limit %.0f%%), %s" \
    [expr {100 * $share}] $behind $total [dict size $gated] [expr {100 * $limit_share}] $input]
  if {$share >= $limit_share} {
    puts "PASS  $text"
    exit 0
  }
  puts "FAIL  $text"
  exit 1
} message]} {
  unmeasured "stopped: $message"
}
