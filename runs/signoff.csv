name,figure,value
cde_lane,bench_scan_cycles,64302
cde_lane,bench_scan_end_ns,473601
cde_lane,bench_scan_start_ns,412965
cde_lane,cell_area_um2,4274.32
cde_lane,core_area_um2,10679.4
cde_lane,die_area_um2,11130.7
cde_lane,excepted_endpoints,0
cde_lane,exceptions,4
cde_lane,hold_slack_ns,0.010142
cde_lane,period_ns,0.943
cde_lane,power_mw,17.5047
cde_lane,setup_slack_ns,0.027894
cde_lane,synth_cells,25762
cde_lane,timed_endpoints,14924
cde_lane,wire_length_um,182014
chub_cde,bench_scan_cycles,64302
chub_cde,bench_scan_end_ns,473601
chub_cde,bench_scan_start_ns,412965
chub_cde,cell_area_um2,6895.6
chub_cde,core_area_um2,71680.2
chub_cde,die_area_um2,74079.1
chub_cde,excepted_endpoints,344
chub_cde,exceptions,14
chub_cde,hold_slack_ns,0.010745
chub_cde,max_delays_ns,10.943
chub_cde,period_ns,0.943
chub_cde,power_mw,115.139
chub_cde,setup_slack_ns,0.002369
chub_cde,synth_cells,33599
chub_cde,timed_endpoints,34262
chub_cde,wire_length_um,434086
chub_cde_eco,bench_scan_cycles,64302
chub_cde_eco,bench_scan_end_ns,473601
chub_cde_eco,bench_scan_start_ns,412965
chub_cde_eco,cell_area_um2,6895.6
chub_cde_eco,core_area_um2,71680.2
chub_cde_eco,die_area_um2,74079.1
chub_cde_eco,excepted_endpoints,344
chub_cde_eco,exceptions,14
chub_cde_eco,hold_slack_ns,0.010745
chub_cde_eco,max_delays_ns,10.943
chub_cde_eco,period_ns,0.943
chub_cde_eco,power_mw,115.138
chub_cde_eco,setup_slack_ns,0.002365
chub_cde_eco,synth_cells,33473
chub_cde_eco,timed_endpoints,34262
chub_cde_eco,wire_length_um,434113
chub_cde_final,bench_scan_cycles,64302
chub_cde_final,bench_scan_end_ns,473601
chub_cde_final,bench_scan_start_ns,412965
chub_cde_final,cell_area_um2,7348.51
chub_cde_final,core_area_um2,71680.2
chub_cde_final,die_area_um2,74079.1
chub_cde_final,excepted_endpoints,344
chub_cde_final,exceptions,14
chub_cde_final,hold_slack_ns,0.009626
chub_cde_final,max_delays_ns,10.943
chub_cde_final,period_ns,0.943
chub_cde_final,power_mw,115.586
chub_cde_final,setup_slack_ns,0.005106
chub_cde_final,synth_cells,35813
chub_cde_final,timed_endpoints,35312
chub_cde_final,wire_length_um,467369
chub_cde_final_eco,bench_scan_cycles,64302
chub_cde_final_eco,bench_scan_end_ns,473601
chub_cde_final_eco,bench_scan_start_ns,412965
chub_cde_final_eco,cell_area_um2,7348.51
chub_cde_final_eco,core_area_um2,71680.2
chub_cde_final_eco,die_area_um2,74079.1
chub_cde_final_eco,excepted_endpoints,344
chub_cde_final_eco,exceptions,14
chub_cde_final_eco,hold_slack_ns,0.009044
chub_cde_final_eco,max_delays_ns,10.943
chub_cde_final_eco,period_ns,0.943
chub_cde_final_eco,power_mw,115.585
chub_cde_final_eco,setup_slack_ns,0.005492
chub_cde_final_eco,synth_cells,35811
chub_cde_final_eco,timed_endpoints,35312
chub_cde_final_eco,wire_length_um,467451
