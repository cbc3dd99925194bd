# ===========================================================================
# scan_swap.tcl: replace every plain flop by its scan twin
# ===========================================================================
# Sourced by the floorplan stage after settings.tcl. The twin keeps the
# instance name, D, CLK and QN. SE joins scan_en at once, and SI stays open
# until the chains are stitched after the first placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
set scan_en_net  [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $old_master]} {
    continue
  }

  # Pins of the plain flop
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  # Scan twin under the same name
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $old_master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

# Flops of other kinds are left only where the plan expects them
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^(SDFHx1|DFFASRHQNx1|ICGx4)_} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flops now SDFHx1"
