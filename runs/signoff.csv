name,figure,value
abw_tile,cell_area_um2,3998.23
abw_tile,core_area_um2,6250.97
abw_tile,die_area_um2,6503.85
abw_tile,excepted_endpoints,0
abw_tile,exceptions,2
abw_tile,hold_slack_ns,0.006849
abw_tile,period_ns,0.941
abw_tile,power_mw,8.70483
abw_tile,setup_slack_ns,0.003999
abw_tile,synth_cells,25884
abw_tile,timed_endpoints,15668
abw_tile,wire_length_um,140566
serchio_abw,bench_cycles_per_pair,272
serchio_abw,bench_gr_latency_cycles,2
serchio_abw,cell_area_um2,4655.89
serchio_abw,core_area_um2,143085
serchio_abw,die_area_um2,146372
serchio_abw,excepted_endpoints,324
serchio_abw,exceptions,7
serchio_abw,hold_slack_ns,0.003309
serchio_abw,max_delays_ns,0.941
serchio_abw,period_ns,0.941
serchio_abw,power_mw,165.018
serchio_abw,setup_slack_ns,0.005468
serchio_abw,synth_cells,17718
serchio_abw,timed_endpoints,34894
serchio_abw,wire_length_um,676212
