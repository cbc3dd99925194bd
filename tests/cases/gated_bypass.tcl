# ===========================================================================
# gated_bypass.tcl: bad case with two lane gates bypassed
# ===========================================================================
# Runs in openroad from the repository root, from the netlist CASE_IN to
# CASE_OUT. The registers behind the gates of lanes 0 and 1 move onto the
# ungated clock, which takes the gated share below 90%.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(CASE_IN)
link_design inkster_fhi

set bypassed 0
foreach cell [get_cells -quiet *] {
  if {![get_property $cell is_clock_gate] || ![regexp {u_gate_lane\\?\[[01]\\?\]} [get_full_name $cell]]} {
    continue
  }
  set clock [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input && name == CLK"]]
  set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  foreach pin [get_pins -of_objects $gated -filter "direction == input"] {
    disconnect_pin $gated $pin
    connect_pin $clock $pin
  }
  incr bypassed
}
if {$bypassed != 2} {
  error "found $bypassed gates of lanes 0 and 1, not 2"
}
puts "bypassed the gates of lanes 0 and 1"

file mkdir [file dirname $::env(CASE_OUT)]
write_verilog $::env(CASE_OUT)
