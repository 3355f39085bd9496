name,figure,value
diopside_str,bench_carrier_msps,250
diopside_str,bench_cycles,1416
diopside_str,cell_area_um2,1094.72
diopside_str,core_area_um2,171321
diopside_str,die_area_um2,176164
diopside_str,die_aspect,4.98851
diopside_str,excepted_endpoints,28
diopside_str,exceptions,13
diopside_str,hold_slack_ns,0.000477
diopside_str,max_delays_ns,2.5
diopside_str,period_ns,1
diopside_str,power_mw,348.72
diopside_str,setup_slack_ns,0.029275
diopside_str,synth_cells,2368
diopside_str,timed_endpoints,12342
diopside_str,wire_length_um,357976
str_lane,bench_carrier_msps,250
str_lane,bench_cycles,1416
str_lane,cell_area_um2,6699.63
str_lane,core_area_um2,11202.1
str_lane,die_area_um2,11664
str_lane,die_aspect,1
str_lane,excepted_endpoints,150
str_lane,exceptions,18
str_lane,hold_slack_ns,0.007711
str_lane,max_delays_ns,3.1
str_lane,period_ns,1
str_lane,power_mw,15.3277
str_lane,setup_slack_ns,0.044685
str_lane,synth_cells,43029
str_lane,timed_endpoints,30178
str_lane,wire_length_um,194625
