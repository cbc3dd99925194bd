# ===========================================================================
# check_views.tcl: timer figures for the hand-off view check
# ===========================================================================

source flow/settings.tcl
set_thread_count 4

set step $::env(VIEWS_STEP)

# ---------------------------------------------------------------------------
# SDC read-back
# ---------------------------------------------------------------------------
if {$step eq "sdc"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design inkster_fhi

  # A name that matches nothing is only a warning while the file is read,
  # so every warning and error is collected and printed as a finding
  set sdc $::env(VIEWS_SDC)
  puts "SDC BEGIN [file tail $sdc]"
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set sdc_messages [utl::redirectStringEnd]

  set findings 0
  foreach line [split $sdc_messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      puts "SDC FAIL [file tail $sdc]: [string trim $line]"
      incr findings
    }
  }
  if {$status} {
    puts "SDC FAIL [file tail $sdc]: read stopped: $message"
    incr findings
  }
  if {$findings == 0} {
    puts "SDC PASS [file tail $sdc]: [llength [all_clocks]] clocks, no warning"
  }
  exit [expr {$findings ? 1 : 0}]
}

if {$step ne "ports"} {
  error "VIEWS_STEP is '$step', neither ports nor sdc"
}

# ---------------------------------------------------------------------------
# Routed block of one corner
# ---------------------------------------------------------------------------
# One corner a session, as the models were written
set corner [string tolower $::env(VIEWS_CORNER)]
if {$corner ni {ss ff}} {
  error "VIEWS_CORNER is '$corner', neither ss nor ff"
}

foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Port figures leave the clock uncertainty out, as the model's arcs do
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set figures [open $::env(VIEWS_FIGURES) w]

# ---------------------------------------------------------------------------
# Slews and loads at the ports
# ---------------------------------------------------------------------------
# Each group is name:direction:clock
set groups {}
foreach spec $::env(VIEWS_PORTS) {
  lassign [split $spec :] name direction clock
  set ports [get_ports -quiet $name\[*\]]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet $name]
  }
  if {[llength $ports] == 0} {
    puts $figures "missing $name"
    continue
  }
  lappend groups $name $direction $clock $ports
}

foreach clock [lsort -unique [lmap {name direction clock ports} $groups {set clock}]] {
  set clock_port [get_ports $clock]
  puts $figures "clock_slew $clock [get_property $clock_port slew_max_rise]"
}

foreach {name direction clock ports} $groups {
  foreach port $ports {
    if {$direction eq "in"} {
      puts $figures "slew [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
    } else {
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      puts $figures "load [get_full_name $port] $load"
    }
  }
}

# ---------------------------------------------------------------------------
# Input checks
# ---------------------------------------------------------------------------
# The data edge leaves the port with the clock edge at the clock port, and
# a check then reads as arrival minus clock arrival plus the register's
# setup, or clock arrival plus hold minus arrival. Both come out of the
# slack once the uncertainty is gone.
foreach {name direction clock ports} $groups {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock $ports
  }
}

proc worst_check {port edge delay clock} {
  set worst {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -path_group $clock \
                 -group_path_count 1] {
    if {[get_full_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    set slack [get_property $end slack]
    if {$delay eq "max"} {
      set value [expr {[get_property [get_clocks $clock] period] - $slack}]
    } else {
      set value [expr {-$slack}]
    }
    if {$worst eq {} || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

foreach {name direction clock ports} $groups {
  if {$direction ne "in"} {
    continue
  }
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set value [worst_check $port $edge $delay $clock]
        if {$value eq {}} {
          set value none
        }
        puts $figures "figure $name [get_full_name $port] $check $edge $value"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Clock to output
# ---------------------------------------------------------------------------
# Latest and earliest arrival at the port from a register of its clock,
# counted from the edge at the clock port
proc output_arrival {port edge delay clock} {
  set found {}
  foreach end [find_timing_paths -${edge}_to $port -path_delay $delay \
                 -group_path_count 10 -endpoint_path_count 10] {
    set start [get_property $end startpoint]
    if {[get_full_name [get_property $end startpoint_clock]] ne $clock
        || [llength [get_ports -quiet [get_full_name $start]]] > 0} {
      continue
    }
    set arrival [get_property $end arrival]
    if {$found eq {} || ($delay eq "max" && $arrival > $found)
        || ($delay eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

proc output_figures {figures groups suffix} {
  foreach {name direction clock ports} $groups {
    if {$direction ne "out"} {
      continue
    }
    foreach port $ports {
      foreach edge {rise fall} {
        foreach {check delay} {late max early min} {
          set value [output_arrival $port $edge $delay $clock]
          if {$value eq {}} {
            set value none
          }
          puts $figures "figure $name [get_full_name $port] $check$suffix $edge $value"
        }
      }
    }
  }
}

output_figures $figures $groups ""

puts $figures "end"
close $figures
