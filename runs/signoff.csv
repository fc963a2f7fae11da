name,figure,value
frx_lane,bench_egress_gbps,15.986
frx_lane,cell_area_um2,296771
frx_lane,core_area_um2,904849
frx_lane,die_area_um2,921599
frx_lane,excepted_endpoints,1564
frx_lane,exceptions,11
frx_lane,hold_slack_ns,0.066378
frx_lane,max_delays_ns,4
frx_lane,period_ns,7.2727
frx_lane,power_mw,18.8816
frx_lane,setup_slack_ns,0.02692
frx_lane,synth_cells,9549
frx_lane,timed_endpoints,16350
frx_lane,wire_length_um,805665
frx_top,bench_egress_gbps,15.986
frx_top,cell_area_um2,838748
frx_top,core_area_um2,6.8453e+06
frx_top,die_area_um2,6.91807e+06
frx_top,excepted_endpoints,602
frx_top,exceptions,15
frx_top,hold_slack_ns,0.053542
frx_top,max_delays_ns,7
frx_top,period_ns,7.2727
frx_top,power_mw,146.662
frx_top,setup_slack_ns,0.412594
frx_top,synth_cells,32768
frx_top,timed_endpoints,47139
frx_top,wire_length_um,3.79028e+06
frx_top_eco2,bench_egress_gbps,15.986
frx_top_eco2,cell_area_um2,838748
frx_top_eco2,core_area_um2,6.8453e+06
frx_top_eco2,die_area_um2,6.91807e+06
frx_top_eco2,excepted_endpoints,602
frx_top_eco2,exceptions,15
frx_top_eco2,hold_slack_ns,0.053542
frx_top_eco2,max_delays_ns,7
frx_top_eco2,period_ns,7.2727
frx_top_eco2,power_mw,146.697
frx_top_eco2,setup_slack_ns,0.411887
frx_top_eco2,synth_cells,32710
frx_top_eco2,timed_endpoints,47153
frx_top_eco2,wire_length_um,3.79687e+06
