source scripts/flat_session.tcl

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which would leave
# every bank register unclocked in the shift mode. The tree is the same in every mode, so the shift
# mode is measured with the scan enable left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# LATENCY AND SKEW
# Latency is that of each register and SRAM clock pin from its clock port, midway between early and
# late, as the sign-off command counts it. Clock gates are no sinks.
set latencies [::clock_arrival::latencies {}]
foreach clock [lsort [dict keys $latencies]] {
  set groups {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict size $corners] != 1} { error "[get_full_name $pin] has latencies at [dict size $corners] corners" }
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set name [get_full_name $pin]
    set level [expr {[string match u_bank* $name] ? "bank" : "top"}]
    set kind [expr {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    dict lappend groups all [list $time $name]
    dict lappend groups ${level}_$kind [list $time $name]
  }
  dict for {group entries} $groups {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    result FIGURE ${clock}_${group}_pins [llength $sorted]
    result FIGURE ${clock}_${group}_latency_min_ps [format %.1f $low] $low_pin
    result FIGURE ${clock}_${group}_latency_max_ps [format %.1f $high] $high_pin
    result FIGURE ${clock}_${group}_skew_ps [format %.1f [expr {$high - $low}]]
  }
}

# CLOCK-TREE SLEW
# Every pin of the clock network: tree buffers, gates and the clock pins of registers and SRAMs.
set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
result FIGURE clock_tree_pins $count
result FIGURE clock_slew_max_ps [format %.1f $worst] $worst_pin
result DONE
