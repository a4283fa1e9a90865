name,figure,value
sifaka_evm,bench_cycles,20758
sifaka_evm,bench_relock_symbols_plan_a,2023
sifaka_evm,bench_relock_symbols_plan_b,2863
sifaka_evm,bench_symbols_per_kcycle,500
sifaka_evm,bench_traffic_end_ns,19942.1
sifaka_evm,bench_traffic_start_ns,2382.1
sifaka_evm,cell_area_um2,14279.5
sifaka_evm,core_area_um2,36393.9
sifaka_evm,die_area_um2,38067.7
sifaka_evm,excepted_endpoints,2680
sifaka_evm,exceptions,20
sifaka_evm,hold_slack_ns,0.006756
sifaka_evm,logic_power_mw,36.3473
sifaka_evm,max_delays_ns,16.275
sifaka_evm,period_ns,1
sifaka_evm,power_mw,77.0608
sifaka_evm,setup_slack_ns,0.02178
sifaka_evm,synth_cells,80088
sifaka_evm,timed_endpoints,243008
sifaka_evm,wire_length_um,522908
