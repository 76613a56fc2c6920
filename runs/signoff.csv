name,figure,value
gallatin_tu,bench_random_bank_results,256
gallatin_tu,bench_same_bank_burst,13
gallatin_tu,bench_starve_pool_wait_cycles,35
gallatin_tu,bench_starve_sweep_wait_cycles,25
gallatin_tu,bench_sweep_cycles,256
gallatin_tu,bench_sweep_results,256
gallatin_tu,bench_sweep_series,512
gallatin_tu,bench_tick_latency_cycles,15
gallatin_tu,cell_area_um2,21625.5
gallatin_tu,core_area_um2,52071.6
gallatin_tu,die_area_um2,53082.4
gallatin_tu,excepted_endpoints,3328
gallatin_tu,exceptions,18
gallatin_tu,hold_slack_ns,0.006129
gallatin_tu,max_delays_ns,2.889
gallatin_tu,period_ns,0.889
gallatin_tu,power_mw,132.935
gallatin_tu,setup_slack_ns,-0.028678
gallatin_tu,synth_cells,128543
gallatin_tu,timed_endpoints,73534
gallatin_tu,wire_length_um,1.47038e+06
