source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs every clock at 100 MHz.
set clk_period [expr {$mode eq "shift" ? 10000 : 1000}]
set hclk_period [expr {$mode eq "shift" ? 10000 : 2000}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pins of registers may see at most 60 ps at TT. The tree is built to this limit at SS, where
# slews are about a third longer, so that TT keeps its margin.
set_max_transition -clock_path 75 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros inside the banks have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x*]

# MODE
# The scan enable is held low outside scan shift and timed in it (below). While high, it also opens
# every clock gate.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Memory BIST runs only in the BIST mode; elsewhere its enable is held low.
if {$mode ne "bist"} {
  set_case_analysis 0 [get_ports mbist_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK PORTS
set core_clock [at_mean_arrival clk]
foreach {pattern budget} {lookup_* 500 fill_* 400 wb_* 400} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  set_input_delay {*}$core_clock -max $budget $inputs
  set_input_delay {*}$core_clock -min 0 $inputs
  set_output_delay {*}$core_clock -max $budget $outputs
  set_output_delay {*}$core_clock -min 0 $outputs
}
# The BIST results take the lookup ports' budget.
set_output_delay {*}$core_clock -max 500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -min 0 [get_ports {mbist_done mbist_fail}]

# FABRIC CLOCK PORTS
set fabric_clock [at_mean_arrival hclk]
set_input_delay {*}$fabric_clock -max 900 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_clock -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_clock -max 900 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_clock -min 0 [get_ports ahb_* -filter "direction == output"]

# SCAN PORTS
# Chains 0 to 38 shift on clk and chain 39 on hclk, with the lookup ports' budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$fabric_clock -max 500 [get_ports {scan_in[39]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fabric_clock -max 500 [get_ports {scan_out[39]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[39]}]

# The scan enable takes the same budget in shift mode, against the clock of each chain it serves.
# Launched by one clock and captured by the other it is the same level seen from the other chain's
# tester clock, not a handshake crossing, so those pairs are bounded by one shift period, not one
# core period.
if {$mode eq "shift"} {
  set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  set_input_delay {*}$fabric_clock -max 500 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# ASYNCHRONOUS INPUTS
# The resets, and the BIST enable in the BIST mode, enter through two-flop synchronizers. Their arrival is
# free, so each is bounded by one core period to its first stage and has no hold check. The zero input
# delay only names the clock of the synchronizer that receives it.
set core_asynchronous [get_ports rst_n]
if {$mode eq "bist"} {
  lappend core_asynchronous [get_ports mbist_en]
}
set_input_delay -clock clk 0 $core_asynchronous
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [concat $core_asynchronous [get_ports hresetn]]
set_false_path -hold -from [concat $core_asynchronous [get_ports hresetn]]

# CLOCK DOMAIN CROSSINGS
# Every path between clk and hclk belongs to the configuration or status handshake or to the fabric
# reset's synchronizer: requests and acknowledges enter two-flop synchronizers, and the data is held
# until the synchronized request has been seen. One core period bounds each path, so that held data
# has settled before it is captured; hold is not checked, since the two clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
