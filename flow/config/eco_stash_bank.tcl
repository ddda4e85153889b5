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
# The route stage repairs hold to 12 ps where it can (the insertion leaf input keeps +5.4 ps at FF). In
# the rounds, delay cells timed with no wire took that margin out of the insertion inputs' setup, which
# the spine's 720 ps leave short: the first round's HB4xp67 before ins_addr_q[11] (128 ps at SS) routed
# to -24.9 ps, and the second round's before data_write_data[243] to -39.7 ps. So the rounds repair hold
# only where it misses.
set eco_hold_margin_ps 0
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
set eco_clock_move_fractions {0.5 0.375 0.625 0.25}  ;# of the way to the driver, tried in turn (flow/eco_round.tcl)
set eco_clock_move_tolerance_um 2.0    ;# a legalised place farther than this from its aim is not kept
set eco_repair_timing_args {-sequence sizeup,vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
set eco_gate_delay_buffer BUFx4_ASAP7_75t_L
set eco_hold_cell HB1xp67_ASAP7_75t_R   ;# ahead of a hold endpoint that repair_timing leaves under 0 (flow/eco_round.tcl)
set eco_hold_cells_max 3
set eco_wide_rule eco_clock_2s            ;# twice the spacing, for a clock net over eco_clock_buffer_slew_ps
set eco_wide_rule_layers {M4 M5 M6}      ;# the clock layers; pins are reached at the default rule
set eco_setup_bar_ps 0                  ;# a round starts while setup at SS is under this (flow/eco_round.tcl)
