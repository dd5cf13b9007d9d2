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
