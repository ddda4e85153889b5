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
# resized ones move, and every net whose pins changed or moved loses its wires before it is routed again.
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join [[$iterm getInst] getLocation] ,]:[[[$iterm getInst] getMaster] getName]
  }
  return [lsort $pins]
}

# A pin beside the edits can lose every access point to wires that were kept (DRT-1231). The wires of
# that pin's cell go too, and the router runs again.
proc route_eco {report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report -verbose 1 } message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error $message }
    global_route -start_incremental
    foreach {line pin} $pins {
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "no instance for pin $pin" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
      }
      puts "pin $pin had no access point: its cell's nets are routed again"
    }
    global_route -end_incremental
  }
  error "detailed routing of the ECO failed after [expr {$attempt - 1}] attempts"
}

if {[llength $misses]} {
  puts "routed misses: $misses; running an ECO round"
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [pin_signature $net]
  }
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
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [pin_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "nets rerouted after the ECO edits: $rewired"
  global_route -end_incremental -verbose
  filler_placement $filler_cells
  check_placement -verbose
  route_eco $level_dir/reports/eco_drc.rpt
  global_connect
} else {
  puts "routed timing and electrical limits met: no ECO edits"
}

write_stage eco
