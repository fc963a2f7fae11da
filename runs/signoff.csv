name,figure,value
frx_lane,bench_egress_gbps,15.986
frx_lane,cell_area_um2,289161
frx_lane,core_area_um2,904849
frx_lane,die_area_um2,921599
frx_lane,excepted_endpoints,1644
frx_lane,exceptions,11
frx_lane,hold_slack_ns,0.068618
frx_lane,max_delays_ns,4
frx_lane,period_ns,6.6667
frx_lane,power_mw,14.2947
frx_lane,setup_slack_ns,0.095729
frx_lane,synth_cells,8633
frx_lane,timed_endpoints,16536
frx_lane,wire_length_um,974149
frx_top,bench_egress_gbps,15.986
frx_top,cell_area_um2,927951
frx_top,core_area_um2,6.8453e+06
frx_top,die_area_um2,6.91807e+06
frx_top,excepted_endpoints,608
frx_top,exceptions,15
frx_top,hold_slack_ns,0.107131
frx_top,max_delays_ns,13.4
frx_top,period_ns,6.6667
frx_top,power_mw,97.3351
frx_top,setup_slack_ns,0.195356
frx_top,synth_cells,33736
frx_top,timed_endpoints,49831
frx_top,wire_length_um,4.58235e+06
