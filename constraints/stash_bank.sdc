source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period [expr {$mode eq "shift" ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every pin of the clock tree, as at the top: clock pins of registers may see at most 60 ps at TT, and
# the tree is built to this limit at SS, where slews are about a third longer.
set_max_transition -clock_path 75 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x*]

# MODE
# Scan shift is the only mode in which the scan enable is high; it also opens the root clock gate.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because the view would add it to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SPINE INTERFACE
# The spine's wires run the height of the die, so it takes the larger share of each cycle. Inputs reach
# the bank pin 600 ps after the clock and outputs leave it 650 ps before the next one. The bank's own
# port paths took at most 325 ps (clk_en) and 287 ps (rd_) of the cycle when it was signed off at 350.
# Every output holds its value until 30 ps after the clock (an early output delay of -30 ps), which the
# bank's output registers give at every corner: release 1.1's bank held its outputs 45 ps beyond a
# delay of 0 at FF. The spine's shortest paths from the banks' outputs may count on those 30 ps.
set spine_clock [at_mean_arrival clk]
set spine_inputs [get_ports * -filter "direction == input && name != clk && name != scan_en"]
set_input_delay {*}$spine_clock -max 600 $spine_inputs
set_input_delay {*}$spine_clock -min 0 $spine_inputs
set_output_delay {*}$spine_clock -max 650 [all_outputs]
set_output_delay {*}$spine_clock -min -30 [all_outputs]
