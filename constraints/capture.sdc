# ===========================================================================
# capture.sdc: scan capture mode constraints of inkster_fhi
# ===========================================================================
# Times in ps and capacitances in fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives every clock at 100 MHz and pulses one capture edge of
# one clock in each pattern
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ref  -period 10000 [get_ports clk_ref]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# After the tree is built the flow sets clock_tree_built and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Capture loads D in every scan flop, as in functional operation, while
# every regional gate is held open through its test enable, so that each
# register takes the capture edge whatever its enable register holds
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# The tester drives and samples every port with 4 ns of its 10 ns period
# outside the block, each on the clock of its interface or chain, as in
# shift. The minimum of 0 ps leaves the receive lanes 40 ps less hold
# budget than in functional operation.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]
set ref_edge  [at_mean_arrival clk_ref]

# clk_core: lanes and chains 0 to 9
set core_inputs  [get_ports {rx_data[*] rx_valid[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {tx_data[*] tx_valid[*] tx_phase[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# clk_cfg: register port and chain 10
set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[10]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[10]}]

set_input_delay  {*}$cfg_edge -max 4000 $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0    $cfg_inputs
set_output_delay {*}$cfg_edge -max 4000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0    $cfg_outputs

# clk_ref: timebase and chain 11
set_input_delay  {*}$ref_edge -max 4000 [get_ports {ref_sync scan_in[11]}]
set_input_delay  {*}$ref_edge -min 0    [get_ports {ref_sync scan_in[11]}]
set_output_delay {*}$ref_edge -max 4000 [get_ports scan_out[11]]
set_output_delay {*}$ref_edge -min 0    [get_ports scan_out[11]]

# ---------------------------------------------------------------------------
# Crossings between clk_core, clk_ref and clk_cfg
# ---------------------------------------------------------------------------
# Each pattern pulses one clock only, so no pattern launches a crossing in
# one clock and captures it in another, and the tester does not observe
# the synchronizers' first stages. The crossings keep the bound of the
# functional mode, the shorter period of their two clocks, which is the
# tester period here, with no hold check, because the three trees are not
# balanced against each other.

# Functional crossing from clk_cfg to clk_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Never launched and captured by one pattern, so no hold check
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Functional crossing from clk_core to clk_cfg
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Never launched and captured by one pattern, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Functional crossing from clk_ref to clk_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# Never launched and captured by one pattern, so no hold check
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# Functional crossing from clk_core to clk_ref
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
# Never launched and captured by one pattern, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]

# Functional crossing from clk_cfg to clk_ref
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_ref]
# Never launched and captured by one pattern, so no hold check
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_ref]

# Functional crossing from clk_ref to clk_cfg
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_cfg]
# Never launched and captured by one pattern, so no hold check
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_cfg]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# Each reset reaches only the synchronizer of its own domain
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ref_n rst_cfg_n}]
# Release is retimed by the synchronizer, so no removal check
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n rst_cfg_n}]
