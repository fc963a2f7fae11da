name,figure,value
frx_lane,bench_egress_gbps,15.986
frx_lane,cell_area_um2,288588
frx_lane,core_area_um2,904849
frx_lane,die_area_um2,921599
frx_lane,excepted_endpoints,1646
frx_lane,exceptions,11
frx_lane,hold_slack_ns,0.071275
frx_lane,max_delays_ns,4
frx_lane,period_ns,6.6667
frx_lane,power_mw,14.3595
frx_lane,setup_slack_ns,0.046426
frx_lane,synth_cells,8659
frx_lane,timed_endpoints,16539
frx_lane,wire_length_um,980805
frx_top,bench_egress_gbps,15.986
frx_top,cell_area_um2,853575
frx_top,core_area_um2,6.8453e+06
frx_top,die_area_um2,6.91807e+06
frx_top,excepted_endpoints,602
frx_top,exceptions,15
frx_top,hold_slack_ns,0.057515
frx_top,max_delays_ns,13.4
frx_top,period_ns,6.6667
frx_top,power_mw,95.8111
frx_top,setup_slack_ns,0.005683
frx_top,synth_cells,29541
frx_top,timed_endpoints,49186
frx_top,wire_length_um,3.88016e+06
