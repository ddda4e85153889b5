# ECO ROUND: parasitics of a round's routed database, in a session of its own (started by flow/eco_round.tcl)
# Extraction drops the router's patches from the database in memory, so this session writes the SPEF and
# no database; the next round reads both.
source flow/open.tcl
source flow/config/backend_$level.tcl

set stage eco_$::env(ECO_ROUND)
read_views
read_db $level_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $level_dir/$stage.spef.partial
file rename -force $level_dir/$stage.spef.partial $level_dir/$stage.spef
