# ===========================================================================
# views_unmatched.sdc: written constraints naming a missing register and port
# ===========================================================================
current_design inkster_fhi

create_clock -name clk_core -period 969.7 [get_ports {clk_core}]
set_clock_uncertainty -setup 29.1 clk_core
set_clock_uncertainty -hold 8.0 clk_core
set_propagated_clock [get_clocks {clk_core}]

# No such port
set_output_delay 390.0 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {tx_enable}]

# The capture register of the lane 0 aligner is named as before synthesis
set_input_delay 390.0 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_lane[0].u_aligner.rx_word_q[0]/CLK}] [get_ports {rx_data[0]}]
