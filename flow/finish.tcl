# ===========================================================================
# finish.tcl: fill, supplies, final checks and final database
# ===========================================================================

source flow/cts_settings.tcl
source flow/scan_enable.tcl
set_thread_count $thread_count

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $cts_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# The ECO stage hands over its own routed database
set routed_odb $flow_dir/5_lead.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set routed_odb $::env(FINISH_INPUT)
}
read_db $routed_odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fill cells only, since decap cells added after routing can break
# spacing to the wires. Each gap takes the flavour of its neighbours.
set fill_cells {}
foreach vt {L R} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $flow_dir/6_final_drc.rpt
set report [open $flow_dir/6_final_drc.rpt]
set markers [read $report]
close $report
set drc_count [regexp -all {violation type:} $markers]
set antenna_nets [check_antennas]

# A layout with a short is fit for neither extraction nor sign-off, so it
# gets no final database
set shorts [regexp -all {violation type: Short} $markers]
if {$shorts > 0} {
  error "finish: $shorts shorts among $drc_count violations in $flow_dir/6_final_drc.rpt, so no final database is written"
}

# ---------------------------------------------------------------------------
# Final database, DEF and netlist
# ---------------------------------------------------------------------------
# Database and DEF before extraction, which drops the router's patches
write_db  $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Fill and taps carry no logic and stay out of the netlist
write_verilog -remove_cells [concat $fill_cells $tap_cell] $flow_dir/6_final.v

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
# Every mode at both corners. The test mode scenes exist before the
# parasitics are read, since these reach only the scenes that are there.
set shift_sdc   constraints/shift.sdc
set capture_sdc constraints/capture.sdc
set scenes      {ss ff ss_shift ff_shift ss_capture ff_capture}
set_mode func
set_mode shift
set_mode capture
foreach mode {shift capture} {
  foreach corner {ss ff} {
    define_scene ${corner}_$mode -mode $mode -liberty $cts_libs($corner)
  }
}

# The kit's extraction rules hold one RC corner, which serves SS and FF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef  $flow_dir/6_final.spef

# Port budgets count from the registers' mean clock arrival, which the
# constraints find from the extracted tree
set ::clock_tree_built 1
read_sdc -mode func    $func_sdc
read_sdc -mode shift   $shift_sdc
read_sdc -mode capture $capture_sdc

foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -scenes ss -fields {cap slew fanout} -digits 1
report_checks -path_delay min -scenes ff -fields {cap slew fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
set limit_misses [report_scan_enable_limits]
report_design_area

# Slacks in ps and the counts of slew and capacitance misses with the scan
# enable free, read by the ECO target
set summary [open $flow_dir/6_final_timing.txt w]
foreach scene $scenes {
  set line [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "timing: $line"
}
set line [format "electrical slew_misses %d capacitance_misses %d" {*}$limit_misses]
puts $summary $line
puts "timing: $line"
close $summary

puts "finish: $drc_count DRC violations, $antenna_nets antenna nets"
