source flow/open.tcl
source flow/config/backend_$level.tcl

load_routed_stage route $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted by the route stage. The kit has one set of rules, so both
# corners read the same file. This session extracts nothing, because extraction drops the router's patches.
foreach corner $repair_corners { read_spef -corner $corner $level_dir/route.spef }
set figures [report_stage eco_routed $report_clocks]

set misses {}
foreach key {setup_wns_ss_ps hold_wns_ff_ps hold_wns_ss_ps} {
  if {[dict get $figures $key] < 0} { lappend misses $key }
}
foreach key {slew_violations capacitance_violations fanout_violations} {
  if {[dict get $figures $key] > 0} { lappend misses $key }
}

# ECO ROUND
# Only where routed timing or an electrical limit misses. Unchanged cells are locked during legalization, so that only new and
# resized ones move, and the whole block is then routed again along its global routes.
if {[llength $misses]} {
  puts "routed misses: $misses; running an ECO round"
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct
  repair_timing -setup -setup_margin $setup_margin_ps -sequence $repair_sequence
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
  set_dont_use $hold_cells

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  # Every signal net loses its wires and keeps its guides. Rerouting only the touched nets left pins beside
  # the edits without an access point (DRT-1231) at the top, and a retry after that error did not converge.
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  puts "nets rerouted after the ECO edits: $rewired"
  global_route -end_incremental -verbose
  filler_placement $filler_cells
  check_placement -verbose
  detailed_route -output_drc $level_dir/reports/eco_drc.rpt -verbose 1
  global_connect
} else {
  puts "routed timing and electrical limits met: no ECO edits"
}

write_stage eco
