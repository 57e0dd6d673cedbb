name,figure,value
mem_seq,bench_bytes_per_cycle,256
mem_seq,cell_area_um2,1003.13
mem_seq,core_area_um2,2172.42
mem_seq,die_area_um2,2244.21
mem_seq,excepted_endpoints,0
mem_seq,exceptions,4
mem_seq,hold_slack_ns,0.00762
mem_seq,period_ns,0.8889
mem_seq,power_mw,10.4551
mem_seq,setup_slack_ns,0.030484
mem_seq,synth_cells,5654
mem_seq,timed_endpoints,4754
mem_seq,wire_length_um,31408.9
mem_slice,bench_bytes_per_cycle,256
mem_slice,cell_area_um2,2195.69
mem_slice,core_area_um2,91490.2
mem_slice,die_area_um2,91575.9
mem_slice,excepted_endpoints,42
mem_slice,exceptions,10
mem_slice,hold_slack_ns,0.010194
mem_slice,max_delays_ns,2.6667
mem_slice,period_ns,0.8889
mem_slice,power_mw,288.557
mem_slice,setup_slack_ns,0.020172
mem_slice,synth_cells,2643
mem_slice,timed_endpoints,36190
mem_slice,wire_length_um,189299
mem_slice_uncorr_flag,bench_bytes_per_cycle,256
mem_slice_uncorr_flag,cell_area_um2,2263.55
mem_slice_uncorr_flag,core_area_um2,91490.2
mem_slice_uncorr_flag,die_area_um2,91575.9
mem_slice_uncorr_flag,excepted_endpoints,42
mem_slice_uncorr_flag,exceptions,10
mem_slice_uncorr_flag,hold_slack_ns,0.010194
mem_slice_uncorr_flag,max_delays_ns,2.6667
mem_slice_uncorr_flag,moved_percent,0
mem_slice_uncorr_flag,period_ns,0.8889
mem_slice_uncorr_flag,power_mw,288.599
mem_slice_uncorr_flag,setup_slack_ns,0.020327
mem_slice_uncorr_flag,synth_cells,2547
mem_slice_uncorr_flag,timed_endpoints,36226
mem_slice_uncorr_flag,wire_length_um,195191
mem_tile,bench_bytes_per_cycle,256
mem_tile,cell_area_um2,3227.62
mem_tile,core_area_um2,18813.6
mem_tile,die_area_um2,19049.3
mem_tile,excepted_endpoints,0
mem_tile,exceptions,4
mem_tile,hold_slack_ns,0.001605
mem_tile,period_ns,0.8889
mem_tile,power_mw,66.1152
mem_tile,setup_slack_ns,0.020951
mem_tile,synth_cells,15295
mem_tile,timed_endpoints,17418
mem_tile,wire_length_um,417490
mem_tile_gather_base,bench_bytes_per_cycle,256
mem_tile_gather_base,cell_area_um2,3237.9
mem_tile_gather_base,core_area_um2,18813.6
mem_tile_gather_base,die_area_um2,19049.3
mem_tile_gather_base,excepted_endpoints,0
mem_tile_gather_base,exceptions,4
mem_tile_gather_base,hold_slack_ns,0.001601
mem_tile_gather_base,moved_percent,0
mem_tile_gather_base,period_ns,0.8889
mem_tile_gather_base,power_mw,66.1459
mem_tile_gather_base,setup_slack_ns,0.02095
mem_tile_gather_base,synth_cells,15404
mem_tile_gather_base,timed_endpoints,17418
mem_tile_gather_base,wire_length_um,418123
