source flow/open.tcl
source flow/config/backend_$level.tcl

load_stage scan $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own and clocks them well before the registers. Their clock
# pins leave the net here and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_macro_masters} continue
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks (instance terminals) halved along the longer side of their box until each part holds at most size.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs {}
  set ys {}
  set keyed {}
  foreach sink $sinks {
    lassign [pin_center $sink] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $sink]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$width >= $height}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set parts {}
  foreach range [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set part {}
    foreach entry $range { lappend part [lindex $entry 2] }
    lappend parts {*}[split_sinks $part $size]
  }
  return $parts
}

proc new_buffer {master name x y input} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# The tree builder takes the Liberty's 320 ps as its slew limit unless told otherwise (in seconds).
if {[info exists tree_max_slew_ps]} {
  configure_cts_characterization -max_slew [expr {$tree_max_slew_ps * 1e-12}]
}

set tree_args [list -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -balance_levels -apply_ndr none]

if {[info exists trunk_clock]} {
  source flow/config/backend_${level}_trunk.tcl
} else {
  # TREE
  clock_tree_synthesis {*}$tree_args
}

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside it, a sibling of the leaf buffer nearest to the pin,
# so that it sits at the registers' level of the tree and inside their skew.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}

foreach pair $macro_clocks {
  lassign $pair iterm old_net
  set halo [expr {round($macro_halo * [dbu])}]
  set macro [$iterm getInst]
  lassign [pin_center $iterm] x y
  set nearest ""
  set distance ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} { error "no leaf buffer found for [$macro getName]" }
  set parent [[$nearest findITerm A] getNet]
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]
  set box [$macro getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set width [[$nearest getMaster] getWidth]
  set net [new_buffer [[$nearest getMaster] getName] $name \
    [expr {$x + $side * ($halo + 500) - ($side < 0 ? $width : 0)}] $y $parent]
  $iterm connect $net
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} { odb::dbNet_destroy $old_net }
  puts "[$macro getName] clocked by $name, beside leaf [$nearest getName]"
}

set_propagated_clock [all_clocks]
detailed_placement
global_connect
estimate_parasitics -placement
report_stage cts_tree $report_clocks

# TIMING REPAIR
# Port budgets follow the tree from here on, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
free_scan_enable
estimate_parasitics -placement

# SLOW TREE NETS
# A net of the tree whose slowest pin is over tree_net_slew_ps at SS, as estimated here, is split: its
# loads are halved along the longer side of their box, and the second half gets a copy of the driving
# buffer, on the same input, at its centre; the first half's buffer moves to its own centre (the root
# buffer excepted, see below). The tree keeps its depth. The tree builder takes no slew target of its own (configure_cts_characterization changed no
# buffer of the bank's tree), and routed slews came about 45% over this estimate on the bank's upper nets.
# A split adds a load to the net above, so the search runs again, three times at most.
if {[info exists tree_net_slew_ps]} {
  for {set pass 0} {$pass <= 3} {incr pass} {
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set worst 0.0
      set sta_net [get_nets [$net getName]]
      if {[llength $sta_net] != 1} { error "the timer finds no single net [$net getName]" }
      foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $tree_net_slew_ps} { lappend slow [list $net $worst] }
    }
    if {[llength $slow] == 0} break
    if {$pass == 3} {
      puts "WARNING: [llength $slow] tree nets still over $tree_net_slew_ps ps at SS after three passes"
      break
    }
    foreach entry $slow {
      lassign $entry net worst
      set buffer [[$net getFirstOutput] getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] < 2} continue
      lassign [split_sinks $loads [expr {([llength $loads] + 1) / 2}]] first second
      set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split_$pass]
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      set copy_net [odb::dbNet_create $block [$net getName]_split_$pass]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach load $second {
        $load disconnect
        $load connect $copy_net
      }
      # The root buffer stays beside the gate that drives it, and its copy goes there too, so that the
      # gate's own net stays short; every other pair of buffers goes to the centres of their loads.
      set source [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        $copy setLocation {*}[$buffer getLocation]
        $copy setPlacementStatus PLACED
        puts [format "tree net %s: %.1f ps at SS, %d loads split %d and %d beside the root buffer" [$net getName] \
          $worst [llength $loads] [llength $first] [llength $second]]
        continue
      }
      foreach part [list $first $second] inst [list $buffer $copy] {
        set sum_x 0
        set sum_y 0
        foreach load $part {
          lassign [pin_center $load] lx ly
          set sum_x [expr {$sum_x + $lx}]
          set sum_y [expr {$sum_y + $ly}]
        }
        $inst setLocation [expr {round($sum_x / double([llength $part]))}] [expr {round($sum_y / double([llength $part]))}]
        $inst setPlacementStatus PLACED
      }
      puts [format "tree net %s: %.1f ps at SS, %d loads split %d and %d" [$net getName] $worst [llength $loads] \
        [llength $first] [llength $second]]
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

repair_design -slew_margin $electrical_margin_pct -cap_margin $electrical_margin_pct {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin_ps -sequence $repair_sequence
# Hold is repaired at SS and FF together. The SRAM inputs need 50 ps at every corner, mostly from delay cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup > $level_dir/reports/cts_skew.txt
set figures [report_stage cts $report_clocks]
if {[info exists trunk_clock]} {
  lassign [trunk_figures $figures] latency skew
} else {
  set latency [dict get $figures clk_SS_latency_max_ps]
  set skew [tcl::mathfunc::max [dict get $figures clk_SS_skew_ps] [dict get $figures clk_FF_skew_ps]]
}
puts "insertion delay at SS $latency ps against $insertion_budget_ps, skew $skew ps against $skew_budget_ps"
if {$latency > $insertion_budget_ps || $skew > $skew_budget_ps} {
  puts "WARNING: clock tree over its budget"
}

write_stage cts
