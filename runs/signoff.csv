name,figure,value
snap_lane,bench_capture_rate,1
snap_lane,bench_cycles,10360
snap_lane,bench_restore_cycles,261
snap_lane,bench_restore_rate,1
snap_lane,bench_rx_rate,1
snap_lane,bench_tx_rate,1
snap_lane,cell_area_um2,2158.55
snap_lane,core_area_um2,3329.84
snap_lane,die_area_um2,3585.98
snap_lane,excepted_endpoints,8066
snap_lane,exceptions,12
snap_lane,hold_slack_ns,0.006861
snap_lane,max_delays_ns,0.833
snap_lane,period_ns,1
snap_lane,power_mw,1.53727
snap_lane,setup_slack_ns,0.138289
snap_lane,synth_cells,7560
snap_lane,timed_endpoints,16817
snap_lane,wire_length_um,74291.2
snap_lane-1200,bench_capture_rate,1
snap_lane-1200,bench_cycles,10360
snap_lane-1200,bench_restore_cycles,261
snap_lane-1200,bench_restore_rate,1
snap_lane-1200,bench_rx_rate,1
snap_lane-1200,bench_tx_rate,1
snap_lane-1200,cell_area_um2,2158.55
snap_lane-1200,core_area_um2,3329.84
snap_lane-1200,die_area_um2,3585.98
snap_lane-1200,excepted_endpoints,8066
snap_lane-1200,exceptions,12
snap_lane-1200,hold_slack_ns,0.006861
snap_lane-1200,max_delays_ns,0.833
snap_lane-1200,period_ns,0.833
snap_lane-1200,setup_slack_ns,0.014097
snap_lane-1200,synth_cells,7560
snap_lane-1200,timed_endpoints,16817
snap_lane-1200,wire_length_um,74291.2
snap_top,bench_capture_rate,1
snap_top,bench_cycles,10360
snap_top,bench_restore_cycles,261
snap_top,bench_restore_rate,1
snap_top,bench_rx_rate,1
snap_top,bench_tx_rate,1
snap_top,cell_area_um2,3382.84
snap_top,core_area_um2,28354.7
snap_top,die_area_um2,29132.2
snap_top,excepted_endpoints,656
snap_top,exceptions,16
snap_top,hold_slack_ns,0.00458
snap_top,max_delays_ns,0.833
snap_top,period_ns,1
snap_top,power_mw,59.8459
snap_top,setup_slack_ns,0.135562
snap_top,synth_cells,13023
snap_top,timed_endpoints,23548
snap_top,wire_length_um,230519
snap_top-1200,bench_capture_rate,1
snap_top-1200,bench_cycles,10360
snap_top-1200,bench_restore_cycles,261
snap_top-1200,bench_restore_rate,1
snap_top-1200,bench_rx_rate,1
snap_top-1200,bench_tx_rate,1
snap_top-1200,cell_area_um2,3382.84
snap_top-1200,core_area_um2,28354.7
snap_top-1200,die_area_um2,29132.2
snap_top-1200,excepted_endpoints,656
snap_top-1200,exceptions,16
snap_top-1200,hold_slack_ns,0.00458
snap_top-1200,max_delays_ns,0.833
snap_top-1200,period_ns,0.833
snap_top-1200,setup_slack_ns,0.020434
snap_top-1200,synth_cells,13023
snap_top-1200,timed_endpoints,23548
snap_top-1200,wire_length_um,230519
snap_top-repeat_halt,bench_capture_rate,1
snap_top-repeat_halt,bench_cycles,10360
snap_top-repeat_halt,bench_restore_cycles,261
snap_top-repeat_halt,bench_restore_rate,1
snap_top-repeat_halt,bench_rx_rate,1
snap_top-repeat_halt,bench_tx_rate,1
snap_top-repeat_halt,cell_area_um2,3479.31
snap_top-repeat_halt,core_area_um2,28354.7
snap_top-repeat_halt,die_area_um2,29132.2
snap_top-repeat_halt,excepted_endpoints,656
snap_top-repeat_halt,exceptions,16
snap_top-repeat_halt,hold_slack_ns,0.005617
snap_top-repeat_halt,max_delays_ns,1
snap_top-repeat_halt,period_ns,1
snap_top-repeat_halt,power_mw,60.2762
snap_top-repeat_halt,setup_slack_ns,0.080101
snap_top-repeat_halt,synth_cells,13059
snap_top-repeat_halt,timed_endpoints,23556
snap_top-repeat_halt,wire_length_um,238264
snap_top-restore_mask,bench_capture_rate,1
snap_top-restore_mask,bench_cycles,10360
snap_top-restore_mask,bench_restore_cycles,261
snap_top-restore_mask,bench_restore_rate,1
snap_top-restore_mask,bench_rx_rate,1
snap_top-restore_mask,bench_tx_rate,1
snap_top-restore_mask,cell_area_um2,3368.75
snap_top-restore_mask,cells_moved_beyond_resized,0
snap_top-restore_mask,core_area_um2,28354.7
snap_top-restore_mask,die_area_um2,29132.2
snap_top-restore_mask,excepted_endpoints,656
snap_top-restore_mask,exceptions,16
snap_top-restore_mask,hold_slack_ns,0.005602
snap_top-restore_mask,max_delays_ns,1
snap_top-restore_mask,period_ns,1
snap_top-restore_mask,power_mw,59.8222
snap_top-restore_mask,setup_slack_ns,0.07152
snap_top-restore_mask,synth_cells,13040
snap_top-restore_mask,timed_endpoints,23552
snap_top-restore_mask,wire_length_um,238718
