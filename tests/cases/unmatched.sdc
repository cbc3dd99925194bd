# ===========================================================================
# unmatched.sdc: constraints that name a missing port and clock
# ===========================================================================
source constraints/func.sdc

set_input_delay -clock clk_core -max 390 [get_ports rx_enable]
set_max_delay 969.7 -from [get_clocks clk_phy] -to [get_clocks clk_core]
