name,figure,value
clutha_hle,bench_alarm_stop_cycles,3
clutha_hle,bench_cycles,10522
clutha_hle,bench_latency_cycles,11
clutha_hle,bench_lookups_per_cycle,1
clutha_hle,bench_repeat_lookups_per_cycle,1
clutha_hle,cell_area_um2,10288
clutha_hle,core_area_um2,49723.6
clutha_hle,die_area_um2,51790.5
clutha_hle,excepted_endpoints,3
clutha_hle,exceptions,5
clutha_hle,hold_slack_ns,0.008513
clutha_hle,max_delays_ns,0.3
clutha_hle,period_ns,0.943
clutha_hle,power_mw,160.651
clutha_hle,setup_slack_ns,0.017212
clutha_hle,synth_cells,53890
clutha_hle,timed_endpoints,57255
clutha_hle,wire_length_um,668056
