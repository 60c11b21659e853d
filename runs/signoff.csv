name,figure,value
mayon_mmu,bench_cycles,18966
mayon_mmu,bench_fill_slots_lost,109
mayon_mmu,bench_fills_written,580
mayon_mmu,bench_hit_latency_cycles,5
mayon_mmu,bench_hit_lookups_per_cycle,2
mayon_mmu,bench_lookup_slots_per_fill,0.156
mayon_mmu,bench_prefetch_hits_after_predictor_reset,56
mayon_mmu,bench_prefetch_hits_downward_first_8_lines,9
mayon_mmu,bench_prefetch_hits_downward_last_8_lines,34
mayon_mmu,bench_prefetch_hits_upward,280
mayon_mmu,bench_prefetch_hits_upward_after_training,9
mayon_mmu,cell_area_um2,15859.4
mayon_mmu,core_area_um2,72241.3
mayon_mmu,die_area_um2,73811.2
mayon_mmu,excepted_endpoints,0
mayon_mmu,exceptions,4
mayon_mmu,hold_slack_ns,0.011722
mayon_mmu,period_ns,0.952
mayon_mmu,power_mw,196.347
mayon_mmu,setup_slack_ns,0.040453
mayon_mmu,synth_cells,78467
mayon_mmu,timed_endpoints,80632
mayon_mmu,wire_length_um,1.57221e+06
mayon_mmu_b,bench_cycles,18964
mayon_mmu_b,bench_fill_slots_lost,123
mayon_mmu_b,bench_fills_written,482
mayon_mmu_b,bench_hit_latency_cycles,5
mayon_mmu_b,bench_hit_lookups_per_cycle,2
mayon_mmu_b,bench_lookup_slots_per_fill,0.203
mayon_mmu_b,bench_prefetch_hits_after_predictor_reset,56
mayon_mmu_b,bench_prefetch_hits_downward_first_8_lines,9
mayon_mmu_b,bench_prefetch_hits_downward_last_8_lines,34
mayon_mmu_b,bench_prefetch_hits_upward,280
mayon_mmu_b,bench_prefetch_hits_upward_after_training,9
mayon_mmu_b,cell_area_um2,15867.7
mayon_mmu_b,core_area_um2,72241.3
mayon_mmu_b,die_area_um2,73811.2
mayon_mmu_b,excepted_endpoints,0
mayon_mmu_b,exceptions,4
mayon_mmu_b,hold_slack_ns,0.011291
mayon_mmu_b,period_ns,0.952
mayon_mmu_b,power_mw,195.727
mayon_mmu_b,setup_slack_ns,0.005237
mayon_mmu_b,synth_cells,77738
mayon_mmu_b,timed_endpoints,80644
mayon_mmu_b,wire_length_um,1.57722e+06
