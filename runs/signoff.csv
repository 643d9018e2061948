name,figure,value
tile,bench_block_cycles,1208
tile,bench_lanes,8
tile,cell_area_um2,4137.48
tile,core_area_um2,6432
tile,die_area_um2,6432
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.006005
tile,period_ns,0.8889
tile,power_mw,10.2791
tile,setup_slack_ns,0.032132
tile,synth_cells,17883
tile,timed_endpoints,28048
tile,wire_length_um,137393
