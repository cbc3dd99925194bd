# ===========================================================================
# floorplan.tcl: die, macros, pins, regions, taps, grid, scan, spares
# ===========================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design inkster_fhi
read_sdc $func_sdc
source $wire_rc_file
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Die size
# ---------------------------------------------------------------------------
# Cells count at the size of their scan twin, which they take below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The height less one pin width must be a whole number of M4 pitches, so
# that the west pins stay on the M4 tracks in a copy mirrored about the x
# axis. Any extra height goes above the core.
set pin_pitch_y 0.048
set pin_width   0.024
set row_pair    [expr {2 * $row_height}]

proc outline {core_h} {
  set core_w [expr {$core_h / $::core_aspect}]
  set die_w  [expr {$core_w + 2 * $::core_margin_x}]
  set die_h  [expr {ceil(($core_h + 2 * $::core_margin_y - $::pin_width) / $::pin_pitch_y - 1e-6) * $::pin_pitch_y + $::pin_width}]
  return [list $core_w $die_w $die_h]
}

# Die at the planned utilization, for the record
set core_area    [expr {($cell_area + $macro_area) / $core_utilization}]
set planned_h    [expr {ceil(sqrt($core_area * $core_aspect) / $row_pair) * $row_pair}]
lassign [outline $planned_h] planned_w planned_die_w planned_die_h
puts [format "floorplan: at %.0f%% the core would be %.2f x %.2f um and the die %.3f x %.3f um (%.0f um2)" \
  [expr {100 * $core_utilization}] $planned_w $planned_h $planned_die_w $planned_die_h \
  [expr {$planned_die_w * $planned_die_h}]]

set core_h $core_height
lassign [outline $core_h] core_w die_w die_h

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]
source $tracks_file

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ---------------------------------------------------------------------------
# Lane columns
# ---------------------------------------------------------------------------
# Half of the lanes stand west of the shared column and half east, in
# pairs counted from the die edges. A lane left without a partner stands
# next to the shared column. An even lane's strip is west of its macros and
# an odd lane's strip east of them, so the macros of a pair stand back to
# back and both die edges border logic strips.
set lane_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x34"} {
    continue
  }
  if {![regexp {^u_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    error "delay line macro outside a lane: [$inst getName]"
  }
  dict lappend lane_macros $lane $inst
}
set lane_count [dict size $lane_macros]
if {$lane_count % 2} {
  error "the column floorplan needs an even lane count, not $lane_count"
}
set half [expr {$lane_count / 2}]

set west_groups {}
for {set lane 0} {$lane + 1 < $half} {incr lane 2} {
  lappend west_groups [list $lane [expr {$lane + 1}]]
}
if {$half % 2} {
  lappend west_groups [list [expr {$half - 1}]]
}
set east_groups {}
if {$half % 2} {
  lappend east_groups [list $half]
}
for {set lane [expr {$half + $half % 2}]} {$lane < $lane_count} {incr lane 2} {
  lappend east_groups [list $lane [expr {$lane + 1}]]
}
set groups [concat $west_groups [list shared] $east_groups]

set ram_master [$db findMaster fakeram7_256x34]
set ram_w      [expr {double([$ram_master getWidth]) / $dbu}]
set ram_h      [expr {double([$ram_master getHeight]) / $dbu}]

# A lane without a partner puts its macros beside the shared column. The
# column then widens so that the rows between those macros and the
# program banks, channel included, reach the tap length with half a micron
# to spare for snapping.
set bank_master [$db findMaster fakeram7_64x256]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]
if {$half % 2} {
  set shared_width [expr {max($shared_width, $bank_w + 2 * ($macro_halo + $min_strip + 0.5 - $lane_channel))}]
}

# Every group has two halos, its lanes' macros and strips, and a channel
set fixed_w [expr {$shared_width + [llength $west_groups] * 2 * $macro_halo + [llength $east_groups] * 2 * $macro_halo
                   + $lane_count * $ram_w + ([llength $groups] - 1) * $lane_channel
                   + ($lane_count - [llength $west_groups] - [llength $east_groups]) * $macro_gap}]
