# Netlist of a database for simulation, without taps, fill and decap, which have no model.
read_db $::env(NETLIST_DB)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
