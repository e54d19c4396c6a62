name,figure,value
l2s_bank,bench_cycles,8178
l2s_bank,bench_partial_write_sectors_per_cycle,2
l2s_bank,bench_read_hit_cycles,10
l2s_bank,bench_sectors_per_cycle,4
l2s_bank,cell_area_um2,6002.69
l2s_bank,core_area_um2,41408.2
l2s_bank,die_area_um2,43221.5
l2s_bank,excepted_endpoints,0
l2s_bank,exceptions,2
l2s_bank,hold_slack_ns,0.007488
l2s_bank,period_ns,1.176
l2s_bank,power_mw,69.1868
l2s_bank,setup_slack_ns,0.112005
l2s_bank,synth_cells,27971
l2s_bank,timed_endpoints,39656
l2s_bank,wire_length_um,375826
l2s_bank_eco,bench_cycles,7400
l2s_bank_eco,bench_partial_write_sectors_per_cycle,2
l2s_bank_eco,bench_read_hit_cycles,10
l2s_bank_eco,bench_same_line_sectors_per_cycle,0.601
l2s_bank_eco,bench_sectors_per_cycle,4
l2s_bank_eco,cell_area_um2,6015.26
l2s_bank_eco,core_area_um2,41408.2
l2s_bank_eco,die_area_um2,43221.5
l2s_bank_eco,eco_cells_changed,241
l2s_bank_eco,excepted_endpoints,0
l2s_bank_eco,exceptions,2
l2s_bank_eco,hold_slack_ns,0.007496
l2s_bank_eco,period_ns,1.176
l2s_bank_eco,power_mw,69.4481
l2s_bank_eco,setup_slack_ns,0.066962
l2s_bank_eco,synth_cells,28136
l2s_bank_eco,timed_endpoints,39656
l2s_bank_eco,wire_length_um,378226
l2s_slice,bench_cycles,8178
l2s_slice,bench_partial_write_sectors_per_cycle,2
l2s_slice,bench_read_hit_cycles,10
l2s_slice,bench_sectors_per_cycle,4
l2s_slice,cell_area_um2,15033.7
l2s_slice,core_area_um2,256034
l2s_slice,die_area_um2,260425
l2s_slice,excepted_endpoints,696
l2s_slice,exceptions,12
l2s_slice,hold_slack_ns,0.004819
l2s_slice,max_delays_ns,1.176
l2s_slice,period_ns,1.176
l2s_slice,power_mw,370.586
l2s_slice,setup_slack_ns,0.038069
l2s_slice,synth_cells,51380
l2s_slice,timed_endpoints,84064
l2s_slice,wire_length_um,2.83839e+06
l2s_slice_eco,bench_cycles,7400
l2s_slice_eco,bench_partial_write_sectors_per_cycle,2
l2s_slice_eco,bench_read_hit_cycles,10
l2s_slice_eco,bench_same_line_sectors_per_cycle,0.601
l2s_slice_eco,bench_sectors_per_cycle,4
l2s_slice_eco,cell_area_um2,15044.3
l2s_slice_eco,core_area_um2,256034
l2s_slice_eco,die_area_um2,260425
l2s_slice_eco,eco_cells_changed,108
l2s_slice_eco,excepted_endpoints,704
l2s_slice_eco,exceptions,12
l2s_slice_eco,hold_slack_ns,0.004962
l2s_slice_eco,max_delays_ns,1.176
l2s_slice_eco,period_ns,1.176
l2s_slice_eco,power_mw,374.055
l2s_slice_eco,setup_slack_ns,0.037736
l2s_slice_eco,synth_cells,51386
l2s_slice_eco,timed_endpoints,84088
l2s_slice_eco,wire_length_um,2.84093e+06
