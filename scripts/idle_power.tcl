# ===========================================================================
# idle_power.tcl: power of the placed design for one activity file
# ===========================================================================
# Runs in openroad from the repository root with POWER_DEF, POWER_SAIF and
# POWER_SCOPE (the design's instance in the SAIF) set. A script error exits
# with 2.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x34.lef
  read_lef $platform/lef/fakeram7_64x256.lef

  # Typical corner (TT, 0.7 V, 25 C), one file a group and Vt
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]
      if {[llength $files] != 1} {
        error "found [llength $files] TT libraries of $group $vt"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $lib_dir/fakeram7_256x34.lib
  read_liberty $lib_dir/fakeram7_64x256.lib

  read_def $::env(POWER_DEF)
  read_sdc constraints/func.sdc

  # Wires estimated from the placement
  source $platform/setRC.tcl
  estimate_parasitics -placement

  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
  report_activity_annotation
  report_power -digits 6
} message]} {
  puts "idle_power.tcl: $message"
  exit 2
}
