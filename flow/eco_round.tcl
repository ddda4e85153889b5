# ECO ROUND IN TWO KINDS OF SESSION
# The edits run in this session; the detailed route runs in a session of its own (flow/eco_route.tcl),
# started from the edited database written here. A route that stops on a pin without an access point
# (DRT-1231) ends its session, and the next one starts again from the same database with that pin's net
# unrouted as well. A route stopped inside one session leaves that session's router in a state that the
# next route does not recover from: in release run 1.2 the third attempt in one session began with 43,599
# markers for 857 rerouted nets, and the full reroute after it stalled at 18,483.
#
# ROUNDS
# The first round starts from the route stage's database and parasitics. Each further round (up to
# eco_rounds) starts from the previous round's routed database, saved as eco_N.odb, with parasitics that a
# session of its own (flow/eco_extract.tcl) extracted from it: the ECO route's own wires are then what is
# timed. Release run 1.3's single round estimated +13.8 ps of setup at SS after sizing, and its routed
# database read -6.5 ps at a clock gate's enable; one of its new hold buffers' nets was routed over 141.5 um
# for 14.9 um between its pins (516 ps of slew at SS). Neither is seen before the round's own route.
source flow/open.tcl
source flow/config/backend_$level.tcl
source flow/config/eco_$level.tcl

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set start_stage route
  set start_spef $level_dir/route.spef
  set routed_name eco_routed
} else {
  set start_stage eco_[expr {$round - 1}]
  set start_spef $level_dir/$start_stage.spef
  set routed_name ${start_stage}_routed
}
set setup_margin_ps [lindex $eco_setup_margin_ps [expr {min($round, [llength $eco_setup_margin_ps]) - 1}]]
puts "ECO round $round of $eco_rounds, from $start_stage.odb; setup margin $setup_margin_ps ps"

load_routed_stage $start_stage $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted by the route stage (or for the previous round). The kit has
# one set of rules, so both corners read the same file. This session extracts nothing, because extraction
# drops the router's patches.
foreach corner $repair_corners { read_spef -corner $corner $start_spef }

# HOLD AT THE PORTS
# An input's early delay counts from the register that at_mean_arrival picks, the one nearest the mean
# arrival at every corner loaded. Sign-off loads one corner a session and picks the one nearest that corner's
# mean: on the top at f5feac2 its FF pick came 29.2 ps earlier than this session's, and the fill inputs read
# +12.0 ps of hold here against -5.9 ps at sign-off. The early delay of those inputs is therefore lowered by
# the difference, on the same reference pin, so that the figures and hold repair below see what sign-off
# sees. The late delays stay.
proc port_hold_offset {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners $corner]} { dict set times [get_full_name $pin] [dict get $corners $corner] }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest ""
  foreach name [lsort [dict keys $times]] {
    set off [expr {abs([dict get $times $name] - $mean)}]
    if {$nearest eq "" || $off < [lindex $nearest 0]} { set nearest [list $off $name] }
  }
  set chosen ""
  foreach key [array names ::clock_arrival::chosen $clock,*] { set chosen [string range $key [string length $clock,] end] }
  if {$chosen eq "" || ![dict exists $times $chosen]} { error "port hold: no reference pin of $clock from the SDC" }
  set offset [sta::time_sta_ui [expr {[dict get $times $chosen] - [dict get $times [lindex $nearest 1]]}]]
  puts [format "port hold: %s's reference %s, sign-off's at %s %s, %.1f ps later" $clock $chosen $corner \
    [lindex $nearest 1] $offset]
  return [list $offset [dict keys $times]]
}

