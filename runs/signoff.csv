name,figure,value
lemongrass_ddp,bench_aligned_rx_words,10014
lemongrass_ddp,bench_aligned_stall_cycles,0
lemongrass_ddp,bench_misaligned_rx_words,10406
lemongrass_ddp,bench_misaligned_stall_cycles,5688
lemongrass_ddp,bench_placement_latency_cycles,14
lemongrass_ddp,bench_rx_stall_cycles,0
lemongrass_ddp,bench_rx_words,15408
lemongrass_ddp,bench_segment_latency_cycles,14
lemongrass_ddp,bench_short_dataout_rx_words,2827
lemongrass_ddp,bench_short_dataout_stall_cycles,682
lemongrass_ddp,bench_short_pdu_stall_cycles,0
lemongrass_ddp,cell_area_um2,1.6142e+06
lemongrass_ddp,core_area_um2,4.05859e+06
lemongrass_ddp,die_area_um2,4.2336e+06
lemongrass_ddp,excepted_endpoints,2976
lemongrass_ddp,exceptions,10
lemongrass_ddp,hold_slack_ns,0.000867
lemongrass_ddp,max_delays_ns,8.51
lemongrass_ddp,period_ns,8.51
lemongrass_ddp,power_mw,54.5541
lemongrass_ddp,setup_slack_ns,0.087526
lemongrass_ddp,synth_cells,65710
lemongrass_ddp,timed_endpoints,50608
lemongrass_ddp,wire_length_um,7.00264e+06
lemongrass_ddp_eco_a,bench_misaligned_rx_words,10406
lemongrass_ddp_eco_a,bench_misaligned_stall_cycles,5757
lemongrass_ddp_eco_a,bench_placement_latency_cycles,14
lemongrass_ddp_eco_a,bench_rx_stall_cycles,0
lemongrass_ddp_eco_a,bench_rx_words,15408
lemongrass_ddp_eco_a,bench_short_pdu_stall_cycles,0
lemongrass_ddp_eco_a,cell_area_um2,1.6199e+06
lemongrass_ddp_eco_a,cells_moved_pct,0.0364214
lemongrass_ddp_eco_a,core_area_um2,4.05859e+06
lemongrass_ddp_eco_a,die_area_um2,4.2336e+06
lemongrass_ddp_eco_a,excepted_endpoints,2970
lemongrass_ddp_eco_a,exceptions,10
lemongrass_ddp_eco_a,hold_slack_ns,0.016203
lemongrass_ddp_eco_a,max_delays_ns,8.51
lemongrass_ddp_eco_a,period_ns,8.51
lemongrass_ddp_eco_a,power_mw,80.3801
lemongrass_ddp_eco_a,setup_slack_ns,0.043995
lemongrass_ddp_eco_a,synth_cells,61978
lemongrass_ddp_eco_a,timed_endpoints,48041
lemongrass_ddp_eco_a,wire_length_um,6.8498e+06
lemongrass_ddp_eco_b,bench_marker_compares_before_pdu,170
lemongrass_ddp_eco_b,bench_marker_compares_data,372
lemongrass_ddp_eco_b,bench_marker_compares_digest,35
lemongrass_ddp_eco_b,bench_marker_mismatches,178
lemongrass_ddp_eco_b,bench_misaligned_rx_words,10406
lemongrass_ddp_eco_b,bench_misaligned_stall_cycles,5757
lemongrass_ddp_eco_b,bench_placement_latency_cycles,14
lemongrass_ddp_eco_b,bench_rx_stall_cycles,0
lemongrass_ddp_eco_b,bench_rx_words,15408
lemongrass_ddp_eco_b,bench_short_pdu_stall_cycles,0
lemongrass_ddp_eco_b,cell_area_um2,1.62248e+06
lemongrass_ddp_eco_b,cells_moved_pct,0
lemongrass_ddp_eco_b,core_area_um2,4.05859e+06
lemongrass_ddp_eco_b,die_area_um2,4.2336e+06
lemongrass_ddp_eco_b,excepted_endpoints,2976
lemongrass_ddp_eco_b,exceptions,10
lemongrass_ddp_eco_b,hold_slack_ns,0.014934
lemongrass_ddp_eco_b,max_delays_ns,8.51
lemongrass_ddp_eco_b,period_ns,8.51
lemongrass_ddp_eco_b,power_mw,79.4625
lemongrass_ddp_eco_b,setup_slack_ns,0.009083
lemongrass_ddp_eco_b,synth_cells,63137
lemongrass_ddp_eco_b,timed_endpoints,47775
lemongrass_ddp_eco_b,wire_length_um,6.77783e+06
lemongrass_ddp_revb,bench_aligned_rx_words,10014
lemongrass_ddp_revb,bench_aligned_stall_cycles,0
lemongrass_ddp_revb,bench_marker_compares_before_pdu,170
lemongrass_ddp_revb,bench_marker_compares_data,372
lemongrass_ddp_revb,bench_marker_compares_digest,35
lemongrass_ddp_revb,bench_marker_mismatches,178
lemongrass_ddp_revb,bench_misaligned_rx_words,10406
lemongrass_ddp_revb,bench_misaligned_stall_cycles,5688
lemongrass_ddp_revb,bench_placement_latency_cycles,14
lemongrass_ddp_revb,bench_rx_stall_cycles,0
lemongrass_ddp_revb,bench_rx_words,15408
lemongrass_ddp_revb,bench_segment_latency_cycles,14
lemongrass_ddp_revb,bench_short_dataout_rx_words,2827
lemongrass_ddp_revb,bench_short_dataout_stall_cycles,0
lemongrass_ddp_revb,bench_short_pdu_stall_cycles,0
lemongrass_ddp_revb,cell_area_um2,1.62059e+06
lemongrass_ddp_revb,cells_moved_pct,0.0458432
lemongrass_ddp_revb,core_area_um2,4.05859e+06
lemongrass_ddp_revb,die_area_um2,4.2336e+06
lemongrass_ddp_revb,excepted_endpoints,3014
lemongrass_ddp_revb,exceptions,10
lemongrass_ddp_revb,hold_slack_ns,0.001264
lemongrass_ddp_revb,max_delays_ns,8.51
lemongrass_ddp_revb,period_ns,8.51
lemongrass_ddp_revb,power_mw,55.1025
lemongrass_ddp_revb,setup_slack_ns,0.070788
lemongrass_ddp_revb,synth_cells,65301
lemongrass_ddp_revb,timed_endpoints,51230
lemongrass_ddp_revb,wire_length_um,7.19139e+06
