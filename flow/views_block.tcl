# ===========================================================================
# views_block.tcl: LEF abstract and the SDC of one mode
# ===========================================================================

source flow/settings.tcl
set_thread_count $thread_count

set mode $::env(VIEW_MODE)
set views_dir $::env(VIEW_DIR)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb

# Port budgets count from the registers' mean clock arrival, so the written
# constraints name the register that the extracted tree puts at the mean
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/block_$mode.spef
read_spef  $views_dir/block_$mode.spef
file delete $views_dir/block_$mode.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 1 $views_dir/inkster_fhi_$mode.sdc

# The abstract is the same in every mode, and the functional session writes it
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/inkster_fhi.lef
}
