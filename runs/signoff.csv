name,figure,value
engine,bench_block_cycles,1208
engine,bench_lanes,8
engine,block_cycles_ratio,1
engine,cell_area_um2,3187.17
engine,core_area_um2,85494.3
engine,die_area_um2,85494.3
engine,excepted_endpoints,60
engine,exceptions,12
engine,hold_slack_ns,0.009609
engine,max_delays_ns,0.8889
engine,period_ns,0.8889
engine,power_mw,160.133
engine,setup_slack_ns,0.024271
engine,synth_cells,14187
engine,timed_endpoints,22514
engine,wire_length_um,245329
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
