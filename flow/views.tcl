source flow/open.tcl
source flow/config/backend_$level.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_views
read_libraries $corner
read_db $level_dir/final.odb
read_spef $level_dir/final.spef

# The view's SDC leaves out the driving cell, which write_timing_model would add to every arc. The tree is
# built, so the port budgets count from its mean arrival, and the clock's own latency stays in the view.
set timing_view 1
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
free_scan_enable
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $level_dir/${top}_$corner.lib.partial
file rename -force $level_dir/${top}_$corner.lib.partial $level_dir/${top}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$top.lef.partial
  file rename -force $level_dir/$top.lef.partial $level_dir/$top.lef
}
