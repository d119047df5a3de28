name,figure,value
gmu_access,bench_access_rate,1
gmu_access,bench_cycles,6093
gmu_access,bench_grant_latency,10
gmu_access,bench_lock_rate,2
gmu_access,bench_ready_latency,6
gmu_access,bench_remote_answer_worst,114
gmu_access,cell_area_um2,3728.65
gmu_access,core_area_um2,6732.46
gmu_access,die_area_um2,7056.25
gmu_access,excepted_endpoints,0
gmu_access,exceptions,4
gmu_access,hold_slack_ns,0.006914
gmu_access,period_ns,1.176
gmu_access,power_mw,19.6918
gmu_access,setup_slack_ns,0.010651
gmu_access,synth_cells,21664
gmu_access,timed_endpoints,15502
gmu_access,wire_length_um,234737
gmu_lock,bench_access_rate,1
gmu_lock,bench_cycles,6093
gmu_lock,bench_grant_latency,10
gmu_lock,bench_lock_rate,2
gmu_lock,bench_ready_latency,6
gmu_lock,bench_remote_answer_worst,114
gmu_lock,cell_area_um2,3465.1
gmu_lock,core_area_um2,13810.2
gmu_lock,die_area_um2,14308.5
gmu_lock,excepted_endpoints,0
gmu_lock,exceptions,4
gmu_lock,hold_slack_ns,0.004663
gmu_lock,period_ns,1.176
gmu_lock,power_mw,34.6677
gmu_lock,setup_slack_ns,0.022598
gmu_lock,synth_cells,20459
gmu_lock,timed_endpoints,15172
gmu_lock,wire_length_um,214830
