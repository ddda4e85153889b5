# ECO ROUTE: one attempt, in a session of its own (started by flow/eco_round.tcl)
# From the edited database: the nets listed in eco_route_nets.txt (or, with ECO_ROUTE_EVERY_NET set to 1,
# every signal net) lose their wires, the router runs, and
# the result is the eco stage's database. A stop on pins without an access point (DRT-1231) lists each
# such pin with its net in eco_route_pins.txt and ends the session with an error.
source flow/open.tcl
source flow/config/backend_$level.tcl

read_db $level_dir/eco_edit.odb
set_layers
set block [ord::get_db_block]

set file [open $level_dir/eco_route_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set count 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route_nets.txt names $name, which the database does not hold" }
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr count
}
puts "nets unrouted for earlier stops: $count of [llength $names]"
if {[info exists ::env(ECO_ROUTE_EVERY_NET)] && $::env(ECO_ROUTE_EVERY_NET)} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "every signal net unrouted, to be routed along its guides: $count"
}

set drc_report $level_dir/reports/eco_drc.rpt
file delete -force $drc_report
utl::teeStringBegin
set stopped [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set messages [utl::teeStringEnd]
if {$stopped} {
  set lines {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages] {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "DRT-1231 names $pin, which the database does not hold" }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names $pin, which has no net" }
    lappend lines [list $pin [[$iterm getNet] getName]]
  }
  if {[llength $lines]} {
    set file [open $level_dir/eco_route_pins.txt w]
    foreach line $lines { puts $file $line }
    close $file
  }
  error "ECO route stopped: $message"
}

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
global_connect
write_summary $level_dir/reports/eco_summary.txt [list router_violations $violations unrouted_for_stops [llength $names]]
puts "ECO route: $violations violations"
write_stage eco
