name,figure,value
kaweah_rbn,bench_latency_cycles,16
kaweah_rbn,bench_view_cycles,4096
kaweah_rbn,cell_area_um2,557378
kaweah_rbn,core_area_um2,2.21141e+06
kaweah_rbn,die_area_um2,2.3559e+06
kaweah_rbn,excepted_endpoints,0
kaweah_rbn,exceptions,1
kaweah_rbn,hold_slack_ns,0.031644
kaweah_rbn,latency_spread_cycles,0
kaweah_rbn,period_ns,8.333
kaweah_rbn,power_mw,30.2906
kaweah_rbn,setup_slack_ns,0.049303
kaweah_rbn,synth_cells,28296
kaweah_rbn,timed_endpoints,16499
kaweah_rbn,wire_length_um,2.07252e+06
