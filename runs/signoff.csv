name,figure,value
stash_bank,bench_cycles_per_access,400
stash_bank,bench_idle_end_ns,19206
stash_bank,bench_idle_start_ns,18006
stash_bank,bench_load_end_ns,6523
stash_bank,bench_load_start_ns,3323
stash_bank,bench_lookup_cycles,7
stash_bank,bench_mbist_cycles,1303
stash_bank,bench_wb_bubbles,0
stash_bank,cell_area_um2,3472.5
stash_bank,core_area_um2,8461.07
stash_bank,die_area_um2,9277.55
stash_bank,excepted_endpoints,0
stash_bank,exceptions,1
stash_bank,hold_slack_ns,0.01208
stash_bank,period_ns,1
stash_bank,power_mw,16.8935
stash_bank,setup_slack_ns,0.025084
stash_bank,synth_cells,23006
stash_bank,timed_endpoints,25500
stash_bank,wire_length_um,207508
