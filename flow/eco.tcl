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
# Only where routed timing or an electrical limit misses. Unchanged cells are locked during legalization,
# so that only new and resized ones move, and only the nets of the cells that changed or moved are routed
# again.
proc placement_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The pins of every signal net, so that a net whose pins changed is found after the edits.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc reroute_nets {block nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Pins that the router found without an access point (DRT-1231) in its captured messages.
proc pins_without_access {messages} {
  set block [ord::get_db_block]
  set found {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages] {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "DRT-1231 names $pin, which the database does not hold" }
    lappend found [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  }
  return $found
}

proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

if {[llength $misses]} {
  puts "routed misses: $misses; running an ECO round"
  set before [placement_snapshot $block]
  set pins_before [net_pins $block]

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct {*}$repair_design_args
  repair_timing -setup -setup_margin $setup_margin_ps -sequence $repair_sequence
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
  set_dont_use $hold_cells

  # A new or resized cell keeps a site free on each side, so that it does not crowd the pins beside it.
  set locked {}
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend edited $inst
    }
  }
  foreach inst $edited { dpl::set_padding_inst $inst 1 1 }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set touched [$net getName] $net }
    }
  }
  # A removed buffer leaves its surviving net with new pins and no moved cell.
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    dict set touched $name [$block findNet $name]
  }
  puts "cells new, resized or moved: $changed; nets rerouted: [reroute_nets $block [dict values $touched]]"
  # As in the route stage, congestion left by the incremental route sends every net through a full
  # global route, and then every wire must go.
  if {[catch {global_route -end_incremental -verbose} message]} {
    puts "incremental global route: $message; routing every net again"
    global_route -congestion_iterations 100 -verbose
    puts "nets rerouted: [reroute_nets $block [$block getNets]]"
  }
  filler_placement $filler_cells
  check_placement -verbose
  set drc_report $level_dir/reports/eco_drc.rpt
  # A cell that moved under the wires of nets that keep them can leave a pin of an untouched net without
  # any access point (DRT-1231, seen on scan flops' SE and D pins at both levels), which stops the router.
  # The nets of those pins lose their wires too, and the route runs again, up to three times. A route
  # that still stops, or markers left by the router, send the round to its fallback: every signal net
  # loses its wires and keeps its guides, which costs a full detailed route.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set stopped [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$stopped} {
      set violations [route_violations $drc_report]
      break
    }
    set violations -1
    set pins [pins_without_access $messages]
    puts "ECO route $attempt stopped: $message, [llength $pins] pins without access"
    if {![llength $pins]} break
    set nets {}
    foreach iterm $pins {
      if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    puts "nets rerouted: [reroute_nets $block $nets]"
  }
  if {$violations != 0} {
    puts "ECO route left [expr {$violations < 0 ? "pins without access" : "$violations violations"}]: rerouting every signal net"
    puts "nets rerouted: [reroute_nets $block [$block getNets]]"
    detailed_route -output_drc $drc_report -verbose 1
    puts "ECO route after the full reroute: [route_violations $drc_report] violations"
  }
  global_connect
} else {
  puts "routed timing and electrical limits met: no ECO edits"
}

write_stage eco
