name,figure,value
spgemm_partition,bench_cycles,24113
spgemm_partition,bench_merge_steps_per_cycle,7.478
spgemm_partition,cell_area_um2,4071.09
spgemm_partition,core_area_um2,23767.2
spgemm_partition,die_area_um2,24106.2
spgemm_partition,excepted_endpoints,317
spgemm_partition,exceptions,11
spgemm_partition,hold_slack_ns,0.012474
spgemm_partition,max_delays_ns,1.25
spgemm_partition,period_ns,1.25
spgemm_partition,power_mw,51.9133
spgemm_partition,setup_slack_ns,0.125661
spgemm_partition,synth_cells,22274
spgemm_partition,timed_endpoints,38646
spgemm_partition,wire_length_um,202846
spgemm_top,bench_cycles,24113
spgemm_top,bench_merge_steps_per_cycle,7.478
spgemm_top,cell_area_um2,14261.2
spgemm_top,core_area_um2,259360
spgemm_top,die_area_um2,260559
spgemm_top,excepted_endpoints,806
spgemm_top,exceptions,28
spgemm_top,hold_slack_ns,0.00393
spgemm_top,max_delays_ns,1.25
spgemm_top,period_ns,1.25
spgemm_top,power_mw,422.994
spgemm_top,setup_slack_ns,0
spgemm_top,synth_cells,47494
spgemm_top,timed_endpoints,127239
spgemm_top,wire_length_um,1.89687e+06
