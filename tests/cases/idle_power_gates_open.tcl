# ===========================================================================
# idle_power_gates_open.tcl: bad case with every lane gate held open
# ===========================================================================
# Runs in openroad from the repository root, from the DEF CASE_IN to CASE_OUT.
# The test enable of each lane's clock gate moves from scan_mode to a tie-high
# cell, so the parked lanes are clocked in the idle run. Every lane is opened
# because one lane's clock power alone is expected to stay under the limit.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CASE_IN)

set block [ord::get_db_block]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] gates_open_tie]
set high  [odb::dbNet_create $block gates_open_high]
[$tie findITerm H] connect $high

set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {u_gate_lane\\?\[\d+\\?\]} [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $high
  if {!$opened} {
    lassign [$inst getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  incr opened
}
if {$opened < 2} {
  error "found $opened lane clock gates"
}
puts "tied the test enable of $opened lane clock gates high"

file mkdir [file dirname $::env(CASE_OUT)]
write_def $::env(CASE_OUT)
