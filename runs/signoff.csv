name,figure,value
cde_lane,bench_scan_cycles,64302
cde_lane,bench_scan_end_ns,473601
cde_lane,bench_scan_start_ns,412965
cde_lane,cell_area_um2,4248.7
cde_lane,core_area_um2,10679.4
cde_lane,die_area_um2,11130.7
cde_lane,excepted_endpoints,0
cde_lane,exceptions,4
cde_lane,hold_slack_ns,0.009286
cde_lane,period_ns,0.943
cde_lane,power_mw,17.4938
cde_lane,setup_slack_ns,0.018246
cde_lane,synth_cells,25762
cde_lane,timed_endpoints,14924
cde_lane,wire_length_um,184471
chub_cde,bench_scan_cycles,64302
chub_cde,bench_scan_end_ns,473601
chub_cde,bench_scan_start_ns,412965
chub_cde,cell_area_um2,6937.4
chub_cde,core_area_um2,71680.2
chub_cde,die_area_um2,74079.1
chub_cde,excepted_endpoints,344
chub_cde,exceptions,14
chub_cde,hold_slack_ns,0.012616
chub_cde,max_delays_ns,10.943
chub_cde,period_ns,0.943
chub_cde,setup_slack_ns,0.011917
chub_cde,synth_cells,33461
chub_cde,timed_endpoints,34262
chub_cde,wire_length_um,423311
