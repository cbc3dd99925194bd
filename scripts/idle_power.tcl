# ===========================================================================
# idle_power.tcl: power of the layout for one corner and activity file
# ===========================================================================
# Runs in openroad from the repository root with POWER_DEF, POWER_CORNER
# (ss or tt), POWER_SAIF and POWER_SCOPE (the design's instance in the SAIF)
# set, and POWER_SPEF when the layout has extracted wires. A script error
# exits with 2.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

if {[catch {
  set_thread_count 1

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x34.lef
  read_lef $platform/lef/fakeram7_64x256.lef

  # Cell libraries of the corner, one file a group and Vt
  set corner [string toupper $::env(POWER_CORNER)]
  if {$corner ni {SS TT}} {
    error "POWER_CORNER is '$::env(POWER_CORNER)', neither ss nor tt"
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
      if {[llength $files] != 1} {
        error "found [llength $files] $corner libraries of $group $vt"
      }
      read_liberty [lindex $files 0]
      puts "cell library [lindex $files 0]"
    }
  }

  # The macros have typical views only
  read_liberty $lib_dir/fakeram7_256x34.lib
  read_liberty $lib_dir/fakeram7_64x256.lib

  read_def $::env(POWER_DEF)
  read_sdc constraints/func.sdc

  # Wires
  if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "wires extracted ($::env(POWER_SPEF))"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "wires estimated from the placement"
  }

  # The wires are read first, while the names still match the extraction
  source scripts/plain_names.tcl

  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
  report_activity_annotation
  report_power -digits 6
} message]} {
  puts "idle_power.tcl: $message"
  exit 2
}
