name,figure,value
gctx,bench_full_restore_cycles,4096
gctx,bench_full_save_cycles,544
gctx,cell_area_um2,5909.29
gctx,core_area_um2,27970.9
gctx,die_area_um2,29522.2
gctx,excepted_endpoints,8
gctx,exceptions,6
gctx,hold_slack_ns,0.007719
gctx,max_delays_ns,10.943
gctx,period_ns,0.943
gctx,power_mw,130.736
gctx,setup_slack_ns,0.027365
gctx,synth_cells,26699
gctx,timed_endpoints,40550
gctx,wire_length_um,340648
