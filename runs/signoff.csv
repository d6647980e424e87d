name,figure,value
sliven_wts,bench_half_rate_pixels_per_kclk,500
sliven_wts,bench_lanes,4
sliven_wts,bench_latency_excess_clk,32
sliven_wts,bench_load_end_ns,425991
sliven_wts,bench_load_start_ns,147817
sliven_wts,bench_pixels_per_kclk,1000
sliven_wts,cell_area_um2,2.17786e+06
sliven_wts,core_area_um2,5.29945e+06
sliven_wts,die_area_um2,5.39939e+06
sliven_wts,excepted_endpoints,4256
sliven_wts,exceptions,19
sliven_wts,hold_slack_ns,0.089928
sliven_wts,max_delays_ns,47.692
sliven_wts,period_ns,7.692
sliven_wts,pixel_rate_margin,0
sliven_wts,power_mw,89.744
sliven_wts,setup_slack_ns,0.179769
sliven_wts,synth_cells,124931
sliven_wts,timed_endpoints,63988
sliven_wts,wire_length_um,7.23639e+06
