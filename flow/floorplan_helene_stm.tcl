source flow/open.tcl

read_views
read_libraries SS
read_verilog $level_dir/synth.v
link_design $top
read_constraints $flow_sdc

# SIZE
# Two bank columns and the spine across; four banks, three channels and the port bands up.
set banks [instances_of stash_bank]
if {[llength $banks] != 8} { error "expected eight banks, found [llength $banks]" }
set bank_width [master_um [lindex $banks 0] getWidth]
set bank_height [master_um [lindex $banks 0] getHeight]
set west_x $core_margin
set east_x [snap [expr {$west_x + $bank_width + $spine_width}] $column_grid]
set core_width [expr {ceil(($east_x + $bank_width - $core_margin) / $site_width) * $site_width}]
# Bank rows sit on an 8.64 um grid, so that the banks' M4 and M6 pins are on the top's tracks.
set bank_bottom [snap [expr {$core_margin + $south_band}] $bank_grid]
set pair_pitch [expr {ceil(($bank_height + $channel) / $bank_grid) * $bank_grid}]
set core_height [snap [expr {$bank_bottom - $core_margin + 3 * $pair_pitch + $bank_height + $north_band}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_layers

# BANKS
# Pair k holds u_bank{2k} on the west (R0) and u_bank{2k+1} on the east (MY), so that both face the spine.
set spine_left [expr {$west_x + $bank_width}]
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$bank_bottom + $pair * $pair_pitch}]
  set west [[ord::get_db_block] findInst u_bank[expr {2 * $pair}]]
  set east [[ord::get_db_block] findInst u_bank[expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation MY
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}
set spine_right $east_x

# PINS
# Lookup and AHB on the north edge, fill and write-back on the south. Each edge has three segments: the
# west one up to the spine, the spine's own width, and the east one, together one pin window centred on the
# spine. The clocks, resets, scan and BIST pins take the spine segments, clk at the south end where its
# trunk starts and hclk at the north end beside the AHB pins.
proc place_segment {names left right y} {
  set pitch [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
    set x [track_x $layer [expr {$left + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [dict get $::pin_widths $layer] $::pin_length] -force_to_die_boundary
    incr index
  }
}

proc pins_of {groups} {
  set ordered {}
  foreach group $groups {
    set members {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[$term getSigType] eq "SIGNAL" && [in_group $name $group]} {
        lappend members [list [bus_name $name] [bus_index $name] $name]
      }
    }
    foreach member [lsort -index 1 -integer [lsort -index 0 $members]] { lappend ordered [lindex $member 2] }
  }
  return $ordered
}

set centre [expr {($spine_left + $spine_right) / 2}]
set window_left [expr {$centre - $pin_window / 2}]
set window_right [expr {$centre + $pin_window / 2}]
set segments [list \
  $die_height {lookup_rsp_ lookup_req_ lookup_overflow} {hclk hresetn scan_out mbist_done mbist_fail} {ahb_} \
  0.0 {fill_} {clk rst_n scan_en scan_in mbist_en} {wb_}]
set placed {}
foreach {y west spine east} $segments {
  place_segment [pins_of $west] $window_left $spine_left $y
  place_segment [pins_of $spine] $spine_left $spine_right $y
  place_segment [pins_of $east] $spine_right $window_right $y
  lappend placed {*}[pins_of $west] {*}[pins_of $spine] {*}[pins_of $east]
}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getName] ni $placed} {
    error "pin [$term getName] belongs to no pin group"
  }
}

# ROWS AND TAPS
# The halo above and below each bank is half a channel, so the channels keep no rows and no top logic.
set bank_halo_y [expr {($pair_pitch - $bank_height) / 2}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# REPORT
set counts [cell_summary]
set report [open $level_dir/reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "bank_um %.3f x %.3f" $bank_width $bank_height]
puts $report [format "spine_um %.3f" [expr {$spine_right - $spine_left}]]
puts $report [format "channel_um %.3f" [expr {$pair_pitch - $bank_height}]]
puts $report [format "synthesis_cell_area_um2 %.1f" [dict get $counts area]]
close $report

write_stage floorplan
