name,figure,value
capuchin_mmu,bench_bank0_miss_latency,7
capuchin_mmu,bench_bank1_miss_latency,7
capuchin_mmu,bench_bank2_miss_latency,7
capuchin_mmu,bench_bank3_miss_latency,7
capuchin_mmu,bench_cycles,34533
capuchin_mmu,bench_erat_hit_latency,3
capuchin_mmu,bench_lookups_per_kcycle,2000
capuchin_mmu,bench_lpid_sweep_cycles,260
capuchin_mmu,cell_area_um2,10012
capuchin_mmu,core_area_um2,59357.9
capuchin_mmu,die_area_um2,61524.9
capuchin_mmu,excepted_endpoints,0
capuchin_mmu,exceptions,1
capuchin_mmu,hold_slack_ns,0.008208
capuchin_mmu,period_ns,1.111
capuchin_mmu,power_mw,114.797
capuchin_mmu,setup_slack_ns,0.123835
capuchin_mmu,synth_cells,50312
capuchin_mmu,timed_endpoints,74142
capuchin_mmu,wire_length_um,809578
capuchin_mmu_1ghz,bench_bank0_miss_latency,7
capuchin_mmu_1ghz,bench_bank1_miss_latency,7
capuchin_mmu_1ghz,bench_bank2_miss_latency,7
capuchin_mmu_1ghz,bench_bank3_miss_latency,7
capuchin_mmu_1ghz,bench_cycles,34533
capuchin_mmu_1ghz,bench_erat_hit_latency,3
capuchin_mmu_1ghz,bench_lookups_per_kcycle,2000
capuchin_mmu_1ghz,bench_lpid_sweep_cycles,260
capuchin_mmu_1ghz,cell_area_um2,10436.5
capuchin_mmu_1ghz,core_area_um2,59357.9
capuchin_mmu_1ghz,die_area_um2,61524.9
capuchin_mmu_1ghz,excepted_endpoints,0
capuchin_mmu_1ghz,exceptions,1
capuchin_mmu_1ghz,hold_slack_ns,0.006625
capuchin_mmu_1ghz,period_ns,1
capuchin_mmu_1ghz,power_mw,127.9
capuchin_mmu_1ghz,setup_slack_ns,0.126831
capuchin_mmu_1ghz,synth_cells,50539
capuchin_mmu_1ghz,timed_endpoints,74167
capuchin_mmu_1ghz,wire_length_um,829696
capuchin_mmu_1ghz_eco4,bench_bank0_miss_latency,7
capuchin_mmu_1ghz_eco4,bench_bank1_miss_latency,7
capuchin_mmu_1ghz_eco4,bench_bank2_miss_latency,7
capuchin_mmu_1ghz_eco4,bench_bank3_miss_latency,7
capuchin_mmu_1ghz_eco4,bench_cycles,34533
capuchin_mmu_1ghz_eco4,bench_erat_hit_latency,3
capuchin_mmu_1ghz_eco4,bench_lookups_per_kcycle,2000
capuchin_mmu_1ghz_eco4,bench_lpid_sweep_cycles,260
capuchin_mmu_1ghz_eco4,cell_area_um2,10436.5
capuchin_mmu_1ghz_eco4,core_area_um2,59357.9
capuchin_mmu_1ghz_eco4,die_area_um2,61524.9
capuchin_mmu_1ghz_eco4,excepted_endpoints,0
capuchin_mmu_1ghz_eco4,exceptions,1
capuchin_mmu_1ghz_eco4,hold_slack_ns,0.006625
capuchin_mmu_1ghz_eco4,period_ns,1
capuchin_mmu_1ghz_eco4,power_mw,127.9
capuchin_mmu_1ghz_eco4,setup_slack_ns,0.126831
capuchin_mmu_1ghz_eco4,synth_cells,50539
capuchin_mmu_1ghz_eco4,timed_endpoints,74167
capuchin_mmu_1ghz_eco4,wire_length_um,829696
capuchin_mmu_1ghz_lp,bench_bank0_miss_latency,7
capuchin_mmu_1ghz_lp,bench_bank1_miss_latency,7
capuchin_mmu_1ghz_lp,bench_bank2_miss_latency,7
capuchin_mmu_1ghz_lp,bench_bank3_miss_latency,7
capuchin_mmu_1ghz_lp,bench_cycles,34533
capuchin_mmu_1ghz_lp,bench_erat_hit_latency,3
capuchin_mmu_1ghz_lp,bench_lookups_per_kcycle,2000
capuchin_mmu_1ghz_lp,bench_lpid_sweep_cycles,260
capuchin_mmu_1ghz_lp,cell_area_um2,10127.7
capuchin_mmu_1ghz_lp,core_area_um2,59357.9
capuchin_mmu_1ghz_lp,die_area_um2,61524.9
capuchin_mmu_1ghz_lp,excepted_endpoints,0
capuchin_mmu_1ghz_lp,exceptions,1
capuchin_mmu_1ghz_lp,hold_slack_ns,0.007393
capuchin_mmu_1ghz_lp,logic_power_mw,4.76667
capuchin_mmu_1ghz_lp,period_ns,1
capuchin_mmu_1ghz_lp,power_mw,127.117
capuchin_mmu_1ghz_lp,setup_slack_ns,0.102562
capuchin_mmu_1ghz_lp,synth_cells,50539
capuchin_mmu_1ghz_lp,timed_endpoints,74167
capuchin_mmu_1ghz_lp,wire_length_um,832862
capuchin_mmu_1ghz_lp_eco4,bench_bank0_miss_latency,7
capuchin_mmu_1ghz_lp_eco4,bench_bank1_miss_latency,7
capuchin_mmu_1ghz_lp_eco4,bench_bank2_miss_latency,7
capuchin_mmu_1ghz_lp_eco4,bench_bank3_miss_latency,7
capuchin_mmu_1ghz_lp_eco4,bench_cycles,34533
capuchin_mmu_1ghz_lp_eco4,bench_erat_hit_latency,3
capuchin_mmu_1ghz_lp_eco4,bench_lookups_per_kcycle,2000
capuchin_mmu_1ghz_lp_eco4,bench_lpid_sweep_cycles,260
capuchin_mmu_1ghz_lp_eco4,cell_area_um2,10127.7
capuchin_mmu_1ghz_lp_eco4,core_area_um2,59357.9
capuchin_mmu_1ghz_lp_eco4,die_area_um2,61524.9
capuchin_mmu_1ghz_lp_eco4,excepted_endpoints,0
capuchin_mmu_1ghz_lp_eco4,exceptions,1
capuchin_mmu_1ghz_lp_eco4,hold_slack_ns,0.007393
capuchin_mmu_1ghz_lp_eco4,logic_power_mw,4.76667
capuchin_mmu_1ghz_lp_eco4,period_ns,1
capuchin_mmu_1ghz_lp_eco4,power_mw,127.117
capuchin_mmu_1ghz_lp_eco4,setup_slack_ns,0.102562
capuchin_mmu_1ghz_lp_eco4,synth_cells,50539
capuchin_mmu_1ghz_lp_eco4,timed_endpoints,74167
capuchin_mmu_1ghz_lp_eco4,wire_length_um,832862
capuchin_mmu_eco1,bench_bank0_miss_latency,7
capuchin_mmu_eco1,bench_bank1_miss_latency,7
capuchin_mmu_eco1,bench_bank2_miss_latency,7
capuchin_mmu_eco1,bench_bank3_miss_latency,7
capuchin_mmu_eco1,bench_cycles,34533
capuchin_mmu_eco1,bench_erat_hit_latency,3
capuchin_mmu_eco1,bench_lookups_per_kcycle,2000
capuchin_mmu_eco1,bench_lpid_sweep_cycles,260
capuchin_mmu_eco1,cell_area_um2,10017.2
capuchin_mmu_eco1,core_area_um2,59357.9
capuchin_mmu_eco1,die_area_um2,61524.9
capuchin_mmu_eco1,excepted_endpoints,0
capuchin_mmu_eco1,exceptions,1
capuchin_mmu_eco1,hold_slack_ns,0.007626
capuchin_mmu_eco1,period_ns,1.111
capuchin_mmu_eco1,power_mw,114.807
capuchin_mmu_eco1,setup_slack_ns,0.111454
capuchin_mmu_eco1,synth_cells,49930
capuchin_mmu_eco1,timed_endpoints,74167
capuchin_mmu_eco1,wire_length_um,812521
capuchin_mmu_eco2,bench_bank0_miss_latency,7
capuchin_mmu_eco2,bench_bank1_miss_latency,7
capuchin_mmu_eco2,bench_bank2_miss_latency,7
capuchin_mmu_eco2,bench_bank3_miss_latency,7
capuchin_mmu_eco2,bench_cycles,34533
capuchin_mmu_eco2,bench_erat_hit_latency,3
capuchin_mmu_eco2,bench_lookups_per_kcycle,2000
capuchin_mmu_eco2,bench_lpid_sweep_cycles,260
capuchin_mmu_eco2,cell_area_um2,10238.3
capuchin_mmu_eco2,core_area_um2,59357.9
capuchin_mmu_eco2,die_area_um2,61524.9
capuchin_mmu_eco2,excepted_endpoints,0
capuchin_mmu_eco2,exceptions,1
capuchin_mmu_eco2,hold_slack_ns,0.007626
capuchin_mmu_eco2,period_ns,1.111
capuchin_mmu_eco2,power_mw,114.81
capuchin_mmu_eco2,setup_slack_ns,0.109543
capuchin_mmu_eco2,synth_cells,49930
capuchin_mmu_eco2,timed_endpoints,74167
capuchin_mmu_eco2,wire_length_um,813901
capuchin_mmu_eco3,bench_bank0_miss_latency,7
capuchin_mmu_eco3,bench_bank1_miss_latency,7
capuchin_mmu_eco3,bench_bank2_miss_latency,7
capuchin_mmu_eco3,bench_bank3_miss_latency,7
capuchin_mmu_eco3,bench_cycles,34533
capuchin_mmu_eco3,bench_erat_hit_latency,3
capuchin_mmu_eco3,bench_lookups_per_kcycle,2000
capuchin_mmu_eco3,bench_lpid_sweep_cycles,260
capuchin_mmu_eco3,cell_area_um2,10238.3
capuchin_mmu_eco3,core_area_um2,59357.9
capuchin_mmu_eco3,die_area_um2,61524.9
capuchin_mmu_eco3,excepted_endpoints,0
capuchin_mmu_eco3,exceptions,1
capuchin_mmu_eco3,hold_slack_ns,0.007626
capuchin_mmu_eco3,period_ns,1.111
capuchin_mmu_eco3,power_mw,114.81
capuchin_mmu_eco3,setup_slack_ns,0.109543
capuchin_mmu_eco3,synth_cells,50482
capuchin_mmu_eco3,timed_endpoints,74167
capuchin_mmu_eco3,wire_length_um,813963
capuchin_mmu_eco4,bench_bank0_miss_latency,7
capuchin_mmu_eco4,bench_bank1_miss_latency,7
capuchin_mmu_eco4,bench_bank2_miss_latency,7
capuchin_mmu_eco4,bench_bank3_miss_latency,7
capuchin_mmu_eco4,bench_cycles,34533
capuchin_mmu_eco4,bench_erat_hit_latency,3
capuchin_mmu_eco4,bench_lookups_per_kcycle,2000
capuchin_mmu_eco4,bench_lpid_sweep_cycles,260
capuchin_mmu_eco4,cell_area_um2,10238.3
capuchin_mmu_eco4,core_area_um2,59357.9
capuchin_mmu_eco4,die_area_um2,61524.9
capuchin_mmu_eco4,excepted_endpoints,0
capuchin_mmu_eco4,exceptions,1
capuchin_mmu_eco4,hold_slack_ns,0.007626
capuchin_mmu_eco4,period_ns,1.111
capuchin_mmu_eco4,power_mw,114.81
capuchin_mmu_eco4,setup_slack_ns,0.109543
capuchin_mmu_eco4,synth_cells,50482
capuchin_mmu_eco4,timed_endpoints,74167
capuchin_mmu_eco4,wire_length_um,813963
