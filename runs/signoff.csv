name,figure,value
mem_seq,bench_bytes_per_cycle,256
mem_seq,cell_area_um2,1039.7
mem_seq,core_area_um2,7544.71
mem_seq,die_area_um2,7678.03
mem_seq,excepted_endpoints,0
mem_seq,exceptions,4
mem_seq,hold_slack_ns,0.006382
mem_seq,period_ns,0.8889
mem_seq,power_mw,10.555
mem_seq,setup_slack_ns,0.015753
mem_seq,synth_cells,5916
mem_seq,timed_endpoints,4720
mem_seq,wire_length_um,36190.6
