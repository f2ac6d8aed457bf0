name,figure,value
fpa_tile,bench_pass_cycles,6366
fpa_tile,bench_stall_pct,19
fpa_tile,cell_area_um2,5408.95
fpa_tile,core_area_um2,9232.29
fpa_tile,die_area_um2,9612.15
fpa_tile,excepted_endpoints,0
fpa_tile,exceptions,2
fpa_tile,hold_slack_ns,0.007852
fpa_tile,period_ns,0.941
fpa_tile,power_mw,19.159
fpa_tile,setup_slack_ns,0.030494
fpa_tile,synth_cells,32922
fpa_tile,timed_endpoints,26630
fpa_tile,wire_length_um,151611
fpa_tile_1125mhz,bench_pass_cycles,6366
fpa_tile_1125mhz,bench_stall_pct,20
fpa_tile_1125mhz,cell_area_um2,5433
fpa_tile_1125mhz,core_area_um2,9232.29
fpa_tile_1125mhz,die_area_um2,9612.15
fpa_tile_1125mhz,excepted_endpoints,0
fpa_tile_1125mhz,exceptions,2
fpa_tile_1125mhz,hold_slack_ns,0.004311
fpa_tile_1125mhz,period_ns,0.888
fpa_tile_1125mhz,power_mw,20.3741
fpa_tile_1125mhz,setup_slack_ns,0.033656
fpa_tile_1125mhz,synth_cells,33238
fpa_tile_1125mhz,timed_endpoints,26630
fpa_tile_1125mhz,wire_length_um,153369
ithaca_fpa,bench_pass_cycles,6366
ithaca_fpa,bench_stall_pct,19
ithaca_fpa,cell_area_um2,10543
ithaca_fpa,core_area_um2,289655
ithaca_fpa,die_area_um2,294336
ithaca_fpa,excepted_endpoints,344
ithaca_fpa,exceptions,10
ithaca_fpa,hold_slack_ns,0.00974
ithaca_fpa,max_delays_ns,30.941
ithaca_fpa,period_ns,0.941
ithaca_fpa,power_mw,346.23
ithaca_fpa,setup_slack_ns,0.063014
ithaca_fpa,synth_cells,54454
ithaca_fpa,timed_endpoints,66906
ithaca_fpa,wire_length_um,1.36586e+06
ithaca_fpa_1125mhz,bench_pass_cycles,6366
ithaca_fpa_1125mhz,bench_stall_pct,20
ithaca_fpa_1125mhz,cell_area_um2,10732.7
ithaca_fpa_1125mhz,core_area_um2,289655
ithaca_fpa_1125mhz,die_area_um2,294336
ithaca_fpa_1125mhz,excepted_endpoints,344
ithaca_fpa_1125mhz,exceptions,10
ithaca_fpa_1125mhz,hold_slack_ns,-0.000133
ithaca_fpa_1125mhz,max_delays_ns,30.888
ithaca_fpa_1125mhz,period_ns,0.888
ithaca_fpa_1125mhz,power_mw,363.436
ithaca_fpa_1125mhz,setup_slack_ns,0.028897
ithaca_fpa_1125mhz,synth_cells,54270
ithaca_fpa_1125mhz,timed_endpoints,66906
ithaca_fpa_1125mhz,wire_length_um,1.38562e+06
ithaca_fpa_1125mhz_eco2,bench_pass_cycles,6366
ithaca_fpa_1125mhz_eco2,bench_stall_pct,20
ithaca_fpa_1125mhz_eco2,cell_area_um2,10385
ithaca_fpa_1125mhz_eco2,core_area_um2,289655
ithaca_fpa_1125mhz_eco2,die_area_um2,294336
ithaca_fpa_1125mhz_eco2,excepted_endpoints,336
ithaca_fpa_1125mhz_eco2,exceptions,10
ithaca_fpa_1125mhz_eco2,hold_slack_ns,0.008533
ithaca_fpa_1125mhz_eco2,max_delays_ns,30.888
ithaca_fpa_1125mhz_eco2,period_ns,0.888
ithaca_fpa_1125mhz_eco2,power_mw,363.508
ithaca_fpa_1125mhz_eco2,setup_slack_ns,0.024554
ithaca_fpa_1125mhz_eco2,synth_cells,53687
ithaca_fpa_1125mhz_eco2,timed_endpoints,66282
ithaca_fpa_1125mhz_eco2,wire_length_um,1.37359e+06
ithaca_fpa_eco1,bench_pass_cycles,6366
ithaca_fpa_eco1,bench_stall_pct,19
ithaca_fpa_eco1,cell_area_um2,10543
ithaca_fpa_eco1,core_area_um2,289655
ithaca_fpa_eco1,die_area_um2,294336
ithaca_fpa_eco1,excepted_endpoints,344
ithaca_fpa_eco1,exceptions,10
ithaca_fpa_eco1,hold_slack_ns,0.00974
ithaca_fpa_eco1,max_delays_ns,30.941
ithaca_fpa_eco1,period_ns,0.941
ithaca_fpa_eco1,power_mw,346.23
ithaca_fpa_eco1,setup_slack_ns,0.063014
ithaca_fpa_eco1,synth_cells,54454
ithaca_fpa_eco1,timed_endpoints,66906
ithaca_fpa_eco1,wire_length_um,1.3659e+06
ithaca_fpa_eco2,bench_pass_cycles,6366
ithaca_fpa_eco2,bench_stall_pct,19
ithaca_fpa_eco2,cell_area_um2,10560
ithaca_fpa_eco2,core_area_um2,289655
ithaca_fpa_eco2,die_area_um2,294336
ithaca_fpa_eco2,excepted_endpoints,336
ithaca_fpa_eco2,exceptions,10
ithaca_fpa_eco2,hold_slack_ns,0.005401
ithaca_fpa_eco2,max_delays_ns,30.941
ithaca_fpa_eco2,period_ns,0.941
ithaca_fpa_eco2,power_mw,345.467
ithaca_fpa_eco2,setup_slack_ns,0.008536
ithaca_fpa_eco2,synth_cells,52893
ithaca_fpa_eco2,timed_endpoints,66282
ithaca_fpa_eco2,wire_length_um,1.37798e+06
