# CORNERS
# Setup is repaired at SS and hold at SS and FF, both loaded in one session.
set repair_corners {SS FF}
set view_corners {SS FF TT}

# CELLS
# Fill and decap of every Vt, since a gap is filled with its neighbours' implant.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}
set tie_masters {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}

# The platform bars every *xp* cell, which takes the HB delay cells too. Hold repair may use them,
# mostly on the SRAM inputs, where one weak cell gives more delay for its area than a buffer.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The functional SDC holds the scan enable at 0. The flow frees it, so that shift paths (QN to SI) are
# timed and get hold repair, and gives it the shift mode's early arrival against each clock, so that its
# own paths get hold repair too. Its late arrival is judged in the shift mode only, at 10 ns.
proc free_scan_enable {} {
  set port [get_ports -quiet scan_en]
  if {![llength $port]} { return }
  unset_case_analysis $port
  foreach clock [all_clocks] {
    set_input_delay {*}[at_mean_arrival [get_name $clock]] -min 0 -add_delay $port
  }
}

# A session after the tree: port budgets count from the tree's mean arrival, so the SDC is read with
# the tree marked built, and the clock wires are estimated on M5, where the tree is routed.
proc load_routed_stage {stage corners} {
  set ::clock_tree_built 1
  load_stage $stage $corners
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  free_scan_enable
}

# CLOCK FIGURES
# Latency of every register and macro clock pin at each corner, from the clock's source, in ps.
proc clock_figures {clock} {
  set macros [::clock_arrival::macros]
  set all [::clock_arrival::latencies {}]
  set figures {}
  if {![dict exists $all $clock]} { return $figures }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    set kind [expr {[[[$pin instance] cell] name] in $macros ? "macro" : "register"}]
    dict for {corner seconds} $corners { dict lappend times $corner $kind [sta::time_sta_ui $seconds] }
  }
  dict for {corner pairs} $times {
    set registers {}
    set pins {}
    foreach {kind time} $pairs {
      lappend pins $time
      if {$kind eq "register"} { lappend registers $time }
    }
    set low [tcl::mathfunc::min {*}$pins]
    set high [tcl::mathfunc::max {*}$pins]
    dict set figures ${corner}_latency_min_ps [format %.1f $low]
    dict set figures ${corner}_latency_max_ps [format %.1f $high]
    dict set figures ${corner}_register_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$registers]]
    dict set figures ${corner}_register_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$registers]]
    dict set figures ${corner}_register_latency_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
    dict set figures ${corner}_skew_ps [format %.1f [expr {$high - $low}]]
    foreach {kind time} $pairs {
      if {$kind eq "macro"} { dict lappend figures ${corner}_macro_latency_ps [format %.1f $time] }
    }
  }
  return $figures
}

# STAGE REPORTS
proc report_stage {stage {clocks {}}} {
  set report $::level_dir/reports/${stage}_timing.txt
  report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -corner FF -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -corner SS -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set figures [list \
    setup_wns_ss_ps [format %.1f [worst_slack -corner SS -max]] \
    setup_tns_ss_ps [format %.1f [total_negative_slack -corner SS -max]] \
    hold_wns_ff_ps [format %.1f [worst_slack -corner FF -min]] \
    hold_wns_ss_ps [format %.1f [worst_slack -corner SS -min]] \
    hold_tns_ff_ps [format %.1f [total_negative_slack -corner FF -min]] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]]
  foreach clock $clocks {
    foreach {key value} [clock_figures $clock] { lappend figures ${clock}_$key $value }
  }
  write_summary $::level_dir/reports/${stage}_summary.txt $figures
  foreach {key value} $figures { puts "$stage $key $value" }
  return $figures
}