set strip [expr {($core_w - $fixed_w) / $lane_count}]
if {$strip < $min_strip} {
  error [format "lane strips of %.2f um are shorter than the %.1f um that taps need" $strip $min_strip]
}
puts [format "floorplan: %d lanes in groups %s, strips %.2f um, shared column %.2f um" \
  $lane_count $groups $strip $shared_width]

# Positions snap to the site grid in x and to the M4 pitch in y, so the
# macros' M4 pins land on tracks
set core_x0  $core_margin_x
set core_y0  $core_margin_y
set core_x1  [expr {$core_x0 + $core_w}]
set core_y1  [expr {$core_y0 + $core_h}]
set m4_pitch 0.048
set stack_y  [expr {round(($core_y0 + ($core_h - 2 * $ram_h - $stack_gap) / 2) / $m4_pitch) * $m4_pitch}]

set lane_span [dict create]
set x         $core_x0
foreach group $groups {
  if {$group eq "shared"} {
    set shared_x0 $x
    set x [expr {$x + $shared_width + $lane_channel}]
    continue
  }
  set group_w [expr {[llength $group] * ($strip + $ram_w) + 2 * $macro_halo + ([llength $group] - 1) * $macro_gap}]
  set macro_x [expr {$x + $macro_halo}]
  foreach lane $group {
    if {$lane % 2 == 0} {
      set macro_x [expr {$x + $strip + $macro_halo}]
    }
  }
  set macro_x [expr {$core_x0 + round(($macro_x - $core_x0) / $site_width) * $site_width}]

  # Lane spans meet at the back of the macros, less half a channel each
  set back [expr {$macro_x + $ram_w + $macro_gap / 2}]
  foreach lane $group {
    if {[llength $group] == 1} {
      dict set lane_span $lane [list $x [expr {$x + $group_w}]]
    } elseif {$lane % 2 == 0} {
      dict set lane_span $lane [list $x [expr {$back - $lane_channel / 2}]]
    } else {
      dict set lane_span $lane [list [expr {$back + $lane_channel / 2}] [expr {$x + $group_w}]]
    }
  }

  # Macros face their own strip, the lower one is u_ram_lo. The macro width
  # is no whole number of sites, so an odd lane's macros behind an even
  # lane's start on the next site.
  foreach lane $group {
    set orient [expr {$lane % 2 ? "MY" : "R0"}]
    foreach inst [dict get $lane_macros $lane] {
      set level [expr {[string match *u_ram_hi* [$inst getName]] ? 1 : 0}]
      $inst setOrient $orient
      $inst setLocation [expr {round($macro_x * $dbu)}] [expr {round(($stack_y + $level * ($ram_h + $stack_gap)) * $dbu)}]
      $inst setPlacementStatus FIRM
    }
    set macro_x [expr {$core_x0 + ceil(($macro_x + $ram_w + $macro_gap - $core_x0) / $site_width) * $site_width}]
  }
  set x [expr {$x + $group_w + $lane_channel}]
}

