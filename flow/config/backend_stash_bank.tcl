source flow/config/backend_common.tcl

# SCAN
set scan_chains {clk {0 1 2 3}}          ;# clock port and its chains, one clock a chain
set scan_exclude {*sync_stage*}          ;# synchronizer flops stay out of every chain
set scan_max_length 1100
set scan_strip_height 5.4                ;# rows of a chain's serpentine, um
set scan_bands height
set scan_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# The bank's tree starts at the root gate, and the budget counts from the clk pin through the gate.
set clock_root_gate u_clock_gate
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_cluster_size 16
set tree_cluster_diameter 20
# Release 1.1's bank left one net of its upper tree (a BUFx12f driving eight BUFx12f about 30 um away) at
# 81.3 ps at SS once routed, against the SDC's 75 ps clock-path limit; the clock-tree stage estimated it at
# 56.1 ps. A slew target for the tree builder (configure_cts_characterization) changed no buffer, so nets
# over this estimate are split after the tree is built.
set tree_net_slew_ps 45                  ;# at SS, as estimated at the clock-tree stage
set insertion_budget_ps 330
set skew_budget_ps 100
set report_clocks {clk}
set tree_macro_masters {fakeram7_64x256 fakeram7_64x28}
set macro_clock_pin clk

# TIMING REPAIR
set setup_margin_ps 10
set hold_margin_ps 12                    ;# flat timing reads hold inside a block 4 to 6 ps worse
set repair_max_utilization 75
set electrical_margin_pct 10             ;# slew and capacitance, so that routing keeps them inside the limits

# ROUTING
set layer_adjustment {M2 0.35 M3 0.25 M4 0.2 M5 0.15 M6 0.15}
set route_gate_overflow 0                ;# no detailed routing with global-route overflow
set route_gate_setup_ps -50              ;# nor with setup missed by more than this at global route
