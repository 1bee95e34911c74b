name,figure,value
pcu_slice,bench_output_msps,80
pcu_slice,cell_area_um2,5096.64
pcu_slice,core_area_um2,29859.8
pcu_slice,die_area_um2,31371.5
pcu_slice,excepted_endpoints,0
pcu_slice,exceptions,4
pcu_slice,hold_slack_ns,0.003427
pcu_slice,period_ns,1
pcu_slice,power_mw,58.9427
pcu_slice,setup_slack_ns,0.007788
pcu_slice,synth_cells,28727
pcu_slice,timed_endpoints,18342
pcu_slice,wire_length_um,250396
pcu_slice_eco,bench_output_msps,80
pcu_slice_eco,cell_area_um2,5096.75
pcu_slice_eco,core_area_um2,29859.8
pcu_slice_eco,die_area_um2,31371.5
pcu_slice_eco,excepted_endpoints,0
pcu_slice_eco,exceptions,4
pcu_slice_eco,hold_slack_ns,0.001497
pcu_slice_eco,period_ns,1
pcu_slice_eco,power_mw,59.0899
pcu_slice_eco,setup_slack_ns,0.003491
pcu_slice_eco,synth_cells,28727
pcu_slice_eco,timed_endpoints,18342
pcu_slice_eco,wire_length_um,250397
pcu_top,bench_cycles,45916
pcu_top,bench_latency_cycles,46
pcu_top,bench_output_msps,640
pcu_top,bench_traffic_end_ns,45517
pcu_top,bench_traffic_start_ns,26643
pcu_top,cell_area_um2,1428.59
pcu_top,core_area_um2,294012
pcu_top,die_area_um2,295281
pcu_top,excepted_endpoints,698
pcu_top,exceptions,13
pcu_top,hold_slack_ns,0.004886
pcu_top,max_delays_ns,11
pcu_top,period_ns,1
pcu_top,power_mw,483.013
pcu_top,setup_slack_ns,0.057319
pcu_top,synth_cells,4786
pcu_top,timed_endpoints,7560
pcu_top,wire_length_um,397110
pcu_top_eco,bench_cycles,45916
pcu_top_eco,bench_latency_cycles,46
pcu_top_eco,bench_output_msps,640
pcu_top_eco,bench_traffic_end_ns,45517
pcu_top_eco,bench_traffic_start_ns,26643
pcu_top_eco,cell_area_um2,1442.78
pcu_top_eco,core_area_um2,294012
pcu_top_eco,die_area_um2,295281
pcu_top_eco,excepted_endpoints,698
pcu_top_eco,exceptions,13
pcu_top_eco,hold_slack_ns,0.003234
pcu_top_eco,max_delays_ns,11
pcu_top_eco,period_ns,1
pcu_top_eco,power_mw,484.583
pcu_top_eco,setup_slack_ns,0.005996
pcu_top_eco,synth_cells,4786
pcu_top_eco,timed_endpoints,7560
pcu_top_eco,wire_length_um,398645
