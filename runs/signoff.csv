name,figure,value
dice_engine,bench_codes_per_cycle,32
dice_engine,bench_dict_entries_per_cycle,1
dice_engine,bench_virus_end_ns,2724.73
dice_engine,bench_virus_start_ns,2695.64
dice_engine,cell_area_um2,13297.8
dice_engine,core_area_um2,108083
dice_engine,die_area_um2,108083
dice_engine,excepted_endpoints,936
dice_engine,exceptions,15
dice_engine,hold_slack_ns,0.005002
dice_engine,max_delays_ns,10.909
dice_engine,period_ns,0.909
dice_engine,power_mw,281.966
dice_engine,setup_slack_ns,0.003352
dice_engine,synth_cells,47975
dice_engine,timed_endpoints,133386
dice_engine,wire_length_um,920103
dice_gather,bench_clustered_codes_per_cycle,8
dice_gather,bench_latency_cycles,7
dice_gather,bench_random_codes_per_cycle,6.352
dice_gather,bench_sorted_codes_per_cycle,8
dice_gather,bench_virus_end_ns,1378.5
dice_gather,bench_virus_start_ns,476.77
dice_gather,cell_area_um2,5369.14
dice_gather,core_area_um2,12635.4
dice_gather,die_area_um2,13132.5
dice_gather,excepted_endpoints,0
dice_gather,exceptions,7
dice_gather,hold_slack_ns,0.008649
dice_gather,outline_ratio,1.39
dice_gather,period_ns,0.909
dice_gather,power_mw,53.3684
dice_gather,setup_slack_ns,0.005083
dice_gather,synth_cells,30360
dice_gather,timed_endpoints,34069
dice_gather,wire_length_um,349154
