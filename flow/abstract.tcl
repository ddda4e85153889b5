source flow/open.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_views
read_libraries $corner
read_db $level_dir/place.odb

# The view's SDC leaves out the driving cell, which write_timing_model would add to every arc.
set timing_view 1
read_constraints $flow_sdc
estimate_parasitics -placement

# The view serves the shift mode too, so the scan enable's arcs are kept.
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]
file mkdir $view_folder
set view $view_folder/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $view

# Before the tree, the model would carry the unbuffered clock net's delay (several ns) as the bank's clock
# tree. The top is then timed with ideal clocks, so the view's clock tree paths are set to zero to match.
set file [open $view]
set text [read $file]
close $file
set clock_tree {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
set text [regsub -all $clock_tree $text {\10\20}]
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_folder/$top.lef.partial
  file rename -force $view_folder/$top.lef.partial $view_folder/$top.lef
}
