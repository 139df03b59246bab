name,figure,value
becrux_psc,bench_aligned_gather_interval,8.61
becrux_psc,bench_aligned_snapshot_pace,19.079
becrux_psc,bench_gather_interval,8.471
becrux_psc,bench_gather_latency,7
becrux_psc,bench_restore_traffic_interval,8.481
becrux_psc,bench_state_banks,16
becrux_psc,cell_area_um2,14874.1
becrux_psc,core_area_um2,67513.1
becrux_psc,die_area_um2,71019.1
becrux_psc,excepted_endpoints,860
becrux_psc,exceptions,13
becrux_psc,gather_interval_at_16_banks,8.471
becrux_psc,hold_slack_ns,0.004299
becrux_psc,max_delays_ns,0.909
becrux_psc,period_ns,0.909
becrux_psc,power_mw,219.073
becrux_psc,setup_slack_ns,0.021482
becrux_psc,synth_cells,69376
becrux_psc,timed_endpoints,113459
becrux_psc,wire_length_um,1.25302e+06
becrux_psc_eco-credit_wait,bench_aligned_gather_interval,8.61
becrux_psc_eco-credit_wait,bench_gather_interval,8.471
becrux_psc_eco-credit_wait,bench_gather_latency,7
becrux_psc_eco-credit_wait,bench_restore_traffic_interval,8.481
becrux_psc_eco-credit_wait,bench_state_banks,16
becrux_psc_eco-credit_wait,cell_area_um2,14838.3
becrux_psc_eco-credit_wait,core_area_um2,67513.1
becrux_psc_eco-credit_wait,die_area_um2,71019.1
becrux_psc_eco-credit_wait,excepted_endpoints,860
becrux_psc_eco-credit_wait,exceptions,13
becrux_psc_eco-credit_wait,gather_interval_at_16_banks,8.471
becrux_psc_eco-credit_wait,hold_slack_ns,0.010408
becrux_psc_eco-credit_wait,max_delays_ns,0.909
becrux_psc_eco-credit_wait,period_ns,0.909
becrux_psc_eco-credit_wait,power_mw,219.109
becrux_psc_eco-credit_wait,setup_slack_ns,0.035579
becrux_psc_eco-credit_wait,synth_cells,69411
becrux_psc_eco-credit_wait,timed_endpoints,113375
becrux_psc_eco-credit_wait,wire_length_um,1.26201e+06