set port_offset 0
if {$eco_port_clock ne ""} {
  lassign [port_hold_offset $eco_port_clock FF] port_offset clock_pins
}
if {$port_offset > 0} {
  set lowered 0
  set reference [lindex [array get ::clock_arrival::chosen $eco_port_clock,*] 1]
  dict for {pin edges} $::clock_arrival::referenced {
    foreach key [dict keys $edges] {
      if {[get_name [lindex [split $key ,] 0]] ne $eco_port_clock} continue
      set_input_delay -clock $eco_port_clock -reference_pin $reference -min \
        [expr {$eco_port_min_delay_ps - $port_offset}] [get_ports [get_full_name $pin]]
      incr lowered
    }
  }
  puts [format "port hold: the early delay of %d inputs lowered by %.1f ps" $lowered $port_offset]
}
set figures [report_stage $routed_name $report_clocks]

# A round runs while its start misses sign-off's bars: setup or hold, capacitance or fanout, a load pin
# over eco_routed_slew_ps (the split below; sign-off allows 320 ps), or a clock edge handled below. The
# SDC's 100 ps slew target on data pins is a flow target that read rows' slices miss in every round, so it
# no longer starts one: with it, every round ran, and the last round's own route was timed by none (at
# 21223ec the third round estimated +12.0 ps of setup at SS and its route read -41.8 ps).
proc slow_routed_loads {limit_ps} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 1
  set report [utl::teeStringEnd]
  set loads {}
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $report] {
    if {$slew <= $limit_ps} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "routed slew: $name in the slew report is not one pin" }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "routed slew: $name has no net in the database" }
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [output_iterm $net] eq "NULL"} {
      puts [format "routed slew: %s at %.1f ps, on a net without a driving cell pin or not a signal; left" $name $slew]
      continue
    }
    dict lappend loads [$net getName] [list $iterm $name $slew]
  }
  return $loads
}

# Setup counts as met from eco_setup_bar_ps at SS: flat timing of both levels reads a path of the top up
# to a few ps worse than the top's own timing by the banks' views (make signoff at 294e786: -1.9 ps flat
# where the flow read +0.3 ps, with a tap that drives two banks' clock pins 1.8 ps faster flat), so a
# round that starts under the bar repairs to the round's margin.
set misses {}
foreach {key bar} [list setup_wns_ss_ps $eco_setup_bar_ps hold_wns_ff_ps 0 hold_wns_ss_ps 0] {
  if {[dict get $figures $key] < $bar} { lappend misses $key }
}
foreach key {capacitance_violations fanout_violations} {
  if {[dict get $figures $key] > 0} { lappend misses $key }
}

# CLOCK SINKS FAR FROM THEIR LEAF BUFFER
# A register clock pin whose routed edge at SS is slower than eco_clock_pin_slew_ps hangs far from the
# buffer that drives it. It moves to the nearest buffer driven by the same net as its own (a sibling leaf
# of the same level, so its latency stays that of its group), where that buffer is nearer. Release run
# 1.2: sel_read_slot[4]_reg, 44 um from its leaf buffer and 18 um from the sibling, had 95.4 ps at SS
# and 90.2 ps at TT against sign-off's 60 ps; the next pin of the top had 51.5 ps.
proc slow_clock_sinks {limit_ps} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set name [get_full_name $pin]
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "clock pin $name: no such instance in the database" }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend found [list [$inst findITerm [string range $name [expr {$split + 1}] end]] $slew]
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}

proc rehang_clock_sink {iterm} {
  set net [$iterm getNet]
  set driver [output_iterm $net]
  if {$driver eq "NULL"} { return "no driver" }
  set buffer [$driver getInst]
  set input NULL
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { set input $pin }
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "driver [$buffer getName] has no input net" }
  set register [$iterm getInst]
  set best $buffer
  foreach pin [[$input getNet] getITerms] {
    set other [$pin getInst]
    if {![$pin isInputSignal] || $other eq $buffer || [[$other getMaster] getType] ne "CORE"} continue
    set out [output_of $other]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    if {[distance $register $other] < [distance $register $best]} { set best $other }
  }
  if {$best eq $buffer} { return "no nearer sibling of [$buffer getName]" }
  set target [[output_of $best] getNet]
  $iterm disconnect
  $iterm connect $target
  return "from [$buffer getName] ([expr {[distance $register $buffer] / 1000.0}] um) to [$best getName] ([expr {[distance $register $best] / 1000.0}] um), net [$target getName]"
}

