source flow/open.tcl

load_stage pdn {SS FF}
set_dont_use $dont_use
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock] && $strict_endpoints} {
  error "unconstrained endpoints, unclocked registers or loops"
}

# TEST ENABLES
# buffer_ports and repair_design skip a port held by case analysis, so the test enables are released
# while the flow buffers and repairs them, and held again before timing repair and the reports.
foreach {port value} $held_ports { unset_case_analysis [get_ports $port] }

# ANCHORED REGISTERS
# A level may hold groups of registers in boxes of its floorplan while global placement places the rest
# around them: placement_anchors lists {pattern {x0 y0 x1 y1}}, the box in um from the die's origin and
# the pattern matched against instance names without escapes. The registers of a group are laid out in
# name order over the box's rows and held fixed during global placement, so that their logic is pulled
# to them; legalization then moves them to the nearest free sites.
set anchored {}
if {[info exists placement_anchors]} {
  set block [ord::get_db_block]
  set row_dbu [expr {round($row_height * [dbu])}]
  foreach {pattern box} $placement_anchors {
    set members {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
        lappend members $inst
      }
    }
    if {![llength $members]} { error "placement anchor $pattern matches no register" }
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
    lassign [lmap value $box {expr {round($value * [dbu])}}] x0 y0 x1 y1
    set rows [expr {max(1, ($y1 - $y0) / $row_dbu)}]
    set columns [expr {int(ceil([llength $members] / double($rows)))}]
    set pitch [expr {($x1 - $x0) / $columns}]
    set index 0
    foreach inst $members {
      set x [expr {$x0 + ($index % $columns) * $pitch}]
      set y [expr {$y0 + ($index / $columns) * $row_dbu}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr index
    }
    puts [format "anchored %d registers of %s in %d rows of %d" [llength $members] $pattern $rows $columns]
  }
}

# GLOBAL PLACEMENT
# Ports are buffered first, so that each port drives one cell placed next to it.
buffer_ports
global_placement -timing_driven -density $place_density
foreach inst $anchored { $inst setPlacementStatus PLACED }

# PORT ENABLES
# A clock gate whose enable comes from an input port through a few gates (the ready of an output port) sees
# that port late in its cycle, and once the tree is built its own clock comes about 100 ps before its
# registers. Global placement sees neither, with ideal clocks, and left such gates where their other loads
# pulled them: the lookup response's ready met its gate's enable through a NOR gate 150 um south of the port,
# next to the response's valid register, and once that gate was moved north, the buffer tree of its output
# still ran south to the valid register's logic and back (-9 ps at the clock-tree stage). After global
# placement each path from an input port's buffer to a clock gate's enable, through at most
# port_enable_depth logic gates, therefore gets a copy of its gates that drives those enables alone, placed
# at the centre of the port's buffer and of the clock gates' registers, where the clock-tree stage puts the
# gates. The original gates keep their other loads. The electrical repair and legalization follow.
if {[info exists port_enable_depth]} {
  set block [ord::get_db_block]
  proc sequential_or_block {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
  }
  proc sinks_centre {gate} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    return [list [expr {$sum_x / double($count)}] [expr {$sum_y / double($count)}]]
  }
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} continue
    set buffer [lindex $loads 0]
    # Breadth first through gates, each remembering the one that reached it. Buffers and inverters, which
    # global placement's timing repair adds, do not count towards the depth.
    set parent [dict create [$buffer getName] ""]
    set queue [list [list $buffer 0]]
    set enables {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry inst depth
      set net [output_net $inst]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master] && [[$load getMTerm] getName] eq "ENA"} {
          dict lappend enables [$inst getName] $load
          continue
        }
        if {[sequential_or_block $cell] || [dict exists $parent [$cell getName]]} continue
        set next [expr {[regexp {^(BUF|INV|HB)} $master] ? $depth : $depth + 1}]
        if {$next > $port_enable_depth} continue
        dict set parent [$cell getName] [$inst getName]
        lappend queue [list $cell $next]
      }
    }
    # One copy of each path, from the gate after the port's buffer to the gate that drives the enables.
    dict for {last pins} $enables {
      if {$last eq [$buffer getName]} continue
      set chain {}
      for {set step $last} {$step ne [$buffer getName]} {set step [dict get $parent $step]} {
        set chain [linsert $chain 0 $step]
      }
      set points [list [$buffer getLocation]]
      foreach pin $pins { lappend points [sinks_centre [$pin getInst]] }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set x [expr {round($sum_x / [llength $points])}]
      set y [expr {round($sum_y / [llength $points])}]
      set previous $buffer
      set previous_copy $buffer
      foreach name $chain {
        set cell [$block findInst $name]
        set copy [odb::dbInst_create $block [$cell getMaster] ${name}_enable]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach iterm [$cell getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set net [$iterm getNet]
          if {$net eq [output_net $previous]} { set net [output_net $previous_copy] }
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block ${name}_enable_net]
        foreach iterm [$copy getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        set previous $cell
        set previous_copy $copy
        incr copied
      }
      foreach pin $pins {
        $pin disconnect
        $pin connect [output_net $previous_copy]
      }
      puts [format "port %s: %d gates copied for %d clock gate enables, at (%.1f, %.1f) um" [$bterm getName] \
        [llength $chain] [llength $pins] [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]
    }
  }
  puts "gates copied for port enables: $copied"
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_args
foreach {port value} $held_ports { set_case_analysis $value [get_ports $port] }
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -sequence $repair_sequence
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set timing_report $level_dir/reports/place_timing.txt
report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -corner FF -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set setup_wns [worst_slack -corner SS -max]
set hold_wns [worst_slack -corner FF -min]
set setup_tns [total_negative_slack -corner SS -max]
write_summary $level_dir/reports/place_summary.txt [list \
  setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] hold_wns_ff_ps [format %.1f $hold_wns]]
puts "setup WNS at SS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, hold WNS at FF [format %.1f $hold_wns] ps"

write_stage place
