# ===========================================================================
# idle_power_netlist.tcl: netlist and DEF with plain names for power
# ===========================================================================
# Runs in openroad from the repository root with NETLIST_DEF set, and writes
# inkster_fhi.v and inkster_fhi.def into NETLIST_DIR.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(NETLIST_DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Plain names
# ---------------------------------------------------------------------------
# The activity reader cannot match names that hold brackets or dots, so every
# character other than a letter, digit or underscore becomes an underscore.
# Port nets keep their names.
proc plain_names {objects} {
  set taken [dict create]
  foreach object $objects {
    dict set taken [$object getName] 1
  }
  set renamed 0
  foreach object $objects {
    set name [$object getName]
    set plain [regsub -all {[^A-Za-z0-9_]} $name _]
    if {$plain eq $name} {
      continue
    }
    if {[dict exists $taken $plain]} {
      error "$name and another object both become $plain"
    }
    dict set taken $plain 1
    $object rename $plain
    incr renamed
  }
  return $renamed
}

set inner_nets {}
foreach net [$block getNets] {
  if {![llength [$net getBTerms]]} {
    lappend inner_nets $net
  }
}
puts "renamed [plain_names [$block getInsts]] instances and [plain_names $inner_nets] nets"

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
write_def $::env(NETLIST_DIR)/inkster_fhi.def
puts "netlist and DEF of $::env(NETLIST_DEF) written to $::env(NETLIST_DIR)"