# CLOCK BUFFERS FAR FROM THEIR DRIVER
# A buffer or inverter of a clock tree whose input edge at SS is slower than eco_clock_buffer_slew_ps hangs
# at the end of a long branch of its driver's net. It moves toward its driver along the line between them
# (place_toward_drivers below): the branch's delay and slew fall with the square of its length, and its own net, driven by a buffer for that
# one branch alone, takes the length. Release run 1.3: clkbuf_leaf_20_clk_1_registers_out_regs, 42 um from
# its driver, had 105.8 ps at SS against the constraints' 75 ps for clock paths. A larger driver was no
# cure (97.5 ps behind a BUFx24 in its place). Only the tree builder's buffers move (eco_movable_clock_
# buffers): the trunk, its branches, taps and delay chains set each pair's latency, and a trial that moved
# the tap of pair 0 (79.1 ps at its input) half way to its branch buffer made u_bank1's clock 66 ps later
# (setup -27.0 ps, hold -32.0 ps at FF, insertion 619.0 ps). Such a pin's net is routed again at twice the
# spacing on the clock layers (eco_wide_rule, eco_wide_rule_layers) instead, which moves no cell; the kit's
# width table and rect-only rule bar twice the width.
# A net that already has a rule, as the top's trunk nets have from the clock tree stage, is printed and
# left.
set eco_wide_nets {}
proc slow_clock_buffers {limit_ps} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet "[get_name_of_inst $inst]/[[$input getMTerm] getName]"]
    if {$pin eq ""} { error "clock buffer [$inst getName]: no timing pin for its input" }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set movable 0
    foreach pattern $::eco_movable_clock_buffers {
      if {[string match $pattern [$inst getName]]} { set movable 1 }
    }
    if {!$movable} {
      set net [$input getNet]
      if {[$net getNonDefaultRule] ne "NULL"} {
        puts [format "clock buffer %s, input at %.1f ps at SS: not the tree builder's, its net already wide, left" [$inst getName] $slew]
      } else {
        puts [format "clock buffer %s, input at %.1f ps at SS: not the tree builder's, net %s to be routed wide" [$inst getName] $slew [$net getName]]
        dict set ::eco_wide_nets [$net getName] $net
      }
      continue
    }
    lappend found [list $inst $slew]
  }
  return $found
}

# The instance's name as the timer writes it (brackets of a flattened name escaped).
proc get_name_of_inst {inst} {
  set name [$inst getName]
  if {[string first "\\" $name] >= 0} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

# Each slow buffer tries aims along the line to its driver (eco_clock_move_fractions of the way, in
# turn), legalised at once with every other cell locked, and keeps the first place that legalisation
# puts within eco_clock_move_tolerance_um of its aim; a buffer that none of its aims takes goes back
# where it was and is left. A kept buffer stays locked through the round's last legalisation. Make
# signoff at 0cf0550: the first round aimed clkbuf_3_1__f__17543__clone_3 (72.9 ps at SS) half way to
# its driver, legalisation put it 10.5 um from that aim and farther from the driver than before, and the
# ECO route of its input net laid 165 um of wire on M2 to M7 with 141 vias where the route stage had laid
# 75 um with 50: its loads then read up to 157.1 ps at SS.
proc clock_buffer_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [output_iterm [$iterm getNet]] }
  }
  return NULL
}

