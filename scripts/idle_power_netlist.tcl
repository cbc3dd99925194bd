# ===========================================================================
# idle_power_netlist.tcl: netlist with plain names for power
# ===========================================================================
# Runs in openroad from the repository root with NETLIST_DEF set, and writes
# inkster_fhi.v into NETLIST_DIR.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(NETLIST_DEF)

# ---------------------------------------------------------------------------
# Plain names
# ---------------------------------------------------------------------------
source scripts/plain_names.tcl

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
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

file mkdir $::env(NETLIST_DIR)
write_verilog -remove_cells $physical $::env(NETLIST_DIR)/inkster_fhi.v
puts "netlist of $::env(NETLIST_DEF) written to $::env(NETLIST_DIR)"
