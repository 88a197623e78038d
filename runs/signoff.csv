name,figure,value
lemongrass_ddp,bench_misaligned_rx_words,10406
lemongrass_ddp,bench_misaligned_stall_cycles,5757
lemongrass_ddp,bench_placement_latency_cycles,14
lemongrass_ddp,bench_rx_stall_cycles,0
lemongrass_ddp,bench_rx_words,15408
lemongrass_ddp,bench_short_pdu_stall_cycles,0
lemongrass_ddp,cell_area_um2,1.61549e+06
lemongrass_ddp,core_area_um2,4.05859e+06
lemongrass_ddp,die_area_um2,4.2336e+06
lemongrass_ddp,excepted_endpoints,2954
lemongrass_ddp,exceptions,10
lemongrass_ddp,hold_slack_ns,0.016343
lemongrass_ddp,max_delays_ns,8.51
lemongrass_ddp,period_ns,8.51
lemongrass_ddp,power_mw,79.7338
lemongrass_ddp,setup_slack_ns,-0.510904
lemongrass_ddp,synth_cells,62708
lemongrass_ddp,timed_endpoints,47597
lemongrass_ddp,wire_length_um,6.72682e+06
