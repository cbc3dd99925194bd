# ===========================================================================
# settings.tcl: layout settings of inkster_fhi by flow stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Platform and views
# ---------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/fakeram7_256x34.lef \
  $lef_dir/fakeram7_64x256.lef]

# Setup is judged at SS, with the Vt flavours that synthesis used
set slow_libs {}
foreach vt {L R} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_64x256.lib

set wire_rc_file $platform_dir/setRC.tcl
set tracks_file  $platform_dir/openRoad/make_tracks.tcl

# Flops without a scan twin, latches, and gate cells other than the bank's
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL*
  ICGx1_* ICGx2* ICGx3_* ICGx4DC_* ICGx5* ICGx6* ICGx8*
}

# Results repeat exactly only at one thread count
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# ---------------------------------------------------------------------------
# Ports and scan enable
# ---------------------------------------------------------------------------
# Buffer between each switching port and the logic
set port_buffer_cell BUFx2_ASAP7_75t_R

# Percent of the slew limit that the scan enable tree keeps in hand at
# placement, for the longer routed wires
set scan_slew_margin 25

# The same at global route, where the wires are closer to the detailed ones
set scan_slew_margin_route 10

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# The make targets may point a run at other folders
set netlist_file build/synth/inkster_fhi.v
set flow_dir     build/flow
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist_file $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}

set func_sdc      constraints/func.sdc
set floorplan_odb $flow_dir/1_floorplan.odb
set gpl_odb       $flow_dir/2_1_global_place.odb
set place_odb     $flow_dir/2_place.odb

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Cells (at their scan twins' size) and macros take this share of the core
set core_utilization 0.54

# The outline is that of the RTL freeze, 54% of the frozen six-lane netlist
# (core 257.04 x 128.52 um, die 259.200 x 129.624 um, under the 33,600 um2
# limit). A later netlist keeps it and fills it further, and the floorplan
# stage prints the die that 54% would take.
set core_height      128.52

# Core height over width
set core_aspect      0.5

# Die margin below and above the core, and twice that beside it, so that
# die and core both keep the 2:1 outline
set core_margin_y    0.54
set core_margin_x    1.08

set site_name        asap7sc7p5t
set row_height       0.27
set site_width       0.054

# Shared column, channels between regions, and the shortest row that gets
# a tap beside a macro
set shared_width     45.0
set lane_channel     2.0
set min_strip        14.0

# Keep-out around every macro, also the row cut for taps
set macro_halo       2.0
# Macros that meet back to back or stacked break M4 corner spacing between
# their obstructions, so they stand a little apart
set macro_gap        0.54
set stack_gap        0.48

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# West edge pins stay within this share of the core height, centred
set west_pin_span        0.8

# ---------------------------------------------------------------------------
# Clock root
# ---------------------------------------------------------------------------
# Gate bank row, counted from the south edge of the core
set root_row           6

# Registered copies of the core reset, one a lane
set reset_copy_pattern {u_shared.u_clocks.lane_rst*}

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

set rail_width    0.018

set m5_width      0.12
set m5_spacing    0.072
# At this pitch two VDD and two VSS straps lie fully across the M4 rails of
# every 256x34 macro (8.83 um between the rail ends) at any macro position.
# At 5.4 um that held only for some offsets, which the release 1.1 outline
# moved, and four macros got one strap of each supply.
set m5_pitch      4.32
set m5_offset     2.04

set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      10.8
set m6_offset     1.5

set m7_width      0.544
set m7_spacing    0.544
set m7_pitch      21.6
set m7_offset     5.4

# V6 cuts of the default array stand too close for the rule deck
set m6_m7_cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set scan_chain_count 12

# Chains 0 to 9 share the clk_core flops, and their lengths may differ by
# this share of the longest
set scan_core_chains  10
set scan_balance      0.01

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Group grid over the core, and the reach from any standard cell to the
# nearest group
set spare_columns 11
set spare_rows    5
set spare_reach   20.0

# Cells of one group from west to east, with the tie cells in the middle.
# Each entry is a name within the group, the cell, and the tie of its
# inputs.
set spare_cells {
  inv0   INVx1_ASAP7_75t_R    one
  inv1   INVx1_ASAP7_75t_R    one
  inv2   INVx2_ASAP7_75t_R    one
  buf0   BUFx2_ASAP7_75t_R    one
  buf1   BUFx4_ASAP7_75t_R    one
  nand0  NAND2x1_ASAP7_75t_R  one
  nand1  NAND2x1_ASAP7_75t_R  one
  oai21  OAI21x1_ASAP7_75t_R  one
  oai22  OAI22x1_ASAP7_75t_R  one
  tiehi  TIEHIx1_ASAP7_75t_R  -
  tielo  TIELOx1_ASAP7_75t_R  -
  nor0   NOR2x1_ASAP7_75t_R   zero
  nor1   NOR2x1_ASAP7_75t_R   zero
  aoi21  AOI21x1_ASAP7_75t_R  zero
  aoi22  AOI22x1_ASAP7_75t_R  zero
  xor    XOR2x1_ASAP7_75t_R   zero
  flop   SDFHx1_ASAP7_75t_R   zero
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density    0.62
set routing_layers   M2-M7
set signal_layer_max M7
