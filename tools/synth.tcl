# ===========================================================================
# synth.tcl: gatesyn synthesis of inkster_fhi at the SS corner
# ===========================================================================
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR [NUM_LANES]

set out_dir   [lindex $argv 0]
set num_lanes [lindex $argv 1]
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR \[NUM_LANES\]"
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT and RVT at SS. The first file sets the time unit (ps), so the
# macros, whose views are in ns, come last.
foreach vt {L R} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram7_256x34.lef
read_lef $lef_dir/fakeram7_64x256.lef

# Flops must have a scan twin with the same pins, so only DFFHQNx1 is left
# for rising-edge flops. The small xp cells are barred as in the platform.
set_dont_use {
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Packages first, fhi_pkg ahead of the others
set packages [concat rtl/fhi_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*_pkg.sv] rtl/fhi_pkg.sv]]]
set sources  [concat $packages [lsort [lsearch -all -inline -not [glob rtl/*.sv] *_pkg.sv]]]

# The resets are named, since many registers now take none and synthesis
# then no longer finds the reset ports by their use
set_reset_inputs {rst_core_n rst_ref_n rst_cfg_n}

if {$num_lanes eq ""} {
  read_rtl -top inkster_fhi {*}$sources
} else {
  read_rtl -top inkster_fhi -parameter NUM_LANES=$num_lanes {*}$sources
}

# Registers pair by name with the RTL, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups of cells so that the flow finds them by name
set_keep_hierarchy -all -across

set_thread_count 8

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The regional gates are placed by hand and must survive as instantiated
set_dont_touch [get_cells -hierarchical *u_icg]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

report_results               > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat      > $out_dir/cells.txt

set netlist $out_dir/inkster_fhi.v
write_netlist -flat -paths $netlist

# ---------------------------------------------------------------------------
# Cell count by unit
# ---------------------------------------------------------------------------
# Instance names carry their unit's path, as in u_lane[3].u_delay._12_
set channel [open $netlist r]
set text [read $channel]
close $channel

set count [dict create]
foreach {line cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s+\(} $text] {
  if {$cell in {module input output wire assign}} {
    continue
  }
  if {[regexp {^u_lane\[(\d+)\]\.(u_\w+)\.} $name -> lane unit]} {
    dict incr count "lane $unit $lane"
  } elseif {[regexp {^u_shared\.(u_\w+)\.} $name -> unit]} {
    dict incr count "shared $unit"
  } else {
    dict incr count "top"
  }
}

set lane_total [dict create]
set total 0
dict for {key cells} $count {
  incr total $cells
  if {[lindex $key 0] eq "lane"} {
    dict incr lane_total [lindex $key 1] $cells
  }
}
set lanes [llength [lsort -unique [lmap key [dict keys $count] {
  if {[lindex $key 0] ne "lane"} continue
  lindex $key 2
}]]]

set channel [open $out_dir/counts.txt w]
puts $channel [format "%-14s %-22s %8s %10s" unit instance cells "per lane"]
foreach unit [lsort [dict keys $lane_total]] {
  set cells [dict get $lane_total $unit]
  puts $channel [format "%-14s %-22s %8d %10.0f" lane u_lane\[*\].$unit $cells [expr {double($cells) / $lanes}]]
}
foreach key [lsort [dict keys $count]] {
  if {[lindex $key 0] eq "shared"} {
    puts $channel [format "%-14s %-22s %8d" shared u_shared.[lindex $key 1] [dict get $count $key]]
  }
}
if {[dict exists $count top]} {
  puts $channel [format "%-14s %-22s %8d" top "(top level)" [dict get $count top]]
}
puts $channel [format "%-14s %-22s %8d" total "($lanes lanes)" $total]
close $channel
