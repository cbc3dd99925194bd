# ===========================================================================
# scan_sim_netlist.tcl: gate-level netlist of a layout DEF
# ===========================================================================
# Runs in openroad from the repository root with NETLIST_DEF and NETLIST_OUT
# set.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(NETLIST_DEF)

# Taps, fillers and end caps have no function and no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist of $::env(NETLIST_DEF) written to $::env(NETLIST_OUT)"
