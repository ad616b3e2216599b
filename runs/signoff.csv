name,figure,value
cde_lane,bench_scan_cycles,64302
cde_lane,bench_scan_end_ns,473601
cde_lane,bench_scan_start_ns,412965
cde_lane,cell_area_um2,4299.38
cde_lane,core_area_um2,10679.4
cde_lane,die_area_um2,11130.7
cde_lane,excepted_endpoints,0
cde_lane,exceptions,4
cde_lane,hold_slack_ns,0.00919
cde_lane,period_ns,0.943
cde_lane,power_mw,24.0972
cde_lane,setup_slack_ns,0.036545
cde_lane,synth_cells,25986
cde_lane,timed_endpoints,14930
cde_lane,wire_length_um,183063
cde_lane_bringup,bench_scan_cycles,64302
cde_lane_bringup,bench_scan_end_ns,473601
cde_lane_bringup,bench_scan_start_ns,412965
cde_lane_bringup,cell_area_um2,4299.38
cde_lane_bringup,core_area_um2,10679.4
cde_lane_bringup,die_area_um2,11130.7
cde_lane_bringup,excepted_endpoints,0
cde_lane_bringup,exceptions,4
cde_lane_bringup,hold_slack_ns,0.00919
cde_lane_bringup,period_ns,0.943
cde_lane_bringup,power_mw,8.97245
cde_lane_bringup,setup_slack_ns,0.036545
cde_lane_bringup,synth_cells,25986
cde_lane_bringup,timed_endpoints,14930
cde_lane_bringup,wire_length_um,183063
chub_cde,bench_scan_cycles,64302
chub_cde,bench_scan_end_ns,473601
chub_cde,bench_scan_start_ns,412965
chub_cde,cell_area_um2,6823.18
chub_cde,core_area_um2,71680.2
chub_cde,die_area_um2,74079.1
chub_cde,excepted_endpoints,344
chub_cde,exceptions,14
chub_cde,hold_slack_ns,0.011604
chub_cde,max_delays_ns,10.943
chub_cde,period_ns,0.943
chub_cde,power_mw,143.787
chub_cde,setup_slack_ns,0.013898
chub_cde,synth_cells,33891
chub_cde,timed_endpoints,34614
chub_cde,wire_length_um,401359
chub_cde_final,bench_scan_cycles,64302
chub_cde_final,bench_scan_end_ns,473601
chub_cde_final,bench_scan_start_ns,412965
chub_cde_final,cell_area_um2,7461.72
chub_cde_final,core_area_um2,71680.2
chub_cde_final,die_area_um2,74079.1
chub_cde_final,excepted_endpoints,344
chub_cde_final,exceptions,14
chub_cde_final,hold_slack_ns,0.01058
chub_cde_final,max_delays_ns,10.943
chub_cde_final,period_ns,0.943
chub_cde_final,power_mw,145.125
chub_cde_final,setup_slack_ns,0.01493
chub_cde_final,synth_cells,35868
chub_cde_final,timed_endpoints,35664
chub_cde_final,wire_length_um,457836
