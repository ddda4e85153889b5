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
# The scan enable is held low outside scan shift and timed in it (below). While high, it also opens
# the root clock gate.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without a driving cell, because the view would add it to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SPINE INTERFACE
# The spine's wires run the height of the die, so it takes the larger share of each cycle: by default
# inputs reach the bank pin 600 ps after the clock and outputs leave it 650 ps before the next one. Every
# output holds its value until 30 ps after the clock (an early output delay of -30 ps), which the bank's
# output registers give at every corner: release 1.1's bank held its outputs 45 ps beyond a delay of 0
# at FF. The spine's shortest paths from the banks' outputs may count on those 30 ps.
set spine_clock [at_mean_arrival clk]
set spine_inputs [get_ports * -filter "direction == input && name != clk && name != scan_en"]
set_input_delay {*}$spine_clock -max 600 $spine_inputs
set_input_delay {*}$spine_clock -min 0 $spine_inputs
set_output_delay {*}$spine_clock -max 650 [all_outputs]
set_output_delay {*}$spine_clock -min -30 [all_outputs]

# Shares by port name, from the flat timing of both levels of release run 1.2 (the partition split
# record): the spine's latest arrival at SS and earliest at FF over all eight instances, and the room
# that the bank's own paths leave. A later setting on the same ports replaces the default above.
# - The spine's broadcast trunks (insertion, BIST controls, the write-back's path leaf) reach the far
#   pairs late in their cycle, while the bank registers each of these inputs behind its port buffer.
# - rd_valid, rd_kind and stat_freed leave bank registers and feed the spine's lookup, write-back and
#   credit logic in the same cycle.
# - The spine delivers the insertion and lookup request inputs at least 16.8 ps after the reference at
#   FF, so an early delay of 10 ps spares them the hold delay cells that an early delay of 0 puts on
#   every such input (131 ps at SS). The select read slot and tag come from the write-back's registers
#   beside the middle pairs, earlier than the reference at FF, so the bank holds them 25 ps more.
set_input_delay {*}$spine_clock -max 640 [get_ports {bist_en bist_valid bist_write bist_addr[*] bist_background bist_invert bist_clear}]
set_input_delay {*}$spine_clock -max 720 [get_ports {ins_addr[*] ins_data[*]}]
set_input_delay {*}$spine_clock -max 756 [get_ports {ins_leaf[*]}]
set_input_delay {*}$spine_clock -max 715 [get_ports {sel_path_leaf[*]}]
set_input_delay {*}$spine_clock -min 10 [get_ports {ins_* req_*}]
set_input_delay {*}$spine_clock -min -25 [get_ports {sel_read_slot[*] sel_read_tag[*]}]
set_output_delay {*}$spine_clock -max 767 [get_ports rd_kind]
set_output_delay {*}$spine_clock -max 757 [get_ports rd_valid]
set_output_delay {*}$spine_clock -max 746 [get_ports stat_freed]

# SCAN ENABLE
# In shift mode the outside's 500 ps and the spine's trunk may take half the shift period to the bank
# pin.
if {$mode eq "shift"} {
  set_input_delay {*}$spine_clock -max 5000 [get_ports scan_en]
  set_input_delay {*}$spine_clock -min 0 [get_ports scan_en]
}
