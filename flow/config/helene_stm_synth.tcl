set top helene_stm
set blocks {stash_bank bank}
set clock_period_ps 1000
set infer_clock_gates 1
set clock_gate_min_flops 8
set named_registers {*scan_in_stage* *scan_out_stage* *bank_stat_freed* *pair_bist_en*}
set keep_register_copies 1
# Loaded on an input port's handshake, and the fill trunk's drivers, which need the early clock of the
# plain registers to reach the far banks in the cycle. The output registers that load on a ready are
# gated: the ready then meets one gate's enable instead of a mux tree over several hundred flops.
set ungated_registers {*req_addr *req_leaf u_lookup.wb_path_leaf u_fill.input_* *ins_data *ins_addr *ins_leaf}
