name,figure,value
turtledove_hdr,bench_frame_gap_cycles,1045
turtledove_hdr,bench_full_from_ns,15522.1
turtledove_hdr,bench_full_to_ns,248299
turtledove_hdr,bench_idle_from_ns,529955
turtledove_hdr,bench_idle_to_ns,549955
turtledove_hdr,bench_max_latency_cycles,17
turtledove_hdr,bench_partial_from_ns,257008
turtledove_hdr,bench_partial_to_ns,520746
turtledove_hdr,bench_pixels_per_cycle,2
turtledove_hdr,cell_area_um2,1.11276e+06
turtledove_hdr,core_area_um2,3.50774e+06
turtledove_hdr,die_area_um2,3.5909e+06
turtledove_hdr,excepted_endpoints,11676
turtledove_hdr,exceptions,19
turtledove_hdr,hold_slack_ns,0.132443
turtledove_hdr,max_delays_ns,8.333
turtledove_hdr,multicycles,3
turtledove_hdr,period_ns,8.333
turtledove_hdr,power_mw,68.9541
turtledove_hdr,setup_slack_ns,0.451087
turtledove_hdr,synth_cells,37647
turtledove_hdr,timed_endpoints,53079
turtledove_hdr,wire_length_um,3.82172e+06
turtledove_hdr_140,bench_frame_gap_cycles,1055
turtledove_hdr_140,bench_full_from_ns,15501.7
turtledove_hdr_140,bench_full_to_ns,218084
turtledove_hdr_140,bench_idle_from_ns,460584
turtledove_hdr_140,bench_idle_to_ns,480584
turtledove_hdr_140,bench_max_latency_cycles,17
turtledove_hdr_140,bench_partial_from_ns,225619
turtledove_hdr_140,bench_partial_to_ns,452621
turtledove_hdr_140,bench_pixels_per_cycle,2
turtledove_hdr_140,cell_area_um2,1.13344e+06
turtledove_hdr_140,core_area_um2,3.50541e+06
turtledove_hdr_140,die_area_um2,3.5867e+06
turtledove_hdr_140,excepted_endpoints,11676
turtledove_hdr_140,exceptions,19
turtledove_hdr_140,hold_slack_ns,0.141172
turtledove_hdr_140,max_delays_ns,7.142
turtledove_hdr_140,multicycles,3
turtledove_hdr_140,period_ns,7.142
turtledove_hdr_140,power_mw,79.3808
turtledove_hdr_140,setup_slack_ns,0.456309
turtledove_hdr_140,synth_cells,38731
turtledove_hdr_140,timed_endpoints,53357
turtledove_hdr_140,wire_length_um,3.77812e+06
turtledove_hdr_4k,bench_frame_gap_cycles,1429
turtledove_hdr_4k,bench_full_from_ns,15522.1
turtledove_hdr_4k,bench_full_to_ns,737946
turtledove_hdr_4k,bench_idle_from_ns,1.05686e+06
turtledove_hdr_4k,bench_idle_to_ns,1.07686e+06
turtledove_hdr_4k,bench_max_latency_cycles,17
turtledove_hdr_4k,bench_partial_from_ns,749856
turtledove_hdr_4k,bench_partial_to_ns,1.03859e+06
turtledove_hdr_4k,bench_pixels_per_cycle,2
turtledove_hdr_4k,cell_area_um2,1.12959e+06
turtledove_hdr_4k,core_area_um2,4.66979e+06
turtledove_hdr_4k,die_area_um2,4.76567e+06
turtledove_hdr_4k,excepted_endpoints,11688
turtledove_hdr_4k,exceptions,19
turtledove_hdr_4k,hold_slack_ns,0.136075
turtledove_hdr_4k,max_delays_ns,8.333
turtledove_hdr_4k,multicycles,3
turtledove_hdr_4k,period_ns,8.333
turtledove_hdr_4k,power_mw,77.967
turtledove_hdr_4k,setup_slack_ns,0.492977
turtledove_hdr_4k,synth_cells,37795
turtledove_hdr_4k,timed_endpoints,53239
turtledove_hdr_4k,wire_length_um,3.8753e+06
