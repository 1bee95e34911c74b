name,figure,value
pcu_slice,bench_output_msps,80
pcu_slice,cell_area_um2,5244.31
pcu_slice,core_area_um2,29859.8
pcu_slice,die_area_um2,31371.5
pcu_slice,excepted_endpoints,0
pcu_slice,exceptions,4
pcu_slice,hold_slack_ns,-0.015776
pcu_slice,period_ns,1
pcu_slice,power_mw,58.6657
pcu_slice,setup_slack_ns,-0.002349
pcu_slice,synth_cells,28727
pcu_slice,timed_endpoints,18342
pcu_slice,wire_length_um,277069