# A buffer goes back to its place in the orientation it had there: legalisation flips a cell to the
# orientation of the row it lands in, and a cell put back in its old row in another row's orientation
# has its supply pins on the wrong rails (make signoff at 4ae9cc7: sign-off's grid check found
# clkbuf_3_0__f__17543__clone_3 and clkbuf_3_1__f__17543__clone_3 cut off from VDD and VSS).
# The orientation is set first: setOrient turns the cell about its origin and moves its location, so a
# place set before it is lost, and the round then takes the buffer for an edited cell.
proc put_back {inst slew from to driver orient} {
  $inst setOrient $orient
  $inst setLocation {*}$from
}

proc place_toward_drivers {entries} {
  if {![llength $entries]} { return {} }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set tolerance [expr {round($::eco_clock_move_tolerance_um * $units)}]
  set pending {}
  set kept {}
  set tried {}
  foreach entry $entries {
    lassign $entry inst slew
    set driver [clock_buffer_driver $inst]
    if {$driver eq "NULL"} {
      puts [format "clock buffer %s, input at %.1f ps at SS: no driver on its input net, left" [$inst getName] $slew]
      continue
    }
    dict set pending [$inst getName] [list $inst $slew [$inst getLocation] [[$driver getInst] getLocation] [[$driver getInst] getName] [$inst getOrient]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $pending [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach fraction $::eco_clock_move_fractions {
    if {![dict size $pending]} break
    set aims {}
    dict for {name entry} $pending {
      lassign $entry inst slew from to
      set aim [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
      $inst setLocation {*}$aim
      dpl::set_padding_inst $inst 1 1
      dict set tried $name $inst
      dict set aims $name $aim
    }
    if {[catch detailed_placement message]} {
      puts "clock buffer aims $fraction of the way: legalisation failed ($message)"
      dict for {name entry} $pending { put_back {*}$entry }
      continue
    }
    dict for {name entry} $pending {
      lassign $entry inst slew from to driver
      lassign [dict get $aims $name] ax ay
      lassign [$inst getLocation] x y
      set off [expr {abs($x - $ax) + abs($y - $ay)}]
      set text [format "clock buffer %s, input at %.1f ps at SS: aim %.2f %.2f, %s of the way to %s, legalised at %.2f %.2f, %.2f um off" \
        $name $slew [expr {$ax / double($units)}] [expr {$ay / double($units)}] $fraction $driver \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$off / double($units)}]]
      if {$off <= $tolerance} {
        puts "$text: kept, moved from [format {%.2f %.2f} [expr {[lindex $from 0] / double($units)}] [expr {[lindex $from 1] / double($units)}]]"
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        lappend kept [$inst getName]
        dict unset pending $name
      } else {
        puts "$text: tried again"
      }
    }
  }
  dict for {name entry} $pending {
    lassign $entry inst slew
    put_back {*}$entry
    puts [format "clock buffer %s, input at %.1f ps at SS: no aim legalised within %.1f um, left where it was" \
      $name $slew $::eco_clock_move_tolerance_um]
  }
  # The padding served these trials alone: the round's last legalisation places new cells against a
  # locked cell without reading its padding, and check_placement would then fail on it.
  dict for {name entry} $tried { dpl::set_padding_inst $entry 0 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  return $kept
}

if {[dict size [slow_routed_loads $eco_routed_slew_ps]]} { lappend misses routed_slew }
set slow_sinks [slow_clock_sinks $eco_clock_pin_slew_ps]
if {[llength $slow_sinks]} { lappend misses clock_pin_slew }
set slow_buffers [slow_clock_buffers $eco_clock_buffer_slew_ps]
if {[llength $slow_buffers]} { lappend misses clock_buffer_slew }
if {[dict size $eco_wide_nets]} { lappend misses clock_wire_slew }
if {![llength $misses]} {
  puts "routed timing and electrical limits met: no ECO edits"
  write_stage eco
  exit
}

# Each cell's footprint (its master without the threshold-voltage suffix: the kit's R, L and SL cells
# share their outlines and pins), location and orientation. A swap of threshold voltage in place changes
# none of them, so it needs no new wire and the cell stays locked.
proc footprint {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }

proc placement_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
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

proc reroute_nets {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# Standard cells in the rows that a cell's outline touches, within reach of it on either side. The router
# computes the access points of every pin again, and a pin next to a new or moved cell may lose the one
# that its wire ends on; such a net is routed again with the edited ones.
proc neighbours {block cells reach} {
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    dict for {y members} $rows {
      if {$y > [$box yMax] || $y + [[$inst getMaster] getHeight] < [$box yMin]} continue
      foreach member $members {
        lassign $member x0 x1 other
        if {$x1 >= $low && $x0 <= $high} { dict set found [$other getName] $other }
      }
    }
  }
  return [dict values $found]
}

puts "routed misses: $misses; running an ECO round"
set before [placement_snapshot $block]
set pins_before [net_pins $block]

# The routed wires are what sign-off extracts, so the round repairs to the limits themselves and to
# margins of its own (eco_*), not to the route stage's allowances for wires still to be routed. A net
# whose pins change (a new buffer, swapped pins) has no parasitics in this session any more (EST-0027)
# and is timed as if it had no wire; a resized or swapped cell keeps its nets' extracted parasitics. So
# setup is repaired by sizing alone (eco_repair_timing_args).
remove_fillers
global_route -start_incremental
foreach sink $slow_sinks {
  lassign $sink iterm slew
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "clock pin %s at %.1f ps at SS: %s" $pin $slew [rehang_clock_sink $iterm]]
}
set moved_clock_buffers [place_toward_drivers $slow_buffers]
# A round whose only miss is a clock buffer that no aim takes would edit nothing: the stage keeps its
# start, and sign-off judges that buffer's edge against the limit itself.
if {$misses eq {clock_buffer_slew} && ![llength $moved_clock_buffers]} {
  puts "ECO round $round: no clock buffer could be moved and nothing else misses; the stage keeps $start_stage.odb"
  file copy -force $level_dir/$start_stage.odb $level_dir/eco.odb
  exit
}
if {[dict size $eco_wide_nets]} {
  set wide_rule [$block findNonDefaultRule $eco_wide_rule]
  if {$wide_rule eq "NULL"} {
    set spacings {}
    foreach layer $eco_wide_rule_layers { lappend spacings $layer *2 }
    create_ndr -name $eco_wide_rule -spacing $spacings
    set wide_rule [$block findNonDefaultRule $eco_wide_rule]
  }
  if {$wide_rule eq "NULL"} { error "the rule $eco_wide_rule was not created" }
  dict for {name net} $eco_wide_nets {
    $net setNonDefaultRule $wide_rule
    puts "clock net $name: rule $eco_wide_rule, routed again"
  }
}
repair_design -slew_margin $eco_electrical_margin_pct -cap_margin $eco_electrical_margin_pct {*}$eco_repair_design_args

# ROUTED LONG NETS
# repair_design plans its repeaters on a Steiner estimate of each net, so a net that the router laid far
# longer than that keeps the slew of its routed wire. In the end-to-end run at 139130d the route stage's
# BUFx10 wire48396 stood 4 um from its driver in read row 1's return slice 9 and drove one AO221 input
# 74 um away over 53.6 fF of routed wire: 574.2 ps of slew at SS after routing, where sign-off allows 320,
# and the repair_design of all three rounds (6b6f67e) left it as it was. Every load pin whose routed slew is over
# eco_routed_slew_ps therefore gets a buffer (eco_routed_buffer) half way between its net's driver pin and
# the mean of that net's slow loads, which it then drives; the round's route lays both halves again.

set split_nets 0
dict for {net_name entries} [slow_routed_loads $eco_routed_slew_ps] {
  set net [$block findNet $net_name]
  set driver [output_iterm $net]
  lassign [pin_center $driver] dx dy
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [pin_center [lindex $entry 0]] lx ly
    set sum_x [expr {$sum_x + $lx}]
    set sum_y [expr {$sum_y + $ly}]
  }
  set count [llength $entries]
  set x [expr {round(($dx + $sum_x / double($count)) / 2)}]
  set y [expr {round(($dy + $sum_y / double($count)) / 2)}]
  set name eco_split_${round}_[incr split_nets]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_routed_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $output
  foreach entry $entries {
    lassign $entry iterm pin slew
    $iterm disconnect
    $iterm connect $output
    puts [format "routed slew: %s at %.1f ps at SS; now behind %s at %.2f %.2f um" $pin $slew $name \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "routed long nets split: $split_nets"
repair_timing -setup -setup_margin $setup_margin_ps {*}$eco_repair_timing_args

# CLOCK GATES WHOSE ENABLE STILL MISSES
# Sizing cannot always close an enable that crosses the die to its clock gate. Such a gate gets one more
# delay buffer ahead of its clock pin, beside it: the check and the gate's registers then come one buffer
# later. Hold repair runs after this, so paths from those registers that lose hold get their buffers.
# Release run 1.2: _29423_ and _29393_, gating nine select registers each, missed by 5.4 ps in the
# routed wires (11.6 ps once the round had rerouted nearby nets) after sizing; paths from their registers
# had +594 ps of setup at SS and +14.5 ps of hold at FF.
proc delay_clock_gate {gate master} {
  set block [ord::get_db_block]
  set clock [$gate findITerm CLK]
  set input [$clock getNet]
  set name [$gate getName]_eco_delay
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock disconnect
  $clock connect $net
}
set late_gates {}
foreach pin [get_pins -hierarchical */ENA] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0} continue
  set name [get_full_name $pin]
  set gate [$block findInst [string range $name 0 end-4]]
  if {$gate eq "NULL"} { error "clock gate enable $name: no such instance in the database" }
  lappend late_gates [list $gate $slack]
}
foreach entry $late_gates {
  lassign $entry gate slack
  delay_clock_gate $gate $eco_gate_delay_buffer
  puts [format "clock gate %s: enable at %.1f ps at SS after sizing, now %.1f ps behind %s" [$gate getName] $slack \
    [get_property [get_pins [$gate getName]/ENA] slack_max] $eco_gate_delay_buffer]
}

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $repair_max_utilization

# HOLD ENDPOINTS THAT REPAIR LEAVES
# repair_timing -hold can leave an endpoint with no buffer at all (RSZ-0064): in make signoff at
# b08d3bd, rounds 2 to 5 each left u_lookup.port_remap_reg/D at -10.0 ps at FF, and sign-off read -9.8
# ps there. Each endpoint still under 0 gets a delay cell (eco_hold_cell) ahead of its pin, beside its
# cell, one at a time, up to eco_hold_cells_max; the cell is timed with no wire until the round's route.
set hold_cells_added 0
for {set step 0} {$step < $eco_hold_cells_max} {incr step} {
  set late {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
    lappend late [list [get_full_name [$path_end pin]] [$path_end slack]]
  }
  if {![llength $late]} break
  foreach entry $late {
    lassign $entry pin slack
    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    if {$inst eq "NULL"} { set inst [$block findInst [file dirname $pin]] }
    if {$inst eq "NULL"} { error "hold endpoint $pin: no such instance in the database" }
    lassign [$inst getLocation] x y
    set name eco_hold_${round}_[incr hold_cells_added]
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    puts [format "hold endpoint %s at %.1f ps at FF after repair: %s ahead of it, now %.1f ps" $pin \
      [sta::time_sta_ui $slack] $name [sta::time_sta_ui [get_property [get_pins $pin] slack_min]]]
  }
}
puts "hold endpoints mended by delay cells: $hold_cells_added cells"
set_dont_use $hold_cells

# Unchanged cells are locked during legalization, so that only new, resized and moved ones move; a new,
# resized or moved cell keeps a site free on each side.
set locked {}
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {$name in $moved_clock_buffers || ([dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]])} {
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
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
dict for {name net} $eco_wide_nets { dict set touched $name $net }
set edited_nets [dict size $touched]
set near {}
if {$eco_neighbour_reach_um > 0} {
  set near [neighbours $block $changed [expr {round($eco_neighbour_reach_um * [$block getDbUnitsPerMicron])}]]
}
foreach inst $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
  }
}
puts "cells new, resized or moved: [llength $changed]; their nets: $edited_nets; cells beside them: [llength $near]"
puts "nets rerouted: [reroute_nets [dict values $touched]]"
# As in the route stage, congestion left by the incremental route sends every net through a full
# global route, and then every wire must go.
if {[catch {global_route -end_incremental -verbose} message]} {
  puts "incremental global route: $message; routing every net again"
  global_route -congestion_iterations 100 -verbose
  puts "nets rerouted: [reroute_nets [$block getNets]]"
}
filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $level_dir/eco_edit.odb

