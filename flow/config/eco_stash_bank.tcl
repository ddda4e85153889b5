# ECO ROUND OF THE BANK (flow/eco_round.tcl), on the routed database against the routed wires' parasitics.
# Read by the eco stage alone, so that a change here reruns only that stage.
set eco_electrical_margin_pct 0
# The single round that the bank ran before (sizing, buffering and pin swaps to 10 ps on the route stage's
# parasitics) estimated +14.2 ps of setup at SS after its edits and routed to -2.7 ps, on the port queue's
# count into the beat address registers. Rounds therefore take the top's margins and go on until a round's
# start meets sign-off's bars.
set eco_setup_margin_ps {20 25}
set eco_rounds 5
set eco_routed_slew_ps 250
set eco_routed_buffer BUFx6f_ASAP7_75t_L
set eco_hold_margin_ps 12                ;# flat timing reads hold inside a block 4 to 6 ps worse
# The bank's inputs have early delays of their own (10 ps and -25 ps besides 0), which the port hold
# offset would set to one value, so it is left out.
set eco_port_clock {}
set eco_port_min_delay_ps 0
set eco_neighbour_reach_um 0
set eco_repair_design_args {}
set eco_route_attempts 5
set eco_route_full_attempt 5
set eco_clock_pin_slew_ps 55             ;# at SS; sign-off's bar is 60 ps at TT
set eco_clock_buffer_slew_ps 70          ;# at SS, against the constraints' 75 ps for clock paths
set eco_movable_clock_buffers {clkbuf_*}
set eco_repair_timing_args {-sequence sizeup,vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
set eco_gate_delay_buffer BUFx4_ASAP7_75t_L
