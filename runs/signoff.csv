name,figure,value
bannerstone_sch,bench_act_latency_cycles,8
bannerstone_sch,bench_column_slot_pct,55
bannerstone_sch,bench_cycles,3751
bannerstone_sch,bench_idle_end_ns,6008
bannerstone_sch,bench_idle_start_ns,1724
bannerstone_sch,bench_peak_column_slot_pct,100
bannerstone_sch,bench_workload_end_ns,3258
bannerstone_sch,bench_workload_start_ns,878
bannerstone_sch,cell_area_um2,9596.69
bannerstone_sch,core_area_um2,106507
bannerstone_sch,die_area_um2,107985
bannerstone_sch,excepted_endpoints,660
bannerstone_sch,exceptions,15
bannerstone_sch,hold_slack_ns,0.006553
bannerstone_sch,max_delays_ns,10.952
bannerstone_sch,period_ns,0.952
bannerstone_sch,power_mw,203.91
bannerstone_sch,setup_slack_ns,0.09131
bannerstone_sch,synth_cells,39406
bannerstone_sch,timed_endpoints,64332
bannerstone_sch,wire_length_um,740089
subchannel_scheduler,bench_act_latency_cycles,8
subchannel_scheduler,bench_column_slot_pct,55
subchannel_scheduler,bench_cycles,3751
subchannel_scheduler,bench_idle_end_ns,6008
subchannel_scheduler,bench_idle_start_ns,1724
subchannel_scheduler,bench_peak_column_slot_pct,100
subchannel_scheduler,bench_workload_end_ns,3258
subchannel_scheduler,bench_workload_start_ns,878
subchannel_scheduler,cell_area_um2,12549.5
subchannel_scheduler,core_area_um2,20449.3
subchannel_scheduler,die_area_um2,21101.1
subchannel_scheduler,excepted_endpoints,0
subchannel_scheduler,exceptions,4
subchannel_scheduler,hold_slack_ns,0.012409
subchannel_scheduler,period_ns,0.952
subchannel_scheduler,power_mw,43.4276
subchannel_scheduler,setup_slack_ns,0.022718
subchannel_scheduler,synth_cells,78343
subchannel_scheduler,timed_endpoints,59150
subchannel_scheduler,wire_length_um,543327