# DETAILED ROUTE
# Each attempt is a session of its own from eco_edit.odb; the nets of the pins that stopped earlier
# attempts, listed in eco_route_nets.txt, lose their wires before it routes.
set net_list $level_dir/eco_route_nets.txt
set pin_list $level_dir/eco_route_pins.txt
file delete -force $net_list $level_dir/eco.odb
close [open $net_list w]
set openroad [info nameofexecutable]
# From attempt eco_route_full_attempt on, every signal net loses its wire and is routed again along its
# guides (ECO_ROUTE_EVERY_NET). The stops are not caused by the edits: in the end-to-end run at 139130d,
# round 1 stopped on three flops of the write-back buffer, one a session, each unchanged in place and
# size, with no new, moved or resized cell beside it and only wires of unedited nets around its pin
# (read on that round's eco_edit.odb against route.odb), and each stopped net that was unrouted moved the
# stop to another pin. Why the router finds no access point there is not known.
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
  file delete -force $pin_list
  set ::env(ECO_ROUTE_EVERY_NET) [expr {$attempt >= $eco_route_full_attempt}]
  if {$::env(ECO_ROUTE_EVERY_NET)} { puts "ECO route attempt $attempt: every signal net routed again along its guides" }
  set stopped [catch {
    exec $openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_route.tcl >@ stdout 2>@ stderr
  } message]
  if {!$stopped} break
  if {![file exists $pin_list]} { error "ECO route attempt $attempt failed: $message" }
  set file [open $pin_list]
  set pins [split [string trim [read $file]] \n]
  close $file
  puts "ECO route attempt $attempt stopped on pins without access: $pins"
  set file [open $net_list]
  set listed [split [string trim [read $file]] \n]
  close $file
  set new {}
  foreach pin $pins {
    set net [lindex $pin 1]
    if {$net ni $listed && $net ni $new} { lappend new $net }
  }
  if {![llength $new]} { error "ECO route attempt $attempt stopped on pins whose nets were already unrouted" }
  set file [open $net_list a]
  foreach net $new { puts $file $net }
  close $file
}
if {![file exists $level_dir/eco.odb]} {
  if {$round == 1} {
    error "ECO route stopped in each of $eco_route_attempts attempts on pins without access points"
  }
  # A later round's start is itself a complete routed database, which sign-off then judges as it is.
  puts "ECO round $round: route stopped in each of $eco_route_attempts attempts; the stage keeps $start_stage.odb"
  file copy -force $level_dir/$start_stage.odb $level_dir/eco.odb
  exit
}

# NEXT ROUND
if {$round < $eco_rounds} {
  file rename -force $level_dir/eco.odb $level_dir/eco_$round.odb
  set ::env(ECO_ROUND) $round
  exec $openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_extract.tcl >@ stdout 2>@ stderr
  set ::env(ECO_ROUND) [expr {$round + 1}]
  exec $openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_round.tcl >@ stdout 2>@ stderr
}
