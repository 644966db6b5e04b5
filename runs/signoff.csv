name,figure,value
subchannel_scheduler,bench_act_latency_cycles,7
subchannel_scheduler,bench_column_slot_pct,56
subchannel_scheduler,bench_cycles,3847
subchannel_scheduler,bench_idle_end_ns,6009
subchannel_scheduler,bench_idle_start_ns,1725
subchannel_scheduler,bench_workload_end_ns,3258
subchannel_scheduler,bench_workload_start_ns,878
subchannel_scheduler,cell_area_um2,11796.4
subchannel_scheduler,core_area_um2,22153.4
subchannel_scheduler,die_area_um2,22840.2
subchannel_scheduler,excepted_endpoints,0
subchannel_scheduler,exceptions,4
subchannel_scheduler,hold_slack_ns,0.013534
subchannel_scheduler,period_ns,0.952
subchannel_scheduler,power_mw,42.2881
subchannel_scheduler,setup_slack_ns,0.013358
subchannel_scheduler,synth_cells,73046
subchannel_scheduler,timed_endpoints,56842
subchannel_scheduler,wire_length_um,537662
