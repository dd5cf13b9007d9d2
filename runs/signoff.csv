name,figure,value
gctx,bench_full_restore_cycles,4096
gctx,bench_full_save_cycles,544
gctx,bench_save_start_cycles,15
gctx,cell_area_um2,5998.11
gctx,core_area_um2,27970.9
gctx,die_area_um2,30051.7
gctx,excepted_endpoints,8
gctx,exceptions,6
gctx,hold_slack_ns,0.009897
gctx,max_delays_ns,10.943
gctx,period_ns,0.943
gctx,power_mw,130.731
gctx,setup_slack_ns,0.023131
gctx,synth_cells,26518
gctx,timed_endpoints,40352
gctx,wire_length_um,329607
gctx-fast,bench_full_restore_cycles,4096
gctx-fast,bench_full_save_cycles,544
gctx-fast,bench_save_start_cycles,15
gctx-fast,cell_area_um2,5898.37
gctx-fast,core_area_um2,27970.9
gctx-fast,die_area_um2,30051.7
gctx-fast,excepted_endpoints,8
gctx-fast,exceptions,6
gctx-fast,hold_slack_ns,0.010522
gctx-fast,max_delays_ns,10.833
gctx-fast,period_ns,0.833
gctx-fast,power_mw,147.94
gctx-fast,setup_slack_ns,0.062343
gctx-fast,synth_cells,26882
gctx-fast,timed_endpoints,40662
gctx-fast,wire_length_um,373616
gctx-fixed,bench_full_restore_cycles,4096
gctx-fixed,bench_full_save_cycles,544
gctx-fixed,bench_save_start_cycles,15
gctx-fixed,cell_area_um2,5897.2
gctx-fixed,core_area_um2,27970.9
gctx-fixed,die_area_um2,30051.7
gctx-fixed,excepted_endpoints,8
gctx-fixed,exceptions,5
gctx-fixed,hold_slack_ns,0.012235
gctx-fixed,max_delays_ns,10.833
gctx-fixed,period_ns,0.833
gctx-fixed,power_mw,93.3123
gctx-fixed,setup_slack_ns,0.038093
gctx-fixed,synth_cells,27017
gctx-fixed,timed_endpoints,50169
gctx-fixed,wire_length_um,368361
gctx-gated,bench_full_restore_cycles,4096
gctx-gated,bench_full_save_cycles,544
gctx-gated,bench_save_start_cycles,15
gctx-gated,cell_area_um2,5836.88
gctx-gated,core_area_um2,27970.9
gctx-gated,die_area_um2,30051.7
gctx-gated,excepted_endpoints,8
gctx-gated,exceptions,6
gctx-gated,hold_slack_ns,0.00299
gctx-gated,max_delays_ns,10.833
gctx-gated,period_ns,0.833
gctx-gated,power_mw,93.3103
gctx-gated,setup_slack_ns,0.043691
gctx-gated,synth_cells,26927
gctx-gated,timed_endpoints,40706
gctx-gated,wire_length_um,364372
gctx-metal,bench_full_restore_cycles,4096
gctx-metal,bench_full_save_cycles,544
gctx-metal,bench_save_start_cycles,15
gctx-metal,cell_area_um2,6161.29
gctx-metal,core_area_um2,27970.9
gctx-metal,die_area_um2,30051.7
gctx-metal,excepted_endpoints,8
gctx-metal,exceptions,6
gctx-metal,hold_slack_ns,0.005018
gctx-metal,max_delays_ns,10.943
gctx-metal,period_ns,0.943
gctx-metal,power_mw,130.968
gctx-metal,setup_slack_ns,0.026264
gctx-metal,synth_cells,26793
gctx-metal,timed_endpoints,40660
gctx-metal,wire_length_um,353077
gctx-ordered,bench_full_restore_cycles,4096
gctx-ordered,bench_full_save_cycles,544
gctx-ordered,bench_save_start_cycles,15
gctx-ordered,cell_area_um2,5906.17
gctx-ordered,core_area_um2,27970.9
gctx-ordered,die_area_um2,30051.7
gctx-ordered,excepted_endpoints,8
gctx-ordered,exceptions,5
gctx-ordered,hold_slack_ns,0.007862
gctx-ordered,max_delays_ns,10.833
gctx-ordered,period_ns,0.833
gctx-ordered,power_mw,93.3219
gctx-ordered,setup_slack_ns,0.025731
gctx-ordered,synth_cells,26957
gctx-ordered,timed_endpoints,50169
gctx-ordered,wire_length_um,373704
gctx-skip,bench_full_restore_cycles,4096
gctx-skip,bench_full_save_cycles,544
gctx-skip,bench_save_start_cycles,15
gctx-skip,cell_area_um2,6046.33
gctx-skip,core_area_um2,27970.9
gctx-skip,die_area_um2,30051.7
gctx-skip,excepted_endpoints,8
gctx-skip,exceptions,6
gctx-skip,hold_slack_ns,0.009415
gctx-skip,max_delays_ns,10.943
gctx-skip,period_ns,0.943
gctx-skip,power_mw,130.791
gctx-skip,setup_slack_ns,0.02423
gctx-skip,synth_cells,26831
gctx-skip,timed_endpoints,40492
gctx-skip,wire_length_um,346394
gctx-spare,bench_full_restore_cycles,4096
gctx-spare,bench_full_save_cycles,544
gctx-spare,bench_save_start_cycles,15
gctx-spare,cell_area_um2,6161.29
gctx-spare,core_area_um2,27970.9
gctx-spare,die_area_um2,30051.7
gctx-spare,excepted_endpoints,8
gctx-spare,exceptions,6
gctx-spare,hold_slack_ns,0.005018
gctx-spare,max_delays_ns,10.943
gctx-spare,period_ns,0.943
gctx-spare,power_mw,130.968
gctx-spare,setup_slack_ns,0.026264
gctx-spare,synth_cells,26831
gctx-spare,timed_endpoints,40658
gctx-spare,wire_length_um,352972
