name,figure,value
gcr_packer,bench_bytes_per_cycle,64
gcr_packer,cell_area_um2,8345.78
gcr_packer,core_area_um2,47752.4
gcr_packer,die_area_um2,49674.6
gcr_packer,excepted_endpoints,472
gcr_packer,exceptions,5
gcr_packer,hold_slack_ns,0.005785
gcr_packer,max_delays_ns,5.937
gcr_packer,period_ns,0.937
gcr_packer,power_mw,208.052
gcr_packer,setup_slack_ns,0.094725
gcr_packer,synth_cells,41013
gcr_packer,timed_endpoints,62003
gcr_packer,wire_length_um,516389
gcr_packer_1200mhz,bench_bytes_per_cycle,64
gcr_packer_1200mhz,bench_drain_wait_cycles,0
gcr_packer_1200mhz,cell_area_um2,7860.85
gcr_packer_1200mhz,core_area_um2,47752.4
gcr_packer_1200mhz,die_area_um2,49674.6
gcr_packer_1200mhz,excepted_endpoints,472
gcr_packer_1200mhz,exceptions,5
gcr_packer_1200mhz,hold_slack_ns,0.006522
gcr_packer_1200mhz,max_delays_ns,5.833
gcr_packer_1200mhz,period_ns,0.833
gcr_packer_1200mhz,power_mw,216.399
gcr_packer_1200mhz,setup_slack_ns,0.043222
gcr_packer_1200mhz,synth_cells,41383
gcr_packer_1200mhz,timed_endpoints,62222
gcr_packer_1200mhz,wire_length_um,494525
gcr_packer_clear_guard,bench_bytes_per_cycle,64
gcr_packer_clear_guard,bench_drain_wait_cycles,0
gcr_packer_clear_guard,cell_area_um2,7882.2
gcr_packer_clear_guard,core_area_um2,39680.9
gcr_packer_clear_guard,die_area_um2,41435.2
gcr_packer_clear_guard,excepted_endpoints,478
gcr_packer_clear_guard,exceptions,5
gcr_packer_clear_guard,hold_slack_ns,0.009015
gcr_packer_clear_guard,max_delays_ns,5.937
gcr_packer_clear_guard,period_ns,0.937
gcr_packer_clear_guard,power_mw,192.673
gcr_packer_clear_guard,setup_slack_ns,0.12859
gcr_packer_clear_guard,synth_cells,41775
gcr_packer_clear_guard,timed_endpoints,62235
gcr_packer_clear_guard,wire_length_um,524022
gcr_packer_compact,bench_bytes_per_cycle,64
gcr_packer_compact,bench_drain_wait_cycles,0
gcr_packer_compact,cell_area_um2,7882.2
gcr_packer_compact,core_area_um2,39680.9
gcr_packer_compact,die_area_um2,41435.2
gcr_packer_compact,excepted_endpoints,474
gcr_packer_compact,exceptions,5
gcr_packer_compact,hold_slack_ns,0.009014
gcr_packer_compact,max_delays_ns,5.937
gcr_packer_compact,period_ns,0.937
gcr_packer_compact,power_mw,192.663
gcr_packer_compact,setup_slack_ns,0.128945
gcr_packer_compact,synth_cells,41130
gcr_packer_compact,timed_endpoints,62223
gcr_packer_compact,wire_length_um,522447
gcr_packer_drain,bench_bytes_per_cycle,64
gcr_packer_drain,bench_drain_wait_cycles,0
gcr_packer_drain,cell_area_um2,8365.01
gcr_packer_drain,core_area_um2,47752.4
gcr_packer_drain,die_area_um2,49674.6
gcr_packer_drain,excepted_endpoints,472
gcr_packer_drain,exceptions,5
gcr_packer_drain,hold_slack_ns,0.00536
gcr_packer_drain,max_delays_ns,5.937
gcr_packer_drain,period_ns,0.937
gcr_packer_drain,power_mw,208.124
gcr_packer_drain,setup_slack_ns,0.090548
gcr_packer_drain,synth_cells,41065
gcr_packer_drain,timed_endpoints,62153
gcr_packer_drain,wire_length_um,521875
gcr_packer_error_clear,bench_bytes_per_cycle,64
gcr_packer_error_clear,bench_drain_wait_cycles,0
gcr_packer_error_clear,cell_area_um2,7882.2
gcr_packer_error_clear,core_area_um2,39680.9
gcr_packer_error_clear,die_area_um2,41435.2
gcr_packer_error_clear,excepted_endpoints,476
gcr_packer_error_clear,exceptions,5
gcr_packer_error_clear,hold_slack_ns,0.009015
gcr_packer_error_clear,max_delays_ns,5.937
gcr_packer_error_clear,period_ns,0.937
gcr_packer_error_clear,power_mw,192.669
gcr_packer_error_clear,setup_slack_ns,0.129119
gcr_packer_error_clear,synth_cells,41112
gcr_packer_error_clear,timed_endpoints,62227
gcr_packer_error_clear,wire_length_um,523314
gcr_packer_last_error,bench_bytes_per_cycle,64
gcr_packer_last_error,cell_area_um2,8363.66
gcr_packer_last_error,core_area_um2,47752.4
gcr_packer_last_error,die_area_um2,49674.6
gcr_packer_last_error,excepted_endpoints,472
gcr_packer_last_error,exceptions,5
gcr_packer_last_error,hold_slack_ns,0.005364
gcr_packer_last_error,max_delays_ns,5.937
gcr_packer_last_error,period_ns,0.937
gcr_packer_last_error,power_mw,208.121
gcr_packer_last_error,setup_slack_ns,0.05564
gcr_packer_last_error,synth_cells,41173
gcr_packer_last_error,timed_endpoints,62148
gcr_packer_last_error,wire_length_um,521430
gcr_packer_recovery,bench_bytes_per_cycle,64
gcr_packer_recovery,bench_drain_wait_cycles,0
gcr_packer_recovery,cell_area_um2,7821.28
gcr_packer_recovery,core_area_um2,47752.4
gcr_packer_recovery,die_area_um2,49674.6
gcr_packer_recovery,excepted_endpoints,474
gcr_packer_recovery,exceptions,5
gcr_packer_recovery,hold_slack_ns,0.005377
gcr_packer_recovery,max_delays_ns,5.937
gcr_packer_recovery,period_ns,0.937
gcr_packer_recovery,power_mw,192.471
gcr_packer_recovery,setup_slack_ns,0.100762
gcr_packer_recovery,synth_cells,41130
gcr_packer_recovery,timed_endpoints,62223
gcr_packer_recovery,wire_length_um,495160
gcr_packer_wide_guard,bench_bytes_per_cycle,64
gcr_packer_wide_guard,bench_drain_wait_cycles,0
gcr_packer_wide_guard,cell_area_um2,7883.04
gcr_packer_wide_guard,core_area_um2,47752.4
gcr_packer_wide_guard,die_area_um2,49674.6
gcr_packer_wide_guard,excepted_endpoints,478
gcr_packer_wide_guard,exceptions,5
gcr_packer_wide_guard,hold_slack_ns,0.009016
gcr_packer_wide_guard,max_delays_ns,5.937
gcr_packer_wide_guard,period_ns,0.937
gcr_packer_wide_guard,power_mw,169.097
gcr_packer_wide_guard,setup_slack_ns,0.088837
gcr_packer_wide_guard,synth_cells,40695
gcr_packer_wide_guard,timed_endpoints,61406
gcr_packer_wide_guard,wire_length_um,540050
gcr_packer_wide_sram,bench_bytes_per_cycle,64
gcr_packer_wide_sram,bench_drain_wait_cycles,0
gcr_packer_wide_sram,cell_area_um2,7883.04
gcr_packer_wide_sram,core_area_um2,47752.4
gcr_packer_wide_sram,die_area_um2,49674.6
gcr_packer_wide_sram,excepted_endpoints,476
gcr_packer_wide_sram,exceptions,5
gcr_packer_wide_sram,hold_slack_ns,0.009016
gcr_packer_wide_sram,max_delays_ns,5.937
gcr_packer_wide_sram,period_ns,0.937
gcr_packer_wide_sram,power_mw,169.092
gcr_packer_wide_sram,setup_slack_ns,0.088765
gcr_packer_wide_sram,synth_cells,40663
gcr_packer_wide_sram,timed_endpoints,61398
gcr_packer_wide_sram,wire_length_um,538954
