# ECO ROUND OF THE TOP (flow/eco_round.tcl), on the routed database against the routed wires' parasitics.
# Read by the eco stage alone, so that a change here reruns only that stage.
# Release run 1.2's round repaired slew to the route stage's 20% margin under the flow's 100 ps target
# (615 buffers for 178 pins over it) and hold to 12 ps (191 buffers for 32 endpoints under 0). Once routed,
# the margin for wires still to be routed no longer applies; hold keeps 12 ps, since sign-off reads hold
# a few ps differently from the flow.
set eco_electrical_margin_pct 0
set eco_setup_margin_ps 10
set eco_hold_margin_ps 12
set eco_neighbour_reach_um 1.0           ;# cells this close to a new or moved one lose their nets' wires too
set eco_route_attempts 5
