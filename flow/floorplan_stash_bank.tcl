source flow/open.tcl

read_views
read_libraries SS
read_verilog $level_dir/synth.v
link_design $top
read_constraints $flow_sdc

# MACROS BY QUERY
set data_ram [instance_of fakeram7_64x256]
set index_ram [instance_of fakeram7_64x28]
set data_width [master_um $data_ram getWidth]
set data_height [master_um $data_ram getHeight]
set index_width [master_um $index_ram getWidth]
set index_height [master_um $index_ram getHeight]

# SIZE
# Partition utilization counts standard cells (scan flops, taps and repair included) over the core less
# the macros and their keep-outs. The data SRAM sits in the south-west corner, so only its east and north
# keep-outs lie inside the core.
set counts [cell_summary]
set logic_area [expr {([dict get $counts area] + [dict get $counts flops] * $flop_growth) * (1 + $repair_growth)}]
set keepout_area [expr {($data_width + $macro_halo) * ($data_height + $macro_halo) \
  + ($index_width + 2 * $macro_halo) * ($index_height + 2 * $macro_halo)}]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($logic_area + $tap_area) / $utilization + $keepout_area}]
  set core_height [snap [expr {sqrt($core_area * $aspect)}] $row_height]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
  set rows [expr {round($core_height / $row_height)}]
  set tap_area [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_cell_area}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_layers

# DATA SRAM
# Against the west edge, mirrored so that its pins (west in the LEF) face the logic and the east pins.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
place_macro -macro_name [$data_ram getName] -location [list $core_left $core_bottom] -orientation MY
$data_ram setPlacementStatus FIRM

# INDEX SRAM
# Between the slot registers and the east pins, pins facing west toward the lookup compare.
set index_x [snap [expr {$core_right - $index_offset - $index_width}] $site_width]
set index_y [snap [expr {$core_bottom + $index_height_fraction * $core_height}] $macro_grid]
place_macro -macro_name [$index_ram getName] -location [list $index_x $index_y] -orientation R0
$index_ram setPlacementStatus FIRM

# PINS
# Every signal pin is on the east edge, alternating between M4 and M6, in the order of the data flow
# from south to north: read data beside the SRAM's read port, fill data beside its write port, then the
# lookup, select, BIST and status pins. The clock pins sit at mid-height, where the bank's tree starts.
set groups {rd_data rd_ ins_data ins_ req_ sel_ bist_ stat_ scan_}
set ordered {}
foreach group $groups {
  set members {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL" || [lsearch -exact $ordered $name] >= 0} continue
    if {[in_group $name $group]} { lappend members [list [bus_name $name] [bus_index $name] $name] }
  }
  foreach member [lsort -index 1 -integer [lsort -index 0 $members]] { lappend ordered [lindex $member 2] }
}
set middle [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $middle clk_en clk rst_n]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [lsearch -exact $ordered [$term getName]] < 0} {
    error "pin [$term getName] belongs to no pin group"
  }
}

set pin_span [expr {$core_height - 2 * $pin_end_margin}]
set pin_pitch [expr {$pin_span / [llength $ordered]}]
set index 0
foreach name $ordered {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set y [expr {$core_bottom + $pin_end_margin + ($index + 0.5) * $pin_pitch}]
  set y [track_y $layer $y]
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] \
    -pin_size [list $pin_length [dict get $pin_widths $layer]] -force_to_die_boundary
  incr index
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# REPORT
set report [open $level_dir/reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "synthesis_cell_area_um2 %.1f" [dict get $counts area]]
puts $report [format "expected_cell_area_um2 %.1f" [expr {$logic_area + $tap_area}]]
puts $report [format "keepout_area_um2 %.1f" $keepout_area]
puts $report [format "pin_pitch_um %.3f" $pin_pitch]
puts $report "pins [llength $ordered]"
close $report

write_stage floorplan
