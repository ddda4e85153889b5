set top stash_bank
set blocks {}
set clock_period_ps 1000
set infer_clock_gates 0
set clock_gate_min_flops 8
set named_registers {}
