# ECO ROUND OF THE TOP (flow/eco_round.tcl), on the routed database against the routed wires' parasitics.
# Read by the eco stage alone, so that a change here reruns only that stage.
# Release run 1.2's round repaired slew to the route stage's 20% margin under the flow's 100 ps target
# (615 buffers for 178 pins over it) and hold to 12 ps (191 buffers for 32 endpoints under 0). Once routed,
# the margin for wires still to be routed no longer applies; hold keeps 12 ps, since sign-off reads hold
# a few ps differently from the flow.
set eco_electrical_margin_pct 0
# Setup margin of each round. Release run 1.2's first round estimated +11.3 ps at 10 ps; routed, it read
# -35.6 ps. Release run 1.3's round at 20 ps estimated +13.8 ps and read -6.5 ps once routed, at the write-back
# return registers' clock gate behind u_bank6/rd_kind; the bank's output budget for rd_kind needs that path
# 16.9 ps faster than its routed figure then (the partition budget check), so the second round, timed on
# its start's own wires, repairs to 25 ps.
set eco_setup_margin_ps {20 25}
set eco_setup_bar_ps 5                  ;# a round starts while setup at SS is under this (flow/eco_round.tcl)
# A round's own route can leave a net that only the next round sees (at 21223ec the first round's new
# wire49521 routed to 690 ps of slew, which the second round split, and the third round's route lost 53.8
# ps of setup). Rounds go on until a round's start meets sign-off's bars, at most eco_rounds of them (a
# fourth round on that layout, in a scratch session, routed to +12.0 ps of setup at SS and 225.8 ps of
# slew at most); later rounds take the last margin.
set eco_rounds 5
set eco_routed_slew_ps 250              ;# a load pin over this at SS on routed parasitics gets a buffer half way (flow/eco_round.tcl)
set eco_routed_buffer BUFx6f_ASAP7_75t_L
set eco_hold_margin_ps 12
set eco_port_clock clk                   ;# inputs timed against its mean arrival get sign-off's FF reference
set eco_port_min_delay_ps 0             ;# the SDC's early delay of those inputs
# Release run 1.2's first round with these scripts took the wires of the nets of every cell within 1 um
# of an edited one as well (4,149 nets for 244 cells). That prevented none of the router's stops, which
# came on cells far from any edit, and the rerouted nets cost setup. At 0 no neighbour is rerouted.
set eco_neighbour_reach_um 0
# repair_design without the route stage's 80 um repeater spacing: routed long nets are timed from their
# wires. With it, that round put a BUFx3 into the reset's path across the die (+53 ps), timed with no
# wire (EST-0027), and the path came out at -35.6 ps at SS.
set eco_repair_design_args {}
set eco_route_attempts 5
set eco_route_full_attempt 5           ;# from this attempt on, every signal net is routed again (flow/eco_round.tcl)
set eco_clock_pin_slew_ps 55             ;# at SS; sign-off's bar is 60 ps at TT, where edges are about 5% faster
set eco_clock_buffer_slew_ps 70          ;# at SS, against the constraints' 75 ps for clock paths
set eco_movable_clock_buffers {clkbuf_*}  ;# the tree builder's; the trunk's cells are named clk_*
set eco_clock_move_fractions {0.5 0.375 0.625 0.25}  ;# of the way to the driver, tried in turn (flow/eco_round.tcl)
set eco_clock_move_tolerance_um 2.0    ;# a legalised place farther than this from its aim is not kept
set eco_wide_rule eco_clock_2s            ;# twice the spacing, for a trunk net over eco_clock_buffer_slew_ps
set eco_wide_rule_layers {M4 M5 M6 M7}   ;# the clock layers; pins are reached at the default rule
# Setup by sizing and threshold-voltage swaps only. The second run of the round, with the route stage's
# sequence, reported every endpoint above +20.9 ps at SS, and read -10.8 ps once extracted: the two
# clock-gate enables that missed came out with the same cells as before the round and 6 ps slower, so
# what repair had counted for them was edits of the kind timed with no wire (it swapped pins on seven
# cells).
# A sequence of sizeup and vt_swap alone still swapped pins on six cells, so the other moves are
# switched off by name.
set eco_repair_timing_args {-sequence sizeup,vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
set eco_gate_delay_buffer BUFx4_ASAP7_75t_L   ;# the trunk's delay buffer, about 25 ps at SS
set eco_hold_cell HB1xp67_ASAP7_75t_R   ;# ahead of a hold endpoint that repair_timing leaves under 0 (flow/eco_round.tcl)
set eco_hold_cells_max 3
