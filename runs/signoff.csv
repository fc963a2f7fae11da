name,figure,value
frx_lane,bench_egress_gbps,15.986
frx_lane,cell_area_um2,292764
frx_lane,core_area_um2,904849
frx_lane,die_area_um2,921599
frx_lane,excepted_endpoints,1564
frx_lane,exceptions,11
frx_lane,hold_slack_ns,0.069874
frx_lane,max_delays_ns,4
frx_lane,period_ns,7.2727
frx_lane,power_mw,18.519
frx_lane,setup_slack_ns,0.113082
frx_lane,synth_cells,9549
frx_lane,timed_endpoints,16350
frx_lane,wire_length_um,795201
frx_top,bench_egress_gbps,15.986
frx_top,cell_area_um2,832782
frx_top,core_area_um2,6.8453e+06
frx_top,die_area_um2,6.91807e+06
frx_top,excepted_endpoints,592
frx_top,exceptions,15
frx_top,hold_slack_ns,0.055707
frx_top,max_delays_ns,7
frx_top,period_ns,7.2727
frx_top,power_mw,145.298
frx_top,setup_slack_ns,0.244282
frx_top,synth_cells,33275
frx_top,timed_endpoints,47127
frx_top,wire_length_um,3.78823e+06
