name,figure,value
dpdc_chan,bench_capture_cycles,256
dpdc_chan,cell_area_um2,4136.58
dpdc_chan,core_area_um2,6724.12
dpdc_chan,die_area_um2,6926.67
dpdc_chan,excepted_endpoints,92
dpdc_chan,exceptions,8
dpdc_chan,hold_slack_ns,0.001512
dpdc_chan,max_delays_ns,0.8138
dpdc_chan,period_ns,0.8138
dpdc_chan,power_mw,0.865231
dpdc_chan,setup_slack_ns,0.022323
dpdc_chan,synth_cells,27098
dpdc_chan,timed_endpoints,16544
dpdc_chan,wire_length_um,81587
dpdc_top,bench_capture_cycles,256
dpdc_top,cell_area_um2,7425.24
dpdc_top,core_area_um2,110812
dpdc_top,die_area_um2,113768
dpdc_top,excepted_endpoints,846
dpdc_top,exceptions,26
dpdc_top,hold_slack_ns,0.005273
dpdc_top,max_delays_ns,6.4414
dpdc_top,period_ns,0.8138
dpdc_top,power_mw,44.746
dpdc_top,setup_slack_ns,0.108025
dpdc_top,synth_cells,44360
dpdc_top,timed_endpoints,43155
dpdc_top,wire_length_um,414025
