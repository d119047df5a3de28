name,figure,value
gmu_access,bench_access_rate,1
gmu_access,bench_cycles,6209
gmu_access,bench_grant_latency,10
gmu_access,bench_lock_rate,1.97
gmu_access,bench_ready_latency,6
gmu_access,bench_remote_answer_worst,123
gmu_access,bench_retries,80
gmu_access,bench_retry_load_lock_op_worst,39
gmu_access,bench_retry_load_lock_rate,1.98
gmu_access,bench_retry_wait_idle,24
gmu_access,bench_retry_wait_unit0,43
gmu_access,bench_retry_wait_unit1,37
gmu_access,bench_retry_wait_unit2,38
gmu_access,bench_retry_wait_unit3,39
gmu_access,cell_area_um2,3786.4
gmu_access,core_area_um2,6949.88
gmu_access,die_area_um2,7278.34
gmu_access,excepted_endpoints,0
gmu_access,exceptions,4
gmu_access,hold_slack_ns,0.003708
gmu_access,period_ns,1.176
gmu_access,power_mw,19.792
gmu_access,setup_slack_ns,0.025234
gmu_access,synth_cells,22192
gmu_access,timed_endpoints,15702
gmu_access,wire_length_um,236872
gmu_lock,bench_access_rate,1
gmu_lock,bench_cycles,6209
gmu_lock,bench_grant_latency,10
gmu_lock,bench_lock_rate,1.97
gmu_lock,bench_ready_latency,6
gmu_lock,bench_remote_answer_worst,123
gmu_lock,bench_retries,80
gmu_lock,bench_retry_load_lock_op_worst,39
gmu_lock,bench_retry_load_lock_rate,1.98
gmu_lock,bench_retry_wait_idle,24
gmu_lock,bench_retry_wait_unit0,43
gmu_lock,bench_retry_wait_unit1,37
gmu_lock,bench_retry_wait_unit2,38
gmu_lock,bench_retry_wait_unit3,39
gmu_lock,cell_area_um2,3466.89
gmu_lock,core_area_um2,13810.2
gmu_lock,die_area_um2,14308.5
gmu_lock,excepted_endpoints,0
gmu_lock,exceptions,4
gmu_lock,hold_slack_ns,0.005664
gmu_lock,period_ns,1.176
gmu_lock,power_mw,34.6639
gmu_lock,setup_slack_ns,0.023537
gmu_lock,synth_cells,20459
gmu_lock,timed_endpoints,15172
gmu_lock,wire_length_um,216597
