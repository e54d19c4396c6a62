name,figure,value
l2s_bank,bench_cycles,8178
l2s_bank,bench_partial_write_sectors_per_cycle,2
l2s_bank,bench_read_hit_cycles,10
l2s_bank,bench_sectors_per_cycle,4
l2s_bank,cell_area_um2,5966.79
l2s_bank,core_area_um2,41408.2
l2s_bank,die_area_um2,43221.5
l2s_bank,excepted_endpoints,0
l2s_bank,exceptions,2
l2s_bank,hold_slack_ns,0.006507
l2s_bank,period_ns,1.176
l2s_bank,power_mw,69.2169
l2s_bank,setup_slack_ns,0.075941
l2s_bank,synth_cells,28118
l2s_bank,timed_endpoints,39588
l2s_bank,wire_length_um,371660
