name,figure,value
gcr_packer,bench_bytes_per_cycle,64
gcr_packer,cell_area_um2,8345.78
gcr_packer,core_area_um2,47752.4
gcr_packer,die_area_um2,49674.6
gcr_packer,excepted_endpoints,472
gcr_packer,exceptions,6
gcr_packer,hold_slack_ns,0.005785
gcr_packer,max_delays_ns,5.937
gcr_packer,period_ns,0.937
gcr_packer,power_mw,208.052
gcr_packer,setup_slack_ns,0.094725
gcr_packer,synth_cells,41013
gcr_packer,timed_endpoints,50495
gcr_packer,wire_length_um,516389
