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
frltx_1500,bench_lane_chars_per_kcycle,1000
frltx_1500,bench_phy_words_per_kcycle,1000
frltx_1500,cell_area_um2,11987
frltx_1500,core_area_um2,31903.4
frltx_1500,die_area_um2,33510.2
frltx_1500,excepted_endpoints,636
frltx_1500,exceptions,18
frltx_1500,hold_slack_ns,0.015763
frltx_1500,max_delays_ns,0.666
frltx_1500,period_ns,0.66667
frltx_1500,power_mw,83.7271
frltx_1500,setup_slack_ns,0.033074
frltx_1500,synth_cells,67847
frltx_1500,timed_endpoints,66090
frltx_1500,wire_length_um,546023
frltx_eco,bench_lane_chars_per_kcycle,1000
frltx_eco,bench_phy_words_per_kcycle,1000
frltx_eco,cell_area_um2,12077.6
frltx_eco,core_area_um2,31903.4
frltx_eco,die_area_um2,33510.2
frltx_eco,excepted_endpoints,636
frltx_eco,exceptions,18
frltx_eco,hold_slack_ns,0.014463
frltx_eco,max_delays_ns,0.74
frltx_eco,period_ns,0.740745
frltx_eco,power_mw,82.2835
frltx_eco,setup_slack_ns,0.03499
frltx_eco,synth_cells,67523
frltx_eco,timed_endpoints,66086
frltx_eco,wire_length_um,549143
frltx_lp,bench_lane_chars_per_kcycle,1000
frltx_lp,bench_phy_words_per_kcycle,1000
frltx_lp,cell_area_um2,12486.9
frltx_lp,core_area_um2,36970.2
frltx_lp,die_area_um2,38698.4
frltx_lp,excepted_endpoints,636
frltx_lp,exceptions,18
frltx_lp,hold_slack_ns,0.012922
frltx_lp,max_delays_ns,0.666
frltx_lp,period_ns,0.66667
frltx_lp,power_mw,87.1026
frltx_lp,setup_slack_ns,0.023376
frltx_lp,synth_cells,69959
frltx_lp,timed_endpoints,68908
frltx_lp,wire_length_um,662686
frltx_rev2,bench_lane_chars_per_kcycle,1000
frltx_rev2,bench_phy_words_per_kcycle,1000
frltx_rev2,cell_area_um2,12077.6
frltx_rev2,core_area_um2,31903.4
frltx_rev2,die_area_um2,33510.2
frltx_rev2,excepted_endpoints,636
frltx_rev2,exceptions,18
frltx_rev2,hold_slack_ns,0.014463
frltx_rev2,max_delays_ns,0.74
frltx_rev2,period_ns,0.740745
frltx_rev2,power_mw,82.2865
frltx_rev2,setup_slack_ns,0.03499
frltx_rev2,synth_cells,67595
frltx_rev2,timed_endpoints,66090
frltx_rev2,wire_length_um,549330
