# ===========================================================================
# func.sdc: functional mode constraints of inkster_fhi
# ===========================================================================
# Times in ps and capacitances in fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk_core -period 969.7  [get_ports clk_core]
create_clock -name clk_ref  -period 8138.1 [get_ports clk_ref]
create_clock -name clk_cfg  -period 10000  [get_ports clk_cfg]

set_clock_uncertainty -setup 29.1  [get_clocks clk_core]
set_clock_uncertainty -setup 244.2 [get_clocks clk_ref]
set_clock_uncertainty -setup 300   [get_clocks clk_cfg]
set_clock_uncertainty -hold  8     [all_clocks]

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
# Functional operation holds the scan controls low, so every flop loads D
# and every regional gate follows its enable register
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# clk_core: receive and transmit lanes
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set_input_delay  {*}$core_edge -max 390 [get_ports {rx_data[*] rx_valid[*]}]
set_input_delay  {*}$core_edge -min 40  [get_ports {rx_data[*] rx_valid[*]}]
set_output_delay {*}$core_edge -max 390 [get_ports {tx_data[*] tx_valid[*] tx_phase[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {tx_data[*] tx_valid[*] tx_phase[*]}]

# ---------------------------------------------------------------------------
# clk_cfg: register port
# ---------------------------------------------------------------------------
set cfg_edge [at_mean_arrival clk_cfg]

set_input_delay  {*}$cfg_edge -max 4500 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg_edge -min 0    [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_edge -max 4500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# ---------------------------------------------------------------------------
# clk_ref: timebase
# ---------------------------------------------------------------------------
set ref_edge [at_mean_arrival clk_ref]

set_input_delay {*}$ref_edge -max 3700 [get_ports ref_sync]
set_input_delay {*}$ref_edge -min 0    [get_ports ref_sync]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chains 0 to 9 run on clk_core, chain 10 on clk_cfg and chain 11 on
# clk_ref. Each scan port takes the setup budget of the functional ports of
# its clock, so it stays timed and keeps its hold check in this mode too.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay  {*}$core_edge -max 390  $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 390  $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out

set_input_delay  {*}$cfg_edge  -max 4500 [get_ports scan_in[10]]
set_input_delay  {*}$cfg_edge  -min 0    [get_ports scan_in[10]]
set_output_delay {*}$cfg_edge  -max 4500 [get_ports scan_out[10]]
set_output_delay {*}$cfg_edge  -min 0    [get_ports scan_out[10]]

set_input_delay  {*}$ref_edge  -max 3700 [get_ports scan_in[11]]
set_input_delay  {*}$ref_edge  -min 0    [get_ports scan_in[11]]
set_output_delay {*}$ref_edge  -max 3700 [get_ports scan_out[11]]
set_output_delay {*}$ref_edge  -min 0    [get_ports scan_out[11]]

# ---------------------------------------------------------------------------
# Crossings between clk_core, clk_ref and clk_cfg
# ---------------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing is a held bus qualified
# by a toggle or level that passes a two-stage synchronizer, so only the
# spread between bus and qualifier matters. Each direction is bounded to the
# shorter period of its two clocks and has no hold check.

# Settings, commands and reset levels from the register port to the lanes
set_max_delay 969.7 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Sampled through a synchronizer, so no hold check
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Read data, acknowledges and reset levels back to the register port
set_max_delay 969.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Sampled through a synchronizer, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Frame strobe toggle and timebase reset level to the lanes
set_max_delay 969.7 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
# Sampled through a synchronizer, so no hold check
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# Acknowledges and reset levels from the lanes to the timebase
set_max_delay 969.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
# Sampled through a synchronizer, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]

# TB_LOAD bus and its toggle to the timebase
set_max_delay 8138.1 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_ref]
# Sampled through a synchronizer, so no hold check
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_ref]

# Frame strobe toggle, TB_LOAD read-back and acknowledges to the register port
set_max_delay 8138.1 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_cfg]
# Sampled through a synchronizer, so no hold check
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_cfg]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# Each reset is asserted without a clock and released through the reset
# synchronizer of its own domain. The port needs only a wire bound of one
# period of that domain, and no removal check.
#
# The assertion reaches the flops of a domain through the network that the
# release also takes, and that is timed from the synchronizer as a
# single-cycle path, so every flop takes a reset on one edge or the next.
# The crossings rely on that spread of one edge alone: the reset flags take
# the reset and the toggles and held buses its copy two edges later. The
# network therefore keeps its single-cycle check and no exception.

# Core reset to its synchronizer
set_max_delay 969.7 -ignore_clock_latency -from [get_ports rst_core_n]
# Release is retimed by the synchronizer, so no removal check
set_false_path -hold -from [get_ports rst_core_n]

# Timebase reset to its synchronizer
set_max_delay 8138.1 -ignore_clock_latency -from [get_ports rst_ref_n]
# Release is retimed by the synchronizer, so no removal check
set_false_path -hold -from [get_ports rst_ref_n]

# Register port reset to its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Release is retimed by the synchronizer, so no removal check
set_false_path -hold -from [get_ports rst_cfg_n]