# ---------------------------------------------------------------------------
# Program banks
# ---------------------------------------------------------------------------
# Stacked against the north edge in the middle of the shared column, pins
# facing east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks $inst
  }
}
set bank_x [expr {$core_x0 + round(($shared_x0 + ($shared_width - $bank_w) / 2 - $core_x0) / $site_width) * $site_width}]
set bank_y [expr {floor(($core_y1 - [llength $banks] * $bank_h - ([llength $banks] - 1) * $stack_gap) / $m4_pitch) * $m4_pitch}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  $inst setOrient MY
  $inst setLocation [expr {round($bank_x * $dbu)}] [expr {round($bank_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set bank_y [expr {$bank_y + $bank_h + $stack_gap}]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Lane buses spread over their lane's span in bit order, receive on the
# south edge and transmit on the north edge
set m5_pitch_track  0.048
set m5_track_offset 0.012
set pin_layer_v    $pin_layer_vertical
set pin_layer_h    $pin_layer_horizontal

# Each pin centre lands half a pin inside the edge, which the pin placer
# would otherwise report for every pin
suppress_message PPL 70

dict for {lane span} $lane_span {
  lassign $span x0 x1
  set south {}
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend south "rx_data\[[expr {66 * $lane + $bit}]\]"
  }
  lappend south "rx_valid\[$lane\]"
  set north {}
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend north "tx_data\[[expr {66 * $lane + $bit}]\]"
  }
  lappend north "tx_valid\[$lane\]"
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend north "tx_phase\[[expr {6 * $lane + $bit}]\]"
  }
  foreach names [list $south $north] y [list 0 $die_h] {
    set step [expr {($x1 - $x0) / [llength $names]}]
    set pin_x [expr {$x0 + $step / 2}]
    foreach name $names {
      set track_x [expr {$m5_track_offset + round(($pin_x - $m5_track_offset) / $m5_pitch_track) * $m5_pitch_track}]
      place_pin -pin_name $name -layer $pin_layer_v -location [list $track_x $y] -force_to_die_boundary
      set pin_x [expr {$pin_x + $step}]
    }
  }
}

# Lane clock at the middle of the south edge, below the gate bank
place_pin -pin_name clk_core -layer $pin_layer_v -location [list [expr {$die_w / 2}] 0] -force_to_die_boundary

# West edge along lane 0's strip, grouped by interface from south to north
set west {rst_core_n rst_ref_n rst_cfg_n clk_cfg cfg_req cfg_write}
for {set bit 0} {$bit < 16} {incr bit} { lappend west "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west "cfg_wdata\[$bit\]" }
lappend west cfg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend west "cfg_rdata\[$bit\]" }
lappend west clk_ref ref_sync scan_en scan_mode
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set span_h [expr {$core_h * $west_pin_span}]
set step   [expr {$span_h / [llength $west]}]
set pin_y  [expr {$core_y0 + ($core_h - $span_h) / 2 + $step / 2}]
foreach name $west {
  set track_y [expr {0.012 + round(($pin_y - 0.012) / $m4_pitch) * $m4_pitch}]
  place_pin -pin_name $name -layer $pin_layer_h -location [list 0 $track_y] -force_to_die_boundary
  set pin_y [expr {$pin_y + $step}]
}

# ---------------------------------------------------------------------------
# Lane regions
# ---------------------------------------------------------------------------
# Each lane's cells stay in its own columns, 2 um from their neighbours
dict for {lane span} $lane_span {
  lassign $span x0 x1
  set region [odb::dbRegion_create $block "lane_$lane"]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set lane_group($lane) [odb::dbGroup_create $region "lane_$lane"]
}
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    $lane_group($lane) addInst $inst
  } elseif {![string match u_shared.* [$inst getName]]} {
    lappend loose $inst
  }
}

# Synthesis leaves inverters and buffers between units at the top level. One
# that connects cells of a single lane and nothing else but ports joins that
# lane, so it is placed in the lane's strip.
set joined 0
foreach inst $loose {
  set lanes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] eq $inst} {
        continue
      }
      if {$group eq "NULL"} {
        dict set lanes none 1
      } else {
        dict set lanes [$group getName] 1
      }
    }
  }
  if {[dict size $lanes] == 1 && [dict keys $lanes] ne "none"} {
    set lane [string range [dict keys $lanes] 5 end]
    $lane_group($lane) addInst $inst
    incr joined
  }
}
puts "regions: $joined of [llength $loose] top-level cells join a lane"

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over cells and macros, and M7
# straps that are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# The macros' M4 supply stripes join the M5 straps that cross them
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram7_256x34 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl

# ---------------------------------------------------------------------------
# Clock root cells
# ---------------------------------------------------------------------------
source flow/root_cells.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
source flow/spares.tcl

# The scan twins and spare cells are new instances and need their supplies
global_connect

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
write_db  $floorplan_odb
write_def $flow_dir/1_floorplan.def
