name,figure,value
frltx,bench_lane_chars_per_kcycle,1000
frltx,bench_phy_words_per_kcycle,1000
frltx,cell_area_um2,11950.8
frltx,core_area_um2,31903.4
frltx,die_area_um2,33510.2
frltx,excepted_endpoints,636
frltx,exceptions,18
frltx,hold_slack_ns,0.009733
frltx,max_delays_ns,0.74
frltx,period_ns,0.740745
frltx,power_mw,82.176
frltx,setup_slack_ns,0.035166
frltx,synth_cells,68552
frltx,timed_endpoints,65946
frltx,wire_length_um,544730
