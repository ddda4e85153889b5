source flow/open.tcl
source flow/config/backend_$level.tcl

load_routed_stage eco $repair_corners
set block [ord::get_db_block]
global_connect

# FINAL DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database.
write_stage final
write_def $level_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $level_dir/final.v

# PARASITICS AND CONSTRAINTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner $repair_corners { read_spef -corner $corner $level_dir/final.spef }
write_sdc -no_timestamp $level_dir/final.sdc

# REPORTS
report_clock_skew -setup > $level_dir/reports/final_skew.txt
set figures [report_stage final $report_clocks]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([dbu] * [dbu])}]
}
set die [$block getDieArea]
set file [open $level_dir/reports/final_summary.txt a]
puts $file [format "die_um %.3f x %.3f" [expr {[$die dx] / double([dbu])}] [expr {[$die dy] / double([dbu])}]]
puts $file [format "cell_area_with_fill_um2 %.1f" $area]
close $file
