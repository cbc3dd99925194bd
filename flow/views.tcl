# ===========================================================================
# views.tcl: Liberty model and parasitics of one corner
# ===========================================================================

source flow/settings.tcl
set_thread_count $thread_count

# One corner a session, since with several loaded a model takes the slow
# corner's clock-to-output at the fast one too
set corner [string tolower $::env(VIEW_CORNER)]
if {$corner ni {ss ff}} {
  error "VIEW_CORNER is '$corner', neither ss nor ff"
}
set views_dir $::env(VIEW_DIR)

foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit's extraction rules hold one RC corner, so both files carry the
# same wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/inkster_fhi_$corner.spef
read_spef  $views_dir/inkster_fhi_$corner.spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# The constraints lack set_driving_cell, which would count the slow
# library's input buffer into every arc of the model, and the on-chip
# variation derate, which the chip applies to the model's arcs itself
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name inkster_fhi_$corner -cell_name inkster_fhi \
  $views_dir/inkster_fhi_$corner.lib
