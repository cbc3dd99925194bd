# ===========================================================================
# cts_settings.tcl: settings of the clock trunk and tree stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Databases and corners
# ---------------------------------------------------------------------------
# The layout settings give the platform, the SS libraries and the folders
source flow/settings.tcl

set cts_tree_odb  $flow_dir/3_1_cts_tree.odb
set cts_odb       $flow_dir/3_cts.odb
set cts_def       $flow_dir/3_cts.def

# Hold is repaired at FF, from the same Vt flavours and the macros' views
set cts_libs(ss) $slow_libs
set cts_libs(ff) [string map {_SS_ _FF_} $slow_libs]

# ---------------------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------------------
# Every clock cell is LVT, the fastest flavour in the netlist, to keep the
# insertion under 350 ps at SS with the gate and trunk ahead of each subtree.
set clock_vt            L
set root_cell           BUFx16f_ASAP7_75t_$clock_vt
set pregate_cell        BUFx12f_ASAP7_75t_$clock_vt
set trunk_cell          BUFx16f_ASAP7_75t_$clock_vt
set tree_cells          [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt \
                              BUFx12f_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt]
set tree_root_cell      BUFx16f_ASAP7_75t_$clock_vt

# Regional trees: registers and span in um of a leaf cluster, and the
# longest wire between two tree buffers in um
set tree_cluster_size   50
set tree_cluster_span   40
set tree_buffer_reach   100

# Padding and macro taps choose among these, slowest first
set pad_cells           [list BUFx2_ASAP7_75t_$clock_vt BUFx3_ASAP7_75t_$clock_vt \
                              BUFx4_ASAP7_75t_$clock_vt BUFx5_ASAP7_75t_$clock_vt \
                              BUFx6f_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt \
                              BUFx12f_ASAP7_75t_$clock_vt]

# ---------------------------------------------------------------------------
# Root, gate bank and trunk
# ---------------------------------------------------------------------------
# Offsets in um from the clk_core pin. The bank stays within 10 um of the root.
set root_rise           1.0
set bank_pitch          1.8
set bank_rise           1.35

# Longest trunk segment between two buffers, in um
set trunk_segment       110

# Wide and spaced trunk nets, which the router keeps on M5 and M6 by its
# clock layer range
set trunk_rule          clock_trunk
set trunk_layers        M5-M6

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Times in ps at SS, late arrivals
set balance_tolerance   3.0
set pad_limit           12
set macro_lead          25.0
set macro_lead_margin   2.0
set macro_tap_limit     8

# Rounds of the lead stage after routing, each routed and extracted
set lead_rounds         2

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------
set setup_margin        0
set hold_margin         10
