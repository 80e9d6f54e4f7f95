name,figure,value
abw_tile,cell_area_um2,4068.01
abw_tile,core_area_um2,6250.97
abw_tile,die_area_um2,6503.85
abw_tile,excepted_endpoints,0
abw_tile,exceptions,2
abw_tile,hold_slack_ns,0.006326
abw_tile,period_ns,0.941
abw_tile,power_mw,8.95656
abw_tile,setup_slack_ns,0.009552
abw_tile,synth_cells,25459
abw_tile,timed_endpoints,15668
abw_tile,wire_length_um,142378
