name,figure,value
fec_slice,bench_latency_cycles,79
fec_slice,bench_line_rate_pct,100
fec_slice,bench_slot_gap_cycles,1
fec_slice,cell_area_um2,27300.8
fec_slice,core_area_um2,45069.7
fec_slice,die_area_um2,46945.3
fec_slice,excepted_endpoints,180
fec_slice,exceptions,14
fec_slice,hold_slack_ns,0.009561
fec_slice,max_delays_ns,10.7407
fec_slice,period_ns,0.7407
fec_slice,power_mw,40.4825
fec_slice,setup_slack_ns,0.002706
fec_slice,synth_cells,165792
fec_slice,timed_endpoints,115232
fec_slice,wire_length_um,1.23669e+06
fec_slice-eco,bench_latency_cycles,79
fec_slice-eco,bench_line_rate_pct,100
fec_slice-eco,bench_slot_gap_cycles,1
fec_slice-eco,cell_area_um2,23317.5
fec_slice-eco,core_area_um2,45069.7
fec_slice-eco,die_area_um2,46945.3
fec_slice-eco,excepted_endpoints,184
fec_slice-eco,exceptions,14
fec_slice-eco,hold_slack_ns,0.010231
fec_slice-eco,max_delays_ns,10.7407
fec_slice-eco,period_ns,0.7407
fec_slice-eco,power_mw,38.2178
fec_slice-eco,setup_slack_ns,0.000322
fec_slice-eco,synth_cells,141356
fec_slice-eco,timed_endpoints,95340
fec_slice-eco,wire_length_um,1.06204e+06
fec_staging,bench_latency_cycles,79
fec_staging,bench_line_rate_pct,100
fec_staging,bench_slot_gap_cycles,1
fec_staging,cell_area_um2,12036.9
fec_staging,core_area_um2,28227.3
fec_staging,die_area_um2,30501.8
fec_staging,excepted_endpoints,294
fec_staging,exceptions,12
fec_staging,hold_slack_ns,0.015692
fec_staging,max_delays_ns,10.7407
fec_staging,period_ns,0.7407
fec_staging,power_mw,68.2625
fec_staging,setup_slack_ns,0.022048
fec_staging,synth_cells,52856
fec_staging,timed_endpoints,70276
fec_staging,wire_length_um,738681
gavial_fec,bench_latency_cycles,79
gavial_fec,bench_line_rate_pct,100
gavial_fec,bench_slot_gap_cycles,1
gavial_fec,cell_area_um2,1849.31
gavial_fec,core_area_um2,306713
gavial_fec,die_area_um2,311810
gavial_fec,excepted_endpoints,950
gavial_fec,exceptions,26
gavial_fec,hold_slack_ns,0.009433
gavial_fec,max_delays_ns,17.1407
gavial_fec,period_ns,0.7407
gavial_fec,power_mw,226.59
gavial_fec,setup_slack_ns,0.024708
gavial_fec,synth_cells,6457
gavial_fec,timed_endpoints,15739
gavial_fec,wire_length_um,295819
gavial_fec-eco,bench_latency_cycles,79
gavial_fec-eco,bench_line_rate_pct,100
gavial_fec-eco,bench_slot_gap_cycles,1
gavial_fec-eco,cell_area_um2,1849.31
gavial_fec-eco,core_area_um2,306713
gavial_fec-eco,die_area_um2,311810
gavial_fec-eco,excepted_endpoints,950
gavial_fec-eco,exceptions,26
gavial_fec-eco,hold_slack_ns,0.009433
gavial_fec-eco,max_delays_ns,17.1407
gavial_fec-eco,period_ns,0.7407
gavial_fec-eco,power_mw,226.602
gavial_fec-eco,setup_slack_ns,0.024708
gavial_fec-eco,synth_cells,6457
gavial_fec-eco,timed_endpoints,15739
gavial_fec-eco,wire_length_um,295819
