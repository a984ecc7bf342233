name,figure,value
spgemm_partition,bench_cycles,24337
spgemm_partition,bench_merge_steps_per_cycle,7.411
spgemm_partition,cell_area_um2,4081.99
spgemm_partition,core_area_um2,23767.2
spgemm_partition,die_area_um2,24106.2
spgemm_partition,excepted_endpoints,317
spgemm_partition,exceptions,11
spgemm_partition,hold_slack_ns,0.009807
spgemm_partition,max_delays_ns,1.25
spgemm_partition,period_ns,1.25
spgemm_partition,power_mw,51.8843
spgemm_partition,setup_slack_ns,0.12589
spgemm_partition,synth_cells,22451
spgemm_partition,timed_endpoints,38646
spgemm_partition,wire_length_um,187893
spgemm_top,bench_cycles,24113
spgemm_top,bench_merge_steps_per_cycle,7.478
spgemm_top,cell_area_um2,13618.8
spgemm_top,core_area_um2,260186
spgemm_top,die_area_um2,261386
spgemm_top,excepted_endpoints,606
spgemm_top,exceptions,30
spgemm_top,hold_slack_ns,0.002588
spgemm_top,max_delays_ns,1.25
spgemm_top,period_ns,1.25
spgemm_top,power_mw,423.877
spgemm_top,setup_slack_ns,0
spgemm_top,synth_cells,49106
spgemm_top,timed_endpoints,127239
spgemm_top,wire_length_um,1.98261e+06
