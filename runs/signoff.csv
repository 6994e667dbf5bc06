name,figure,value
array,bench_cycles,18588
array,bench_link_rate_pct,100
array,bench_mul_busy_pct,100
array,bench_steady_end_ns,16890.5
array,bench_steady_start_ns,1802.55
array,cell_area_um2,3370.75
array,core_area_um2,146560
array,die_area_um2,146872
array,excepted_endpoints,1200
array,exceptions,14
array,hold_slack_ns,0.003344
array,max_delays_ns,0.943
array,period_ns,0.943
array,power_mw,182.959
array,setup_slack_ns,0.01404
array,synth_cells,13471
array,timed_endpoints,25144
array,wire_length_um,186925
array_first_set,bench_cycles,18588
array_first_set,bench_link_rate_pct,100
array_first_set,bench_mul_busy_pct,100
array_first_set,bench_steady_end_ns,16890.5
array_first_set,bench_steady_start_ns,1802.55
array_first_set,cell_area_um2,3457.34
array_first_set,core_area_um2,146560
array_first_set,die_area_um2,146872
array_first_set,excepted_endpoints,1200
array_first_set,exceptions,14
array_first_set,hold_slack_ns,0.003231
array_first_set,max_delays_ns,0.943
array_first_set,period_ns,0.943
array_first_set,power_mw,179.685
array_first_set,setup_slack_ns,-0.009008
array_first_set,synth_cells,13431
array_first_set,timed_endpoints,25192
array_first_set,wire_length_um,187531
tile,bench_cycles,18588
tile,bench_link_rate_pct,100
tile,bench_mul_busy_pct,100
tile,bench_steady_end_ns,16890.5
tile,bench_steady_start_ns,1802.55
tile,cell_area_um2,8236.48
tile,core_area_um2,13985.4
tile,die_area_um2,14501
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.003981
tile,period_ns,0.943
tile,power_mw,22.0236
tile,setup_slack_ns,0.006991
tile,synth_cells,54475
tile,timed_endpoints,34104
tile,wire_length_um,342902
tile_packet_discard,bench_cycles,18588
tile_packet_discard,bench_link_rate_pct,100
tile_packet_discard,bench_mul_busy_pct,100
tile_packet_discard,bench_steady_end_ns,16890.5
tile_packet_discard,bench_steady_start_ns,1802.55
tile_packet_discard,cell_area_um2,8023.4
tile_packet_discard,core_area_um2,13985.4
tile_packet_discard,die_area_um2,14501
tile_packet_discard,excepted_endpoints,0
tile_packet_discard,exceptions,2
tile_packet_discard,hold_slack_ns,0.005024
tile_packet_discard,period_ns,0.943
tile_packet_discard,power_mw,21.7085
tile_packet_discard,setup_slack_ns,0.006537
tile_packet_discard,synth_cells,53212
tile_packet_discard,timed_endpoints,33650
tile_packet_discard,wire_length_um,328616
tile_packet_discard_array,bench_cycles,18588
tile_packet_discard_array,bench_link_rate_pct,100
tile_packet_discard_array,bench_mul_busy_pct,100
tile_packet_discard_array,bench_steady_end_ns,16890.5
tile_packet_discard_array,bench_steady_start_ns,1802.55
tile_packet_discard_array,cell_area_um2,3457.34
tile_packet_discard_array,core_area_um2,146560
tile_packet_discard_array,die_area_um2,146872
tile_packet_discard_array,excepted_endpoints,1200
tile_packet_discard_array,exceptions,14
tile_packet_discard_array,hold_slack_ns,0.003217
tile_packet_discard_array,max_delays_ns,0.943
tile_packet_discard_array,period_ns,0.943
tile_packet_discard_array,power_mw,179.684
tile_packet_discard_array,setup_slack_ns,-0.00896
tile_packet_discard_array,synth_cells,13428
tile_packet_discard_array,timed_endpoints,25190
tile_packet_discard_array,wire_length_um,187366
