# Flat session of both levels in OpenSTA: one corner, one mode, the banks linked from their own netlist.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Output-pin timing groups in the kit's Liberty
suppress_msg 1212

proc result {args} { puts "CHECK [join $args]" }

# LIBRARIES AND NETLISTS
foreach lib [concat $::env(LIBS_$corner) $::env(LIBS_MACRO)] { read_liberty $lib }
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design helene_stm

set banks [get_cells u_bank*]
if {[llength $banks] != 8} { error "expected eight bank instances, found [llength $banks]" }

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF of each level serves every corner.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach bank $banks { read_spef -path [get_full_name $bank] $::env(BANK_SPEF) }
}

# CONSTRAINTS
# The top's SDC of the mode, read with the tree built, so that port budgets count from the mean arrival
# of every register of both levels.
set ::clock_tree_built 1
read_sdc constraints/helene_stm_$mode.sdc
set_propagated_clock [all_clocks]

# A driver without parasitics counts only where its net has a load; the tree's dummy loads drive none.
if {$::env(TOP_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
  }
  result FIGURE unannotated_loaded_drivers [llength $loaded] {*}[lrange $loaded 0 4]
}
