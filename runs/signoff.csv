name,figure,value
hailstone_bank,bench_back_to_back_four_pass,21
hailstone_bank,bench_beats_dropped_on_second_or_third_reset_edge,22
hailstone_bank,bench_beats_offered_at_reset_release,30
hailstone_bank,bench_beats_per_cycle,1
hailstone_bank,bench_broadcast_beats_per_cycle,1
hailstone_bank,bench_cycles,8325
hailstone_bank,bench_drain_refused_cycles,21
hailstone_bank,bench_drain_refused_cycles_alias,4
hailstone_bank,bench_flush_lines_per_cycle,1
hailstone_bank,bench_in_ready_edges_after_reset,4
hailstone_bank,bench_insert_latency_bound,5
hailstone_bank,bench_interleave_banks2_group2_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group2_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group2_hold62_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group2_hold62_overflows,0
hailstone_bank,bench_interleave_banks2_group2_hold65_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group2_hold65_overflows,0
hailstone_bank,bench_interleave_banks2_group3_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group3_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group3_hold64_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group3_hold64_overflows,0
hailstone_bank,bench_interleave_banks2_group3_hold68_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group3_hold68_overflows,0
hailstone_bank,bench_interleave_banks2_group4_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group4_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group4_hold65_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group4_hold65_overflows,0
hailstone_bank,bench_interleave_banks2_group4_hold70_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group4_hold70_overflows,0
hailstone_bank,bench_interleave_banks2_group5_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group5_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group5_hold66_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group5_hold66_overflows,0
hailstone_bank,bench_interleave_banks2_group5_hold73_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group5_hold73_overflows,0
hailstone_bank,bench_interleave_banks2_group6_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group6_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group6_hold68_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group6_hold68_overflows,0
hailstone_bank,bench_interleave_banks2_group6_hold76_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group6_hold76_overflows,0
hailstone_bank,bench_interleave_banks2_group7_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group7_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group7_hold69_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group7_hold69_overflows,0
hailstone_bank,bench_interleave_banks2_group7_hold78_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group7_hold78_overflows,0
hailstone_bank,bench_interleave_banks2_group8_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group8_hold60_overflows,0
hailstone_bank,bench_interleave_banks2_group8_hold70_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group8_hold70_overflows,0
hailstone_bank,bench_interleave_banks2_group8_hold81_beats_per_cycle,1
hailstone_bank,bench_interleave_banks2_group8_hold81_overflows,0
hailstone_bank,bench_interleave_banks4_group2_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group2_hold60_overflows,0
hailstone_bank,bench_interleave_banks4_group2_hold62_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group2_hold62_overflows,0
hailstone_bank,bench_interleave_banks4_group2_hold65_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group2_hold65_overflows,0
hailstone_bank,bench_interleave_banks4_group3_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group3_hold60_overflows,0
hailstone_bank,bench_interleave_banks4_group3_hold64_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group3_hold64_overflows,0
hailstone_bank,bench_interleave_banks4_group3_hold68_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group3_hold68_overflows,0
hailstone_bank,bench_interleave_banks4_group4_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group4_hold60_overflows,0
hailstone_bank,bench_interleave_banks4_group4_hold65_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group4_hold65_overflows,0
hailstone_bank,bench_interleave_banks4_group4_hold70_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group4_hold70_overflows,0
hailstone_bank,bench_interleave_banks4_group5_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group5_hold60_overflows,0
hailstone_bank,bench_interleave_banks4_group5_hold66_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group5_hold66_overflows,0
hailstone_bank,bench_interleave_banks4_group5_hold73_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group5_hold73_overflows,0
hailstone_bank,bench_interleave_banks4_group6_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group6_hold60_overflows,0
hailstone_bank,bench_interleave_banks4_group6_hold68_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group6_hold68_overflows,0
hailstone_bank,bench_interleave_banks4_group6_hold76_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group6_hold76_overflows,0
hailstone_bank,bench_interleave_banks4_group7_hold60_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group7_hold60_overflows,0
hailstone_bank,bench_interleave_banks4_group7_hold69_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group7_hold69_overflows,0
hailstone_bank,bench_interleave_banks4_group7_hold78_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group7_hold78_overflows,0
hailstone_bank,bench_interleave_banks4_group8_hold60_beats_per_cycle,0.983
hailstone_bank,bench_interleave_banks4_group8_hold60_overflows,3
hailstone_bank,bench_interleave_banks4_group8_hold70_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group8_hold70_overflows,0
hailstone_bank,bench_interleave_banks4_group8_hold81_beats_per_cycle,1
hailstone_bank,bench_interleave_banks4_group8_hold81_overflows,0
hailstone_bank,bench_interleaved_beats_per_cycle,1
hailstone_bank,bench_interleaved_overflows,0
hailstone_bank,bench_lines_left_during_flush,80
hailstone_bank,bench_lines_taken_on_second_or_third_reset_edge,37
hailstone_bank,bench_live_lines_in_stall,382
hailstone_bank,bench_merges,13830
hailstone_bank,bench_overflow_count,14
hailstone_bank,bench_overflows,0
hailstone_bank,bench_reads_acknowledged_in_core_reset,1
hailstone_bank,bench_reads_served_after_core_reset,6
hailstone_bank,bench_reads_served_before_core_reset,10
hailstone_bank,bench_requests,4610
hailstone_bank,bench_same_way_drain_first,12
hailstone_bank,bench_same_way_insert_first,6
hailstone_bank,bench_signature_alias_trials,4
hailstone_bank,bench_starved_drain_offer_cycles,73
hailstone_bank,bench_victim_drain_before_merge,33
hailstone_bank,bench_victim_entries,24
hailstone_bank,bench_victim_found_again_trials,8
hailstone_bank,bench_victim_merge_before_drain,23
hailstone_bank,bench_victims,37
hailstone_bank,bench_ways_filled,512
hailstone_bank,bench_writes_acknowledged_in_core_reset,1
hailstone_bank,cell_area_um2,5449.83
hailstone_bank,core_area_um2,10387.1
hailstone_bank,die_area_um2,10503.1
hailstone_bank,excepted_endpoints,0
hailstone_bank,exceptions,2
hailstone_bank,hold_slack_ns,0.009207
hailstone_bank,period_ns,1
hailstone_bank,placed_cells_without_spares,25082
hailstone_bank,power_mw,29.7806
hailstone_bank,setup_slack_ns,0.159968
hailstone_bank,synth_cells,21236
hailstone_bank,timed_endpoints,40220
hailstone_bank,wire_length_um,208049
hailstone_bank_1100,bench_back_to_back_four_pass,21
hailstone_bank_1100,bench_beats_dropped_on_second_or_third_reset_edge,31
hailstone_bank_1100,bench_beats_offered_at_reset_release,30
hailstone_bank_1100,bench_beats_per_cycle,1
hailstone_bank_1100,bench_broadcast_beats_per_cycle,1
hailstone_bank_1100,bench_cycles,8389
hailstone_bank_1100,bench_drain_refused_cycles,21
hailstone_bank_1100,bench_drain_refused_cycles_alias,4
hailstone_bank_1100,bench_flush_lines_per_cycle,1
hailstone_bank_1100,bench_in_ready_edges_after_reset,4
hailstone_bank_1100,bench_insert_latency_bound,5
hailstone_bank_1100,bench_interleave_banks2_group2_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group2_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group2_hold62_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group2_hold62_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group2_hold65_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group2_hold65_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group3_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group3_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group3_hold64_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group3_hold64_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group3_hold68_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group3_hold68_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group4_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group4_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group4_hold65_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group4_hold65_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group4_hold70_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group4_hold70_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group5_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group5_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group5_hold66_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group5_hold66_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group5_hold73_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group5_hold73_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group6_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group6_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group6_hold68_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group6_hold68_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group6_hold76_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group6_hold76_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group7_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group7_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group7_hold69_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group7_hold69_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group7_hold78_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group7_hold78_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group8_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group8_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group8_hold70_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group8_hold70_overflows,0
hailstone_bank_1100,bench_interleave_banks2_group8_hold81_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks2_group8_hold81_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group2_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group2_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group2_hold62_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group2_hold62_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group2_hold65_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group2_hold65_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group3_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group3_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group3_hold64_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group3_hold64_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group3_hold68_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group3_hold68_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group4_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group4_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group4_hold65_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group4_hold65_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group4_hold70_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group4_hold70_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group5_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group5_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group5_hold66_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group5_hold66_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group5_hold73_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group5_hold73_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group6_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group6_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group6_hold68_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group6_hold68_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group6_hold76_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group6_hold76_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group7_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group7_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group7_hold69_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group7_hold69_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group7_hold78_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group7_hold78_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group8_hold60_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group8_hold60_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group8_hold70_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group8_hold70_overflows,0
hailstone_bank_1100,bench_interleave_banks4_group8_hold81_beats_per_cycle,1
hailstone_bank_1100,bench_interleave_banks4_group8_hold81_overflows,0
hailstone_bank_1100,bench_interleaved_beats_per_cycle,1
hailstone_bank_1100,bench_interleaved_overflows,0
hailstone_bank_1100,bench_lines_left_during_flush,88
hailstone_bank_1100,bench_lines_taken_on_second_or_third_reset_edge,49
hailstone_bank_1100,bench_live_lines_in_stall,382
hailstone_bank_1100,bench_merges,13830
hailstone_bank_1100,bench_overflow_count,14
hailstone_bank_1100,bench_overflows,0
hailstone_bank_1100,bench_reads_acknowledged_in_core_reset,1
hailstone_bank_1100,bench_reads_served_after_core_reset,6
hailstone_bank_1100,bench_reads_served_before_core_reset,10
hailstone_bank_1100,bench_requests,4610
hailstone_bank_1100,bench_same_way_drain_first,12
hailstone_bank_1100,bench_same_way_insert_first,6
hailstone_bank_1100,bench_signature_alias_trials,4
hailstone_bank_1100,bench_starved_drain_offer_cycles,73
hailstone_bank_1100,bench_victim_drain_before_merge,33
hailstone_bank_1100,bench_victim_entries,24
hailstone_bank_1100,bench_victim_found_again_trials,8
hailstone_bank_1100,bench_victim_merge_before_drain,23
hailstone_bank_1100,bench_victims,37
hailstone_bank_1100,bench_ways_filled,512
hailstone_bank_1100,bench_writes_acknowledged_in_core_reset,1
hailstone_bank_1100,cell_area_um2,5449.83
hailstone_bank_1100,core_area_um2,10387.1
hailstone_bank_1100,die_area_um2,10503.1
hailstone_bank_1100,excepted_endpoints,0
hailstone_bank_1100,exceptions,2
hailstone_bank_1100,hold_slack_ns,0.009207
hailstone_bank_1100,period_ns,0.909
hailstone_bank_1100,placed_cells_without_spares,25082
hailstone_bank_1100,power_mw,31.7871
hailstone_bank_1100,setup_slack_ns,0.076517
hailstone_bank_1100,synth_cells,21236
hailstone_bank_1100,timed_endpoints,40220
hailstone_bank_1100,wire_length_um,208049
hailstone_ct,bench_back_to_back_four_pass,21
hailstone_ct,bench_beats_dropped_on_second_or_third_reset_edge,22
hailstone_ct,bench_beats_offered_at_reset_release,30
hailstone_ct,bench_beats_per_cycle,1
hailstone_ct,bench_broadcast_beats_per_cycle,1
hailstone_ct,bench_cycles,8325
hailstone_ct,bench_divergent_beats_per_cycle,0.127
hailstone_ct,bench_divergent_overflows,836
hailstone_ct,bench_divergent_victims,1472
hailstone_ct,bench_drain_refused_cycles,21
hailstone_ct,bench_drain_refused_cycles_alias,4
hailstone_ct,bench_flush_lines_per_cycle,1
hailstone_ct,bench_fold_buckets_reached,64
hailstone_ct,bench_fold_signature_alias_cycles,4
hailstone_ct,bench_in_ready_edges_after_reset,4
hailstone_ct,bench_insert_latency_bound,5
hailstone_ct,bench_interleave_banks2_group2_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group2_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group2_hold62_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group2_hold62_overflows,0
hailstone_ct,bench_interleave_banks2_group2_hold65_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group2_hold65_overflows,0
hailstone_ct,bench_interleave_banks2_group3_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group3_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group3_hold64_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group3_hold64_overflows,0
hailstone_ct,bench_interleave_banks2_group3_hold68_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group3_hold68_overflows,0
hailstone_ct,bench_interleave_banks2_group4_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group4_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group4_hold65_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group4_hold65_overflows,0
hailstone_ct,bench_interleave_banks2_group4_hold70_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group4_hold70_overflows,0
hailstone_ct,bench_interleave_banks2_group5_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group5_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group5_hold66_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group5_hold66_overflows,0
hailstone_ct,bench_interleave_banks2_group5_hold73_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group5_hold73_overflows,0
hailstone_ct,bench_interleave_banks2_group6_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group6_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group6_hold68_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group6_hold68_overflows,0
hailstone_ct,bench_interleave_banks2_group6_hold76_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group6_hold76_overflows,0
hailstone_ct,bench_interleave_banks2_group7_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group7_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group7_hold69_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group7_hold69_overflows,0
hailstone_ct,bench_interleave_banks2_group7_hold78_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group7_hold78_overflows,0
hailstone_ct,bench_interleave_banks2_group8_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group8_hold60_overflows,0
hailstone_ct,bench_interleave_banks2_group8_hold70_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group8_hold70_overflows,0
hailstone_ct,bench_interleave_banks2_group8_hold81_beats_per_cycle,1
hailstone_ct,bench_interleave_banks2_group8_hold81_overflows,0
hailstone_ct,bench_interleave_banks4_group2_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group2_hold60_overflows,0
hailstone_ct,bench_interleave_banks4_group2_hold62_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group2_hold62_overflows,0
hailstone_ct,bench_interleave_banks4_group2_hold65_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group2_hold65_overflows,0
hailstone_ct,bench_interleave_banks4_group3_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group3_hold60_overflows,0
hailstone_ct,bench_interleave_banks4_group3_hold64_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group3_hold64_overflows,0
hailstone_ct,bench_interleave_banks4_group3_hold68_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group3_hold68_overflows,0
hailstone_ct,bench_interleave_banks4_group4_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group4_hold60_overflows,0
hailstone_ct,bench_interleave_banks4_group4_hold65_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group4_hold65_overflows,0
hailstone_ct,bench_interleave_banks4_group4_hold70_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group4_hold70_overflows,0
hailstone_ct,bench_interleave_banks4_group5_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group5_hold60_overflows,0
hailstone_ct,bench_interleave_banks4_group5_hold66_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group5_hold66_overflows,0
hailstone_ct,bench_interleave_banks4_group5_hold73_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group5_hold73_overflows,0
hailstone_ct,bench_interleave_banks4_group6_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group6_hold60_overflows,0
hailstone_ct,bench_interleave_banks4_group6_hold68_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group6_hold68_overflows,0
hailstone_ct,bench_interleave_banks4_group6_hold76_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group6_hold76_overflows,0
hailstone_ct,bench_interleave_banks4_group7_hold60_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group7_hold60_overflows,0
hailstone_ct,bench_interleave_banks4_group7_hold69_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group7_hold69_overflows,0
hailstone_ct,bench_interleave_banks4_group7_hold78_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group7_hold78_overflows,0
hailstone_ct,bench_interleave_banks4_group8_hold60_beats_per_cycle,0.995
hailstone_ct,bench_interleave_banks4_group8_hold60_overflows,2
hailstone_ct,bench_interleave_banks4_group8_hold70_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group8_hold70_overflows,0
hailstone_ct,bench_interleave_banks4_group8_hold81_beats_per_cycle,1
hailstone_ct,bench_interleave_banks4_group8_hold81_overflows,0
hailstone_ct,bench_interleaved_beats_per_cycle,1
hailstone_ct,bench_interleaved_overflows,0
hailstone_ct,bench_lines_left_during_flush,80
hailstone_ct,bench_lines_taken_on_second_or_third_reset_edge,37
hailstone_ct,bench_live_lines_in_stall,382
hailstone_ct,bench_merges,13830
hailstone_ct,bench_overflow_count,14
hailstone_ct,bench_overflows,0
hailstone_ct,bench_reads_acknowledged_in_core_reset,1
hailstone_ct,bench_reads_served_after_core_reset,6
hailstone_ct,bench_reads_served_before_core_reset,10
hailstone_ct,bench_requests,4610
hailstone_ct,bench_same_way_drain_first,12
hailstone_ct,bench_same_way_insert_first,6
hailstone_ct,bench_signature_alias_trials,4
hailstone_ct,bench_starved_drain_offer_cycles,73
hailstone_ct,bench_victim_drain_before_merge,33
hailstone_ct,bench_victim_entries,24
hailstone_ct,bench_victim_found_again_trials,8
hailstone_ct,bench_victim_merge_before_drain,23
hailstone_ct,bench_victims,37
hailstone_ct,bench_ways_filled,512
hailstone_ct,bench_writes_acknowledged_in_core_reset,1
hailstone_ct,cell_area_um2,3502.84
hailstone_ct,core_area_um2,53628.7
hailstone_ct,die_area_um2,53905.2
hailstone_ct,excepted_endpoints,1092
hailstone_ct,exceptions,8
hailstone_ct,hold_slack_ns,0.010439
hailstone_ct,max_delays_ns,1
hailstone_ct,period_ns,1
hailstone_ct,placed_cells_without_spares,20708
hailstone_ct,power_mw,125.363
hailstone_ct,setup_slack_ns,0.134539
hailstone_ct,synth_cells,15439
hailstone_ct,timed_endpoints,22192
hailstone_ct,wire_length_um,195089
hailstone_ct_1100,bench_back_to_back_four_pass,21
hailstone_ct_1100,bench_beats_dropped_on_second_or_third_reset_edge,31
hailstone_ct_1100,bench_beats_offered_at_reset_release,30
hailstone_ct_1100,bench_beats_per_cycle,1
hailstone_ct_1100,bench_broadcast_beats_per_cycle,1
hailstone_ct_1100,bench_cycles,8389
hailstone_ct_1100,bench_divergent_beats_per_cycle,0.127
hailstone_ct_1100,bench_divergent_overflows,836
hailstone_ct_1100,bench_divergent_victims,1472
hailstone_ct_1100,bench_drain_refused_cycles,21
hailstone_ct_1100,bench_drain_refused_cycles_alias,4
hailstone_ct_1100,bench_flush_lines_per_cycle,1
hailstone_ct_1100,bench_fold_buckets_reached,64
hailstone_ct_1100,bench_fold_signature_alias_cycles,4
hailstone_ct_1100,bench_in_ready_edges_after_reset,4
hailstone_ct_1100,bench_insert_latency_bound,5
hailstone_ct_1100,bench_interleave_banks2_group2_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group2_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group2_hold62_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group2_hold62_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group2_hold65_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group2_hold65_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group3_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group3_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group3_hold64_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group3_hold64_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group3_hold68_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group3_hold68_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group4_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group4_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group4_hold65_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group4_hold65_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group4_hold70_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group4_hold70_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group5_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group5_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group5_hold66_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group5_hold66_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group5_hold73_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group5_hold73_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group6_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group6_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group6_hold68_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group6_hold68_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group6_hold76_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group6_hold76_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group7_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group7_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group7_hold69_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group7_hold69_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group7_hold78_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group7_hold78_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group8_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group8_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group8_hold70_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group8_hold70_overflows,0
hailstone_ct_1100,bench_interleave_banks2_group8_hold81_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks2_group8_hold81_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group2_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group2_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group2_hold62_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group2_hold62_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group2_hold65_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group2_hold65_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group3_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group3_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group3_hold64_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group3_hold64_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group3_hold68_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group3_hold68_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group4_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group4_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group4_hold65_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group4_hold65_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group4_hold70_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group4_hold70_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group5_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group5_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group5_hold66_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group5_hold66_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group5_hold73_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group5_hold73_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group6_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group6_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group6_hold68_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group6_hold68_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group6_hold76_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group6_hold76_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group7_hold60_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group7_hold60_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group7_hold69_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group7_hold69_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group7_hold78_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group7_hold78_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group8_hold60_beats_per_cycle,0.995
hailstone_ct_1100,bench_interleave_banks4_group8_hold60_overflows,2
hailstone_ct_1100,bench_interleave_banks4_group8_hold70_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group8_hold70_overflows,0
hailstone_ct_1100,bench_interleave_banks4_group8_hold81_beats_per_cycle,1
hailstone_ct_1100,bench_interleave_banks4_group8_hold81_overflows,0
hailstone_ct_1100,bench_interleaved_beats_per_cycle,1
hailstone_ct_1100,bench_interleaved_overflows,0
hailstone_ct_1100,bench_lines_left_during_flush,88
hailstone_ct_1100,bench_lines_taken_on_second_or_third_reset_edge,49
hailstone_ct_1100,bench_live_lines_in_stall,382
hailstone_ct_1100,bench_merges,13830
hailstone_ct_1100,bench_overflow_count,14
hailstone_ct_1100,bench_overflows,0
hailstone_ct_1100,bench_reads_acknowledged_in_core_reset,1
hailstone_ct_1100,bench_reads_served_after_core_reset,6
hailstone_ct_1100,bench_reads_served_before_core_reset,10
hailstone_ct_1100,bench_requests,4610
hailstone_ct_1100,bench_same_way_drain_first,12
hailstone_ct_1100,bench_same_way_insert_first,6
hailstone_ct_1100,bench_signature_alias_trials,4
hailstone_ct_1100,bench_starved_drain_offer_cycles,73
hailstone_ct_1100,bench_victim_drain_before_merge,33
hailstone_ct_1100,bench_victim_entries,24
hailstone_ct_1100,bench_victim_found_again_trials,8
hailstone_ct_1100,bench_victim_merge_before_drain,23
hailstone_ct_1100,bench_victims,37
hailstone_ct_1100,bench_ways_filled,512
hailstone_ct_1100,bench_writes_acknowledged_in_core_reset,1
hailstone_ct_1100,cell_area_um2,3502.84
hailstone_ct_1100,core_area_um2,53628.7
hailstone_ct_1100,die_area_um2,53905.2
hailstone_ct_1100,excepted_endpoints,1092
hailstone_ct_1100,exceptions,8
hailstone_ct_1100,hold_slack_ns,0.010439
hailstone_ct_1100,max_delays_ns,0.909
hailstone_ct_1100,period_ns,0.909
hailstone_ct_1100,placed_cells_without_spares,20708
hailstone_ct_1100,power_mw,133.974
hailstone_ct_1100,setup_slack_ns,0.043539
hailstone_ct_1100,synth_cells,15439
hailstone_ct_1100,timed_endpoints,22192
hailstone_ct_1100,wire_length_um,195089
