name,figure,value
engine,bench_block_cycles,1208
engine,bench_lanes,8
engine,block_cycles_ratio,1
engine,cell_area_um2,3200.03
engine,core_area_um2,91300.2
engine,die_area_um2,91300.2
engine,excepted_endpoints,60
engine,exceptions,12
engine,hold_slack_ns,0.008504
engine,max_delays_ns,0.8889
engine,period_ns,0.8889
engine,power_mw,160.289
engine,setup_slack_ns,0.025743
engine,synth_cells,14225
engine,timed_endpoints,22530
engine,wire_length_um,244997
engine_compact,bench_block_cycles,1208
engine_compact,bench_lanes,8
engine_compact,block_cycles_ratio,1
engine_compact,cell_area_um2,3268.09
engine_compact,core_area_um2,88568
engine_compact,die_area_um2,88568
engine_compact,excepted_endpoints,68
engine_compact,exceptions,12
engine_compact,hold_slack_ns,0.009895
engine_compact,max_delays_ns,0.8889
engine_compact,period_ns,0.8889
engine_compact,power_mw,136.533
engine_compact,setup_slack_ns,0.037279
engine_compact,synth_cells,14071
engine_compact,timed_endpoints,22462
engine_compact,wire_length_um,254609
engine_eco,bench_block_cycles,1208
engine_eco,bench_lanes,8
engine_eco,block_cycles_ratio,1
engine_eco,cell_area_um2,3209.93
engine_eco,core_area_um2,91300.2
engine_eco,die_area_um2,91300.2
engine_eco,excepted_endpoints,68
engine_eco,exceptions,12
engine_eco,hold_slack_ns,0.008504
engine_eco,max_delays_ns,0.8889
engine_eco,period_ns,0.8889
engine_eco,power_mw,160.304
engine_eco,setup_slack_ns,0.025566
engine_eco,synth_cells,14209
engine_eco,timed_endpoints,22554
engine_eco,wire_length_um,245927
engine_fast,bench_block_cycles,1208
engine_fast,bench_lanes,8
engine_fast,block_cycles_ratio,1
engine_fast,cell_area_um2,3130.22
engine_fast,core_area_um2,91300.2
engine_fast,die_area_um2,91300.2
engine_fast,excepted_endpoints,68
engine_fast,exceptions,12
engine_fast,hold_slack_ns,0.010691
engine_fast,max_delays_ns,0.8
engine_fast,period_ns,0.8
engine_fast,power_mw,163.051
engine_fast,setup_slack_ns,0.027702
engine_fast,synth_cells,12181
engine_fast,timed_endpoints,22622
engine_fast,wire_length_um,256883
engine_fold,bench_block_cycles,1208
engine_fold,bench_lanes,8
engine_fold,block_cycles_ratio,1
engine_fold,cell_area_um2,3422.6
engine_fold,core_area_um2,93603.6
engine_fold,die_area_um2,93603.6
engine_fold,excepted_endpoints,68
engine_fold,exceptions,12
engine_fold,hold_slack_ns,0.010873
engine_fold,max_delays_ns,0.8889
engine_fold,period_ns,0.8889
engine_fold,power_mw,161.676
engine_fold,setup_slack_ns,0.039914
engine_fold,synth_cells,14209
engine_fold,timed_endpoints,22554
engine_fold,wire_length_um,357253
engine_metal,bench_block_cycles,1208
engine_metal,bench_lanes,8
engine_metal,block_cycles_ratio,1
engine_metal,cell_area_um2,3343.84
engine_metal,core_area_um2,91300.2
engine_metal,die_area_um2,91300.2
engine_metal,excepted_endpoints,68
engine_metal,exceptions,12
engine_metal,hold_slack_ns,0.005639
engine_metal,max_delays_ns,0.8889
engine_metal,period_ns,0.8889
engine_metal,power_mw,160.401
engine_metal,setup_slack_ns,0.025311
engine_metal,synth_cells,14210
engine_metal,timed_endpoints,22640
engine_metal,wire_length_um,249642
engine_spare,bench_block_cycles,1208
engine_spare,bench_lanes,8
engine_spare,block_cycles_ratio,1
engine_spare,cell_area_um2,3343.84
engine_spare,core_area_um2,91300.2
engine_spare,die_area_um2,91300.2
engine_spare,excepted_endpoints,68
engine_spare,exceptions,12
engine_spare,hold_slack_ns,0.005593
engine_spare,max_delays_ns,0.8889
engine_spare,period_ns,0.8889
engine_spare,power_mw,160.401
engine_spare,setup_slack_ns,0.025376
engine_spare,synth_cells,14209
engine_spare,timed_endpoints,22634
engine_spare,wire_length_um,247806
engine_wide,bench_block_cycles,1208
engine_wide,bench_lanes,8
engine_wide,block_cycles_ratio,1
engine_wide,cell_area_um2,3219.45
engine_wide,core_area_um2,91300.2
engine_wide,die_area_um2,91300.2
engine_wide,excepted_endpoints,68
engine_wide,exceptions,12
engine_wide,hold_slack_ns,0.010128
engine_wide,max_delays_ns,0.8889
engine_wide,period_ns,0.8889
engine_wide,power_mw,148.267
engine_wide,setup_slack_ns,0.044858
engine_wide,synth_cells,14071
engine_wide,timed_endpoints,22462
engine_wide,wire_length_um,245693
tile,bench_block_cycles,1208
tile,bench_lanes,8
tile,cell_area_um2,4023.5
tile,core_area_um2,6944.28
tile,die_area_um2,6944.28
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.008128
tile,period_ns,0.8889
tile,power_mw,10.2945
tile,setup_slack_ns,0.03566
tile,synth_cells,17883
tile,timed_endpoints,28048
tile,wire_length_um,134447
tile_compact,bench_block_cycles,1208
tile_compact,bench_lanes,8
tile_compact,cell_area_um2,3803.64
tile_compact,core_area_um2,6602.76
tile_compact,die_area_um2,6602.76
tile_compact,excepted_endpoints,0
tile_compact,exceptions,2
tile_compact,hold_slack_ns,0.008263
tile_compact,period_ns,0.8889
tile_compact,power_mw,8.81936
tile_compact,setup_slack_ns,0.042922
tile_compact,synth_cells,19150
tile_compact,timed_endpoints,26808
tile_compact,wire_length_um,134258
tile_fast,bench_block_cycles,1208
tile_fast,bench_lanes,8
tile_fast,cell_area_um2,4040.05
tile_fast,core_area_um2,6944.28
tile_fast,die_area_um2,6944.28
tile_fast,excepted_endpoints,0
tile_fast,exceptions,2
tile_fast,hold_slack_ns,0.007944
tile_fast,period_ns,0.8
tile_fast,power_mw,10.6949
tile_fast,setup_slack_ns,0.025181
tile_fast,synth_cells,18187
tile_fast,timed_endpoints,28080
tile_fast,wire_length_um,131242
