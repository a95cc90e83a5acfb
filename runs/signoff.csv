name,figure,value
hoiho_ctw,bench_eighth_segment_cycles,12
hoiho_ctw,bench_read_beats_pct,100
hoiho_ctw,bench_tile_cycles,1024
hoiho_ctw,cell_area_um2,6024.24
hoiho_ctw,core_area_um2,103315
hoiho_ctw,die_area_um2,103315
hoiho_ctw,excepted_endpoints,326
hoiho_ctw,exceptions,17
hoiho_ctw,hold_slack_ns,0.007689
hoiho_ctw,max_delays_ns,0.937
hoiho_ctw,period_ns,0.937
hoiho_ctw,power_mw,123.932
hoiho_ctw,setup_slack_ns,0.078938
hoiho_ctw,synth_cells,30340
hoiho_ctw,timed_endpoints,37535
hoiho_ctw,wire_length_um,428725
hoiho_ctw_a1,bench_eighth_segment_cycles,12
hoiho_ctw_a1,bench_read_beats_pct,100
hoiho_ctw_a1,bench_tile_cycles,1024
hoiho_ctw_a1,cell_area_um2,6024.24
hoiho_ctw_a1,core_area_um2,103315
hoiho_ctw_a1,die_area_um2,103315
hoiho_ctw_a1,excepted_endpoints,326
hoiho_ctw_a1,exceptions,17
hoiho_ctw_a1,hold_slack_ns,0.007699
hoiho_ctw_a1,max_delays_ns,0.937
hoiho_ctw_a1,period_ns,0.937
hoiho_ctw_a1,power_mw,123.933
hoiho_ctw_a1,setup_slack_ns,0.079453
hoiho_ctw_a1,synth_cells,30265
hoiho_ctw_a1,timed_endpoints,37541
hoiho_ctw_a1,wire_length_um,429868
hoiho_ctw_b0,bench_eighth_segment_cycles,12
hoiho_ctw_b0,bench_read_beats_pct,100
hoiho_ctw_b0,bench_tile_cycles,1024
hoiho_ctw_b0,cell_area_um2,6257.71
hoiho_ctw_b0,core_area_um2,103315
hoiho_ctw_b0,die_area_um2,103315
hoiho_ctw_b0,excepted_endpoints,326
hoiho_ctw_b0,exceptions,17
hoiho_ctw_b0,hold_slack_ns,0.007065
hoiho_ctw_b0,max_delays_ns,0.833
hoiho_ctw_b0,period_ns,0.833
hoiho_ctw_b0,power_mw,139.312
hoiho_ctw_b0,setup_slack_ns,0.039602
hoiho_ctw_b0,synth_cells,30761
hoiho_ctw_b0,timed_endpoints,38625
hoiho_ctw_b0,wire_length_um,426364
hoiho_ctw_c0,bench_eighth_segment_cycles,12
hoiho_ctw_c0,bench_read_beats_pct,100
hoiho_ctw_c0,bench_tile_cycles,1024
hoiho_ctw_c0,cell_area_um2,6120.09
hoiho_ctw_c0,core_area_um2,70249.1
hoiho_ctw_c0,die_area_um2,70249.1
hoiho_ctw_c0,excepted_endpoints,326
hoiho_ctw_c0,exceptions,17
hoiho_ctw_c0,hold_slack_ns,0.014221
hoiho_ctw_c0,max_delays_ns,0.937
hoiho_ctw_c0,period_ns,0.937
hoiho_ctw_c0,power_mw,124.309
hoiho_ctw_c0,setup_slack_ns,0.067091
hoiho_ctw_c0,synth_cells,30645
hoiho_ctw_c0,timed_endpoints,38653
hoiho_ctw_c0,wire_length_um,466856
hoiho_ctw_d0,bench_eighth_segment_cycles,12
hoiho_ctw_d0,bench_read_beats_pct,100
hoiho_ctw_d0,bench_tile_cycles,1024
hoiho_ctw_d0,cell_area_um2,6985.82
hoiho_ctw_d0,core_area_um2,70249.1
hoiho_ctw_d0,die_area_um2,70249.1
hoiho_ctw_d0,excepted_endpoints,326
hoiho_ctw_d0,exceptions,17
hoiho_ctw_d0,hold_slack_ns,0.013622
hoiho_ctw_d0,max_delays_ns,0.937
hoiho_ctw_d0,period_ns,0.937
hoiho_ctw_d0,power_mw,69.4772
hoiho_ctw_d0,setup_slack_ns,0.006644
hoiho_ctw_d0,synth_cells,31042
hoiho_ctw_d0,timed_endpoints,38883
hoiho_ctw_d0,wire_length_um,473353
hoiho_ctw_d1,bench_eighth_segment_cycles,12
hoiho_ctw_d1,bench_read_beats_pct,100
hoiho_ctw_d1,bench_tile_cycles,1024
hoiho_ctw_d1,cell_area_um2,6985.82
hoiho_ctw_d1,core_area_um2,70249.1
hoiho_ctw_d1,die_area_um2,70249.1
hoiho_ctw_d1,excepted_endpoints,326
hoiho_ctw_d1,exceptions,17
hoiho_ctw_d1,hold_slack_ns,0.013622
hoiho_ctw_d1,max_delays_ns,0.937
hoiho_ctw_d1,period_ns,0.937
hoiho_ctw_d1,power_mw,69.4774
hoiho_ctw_d1,setup_slack_ns,0.005928
hoiho_ctw_d1,synth_cells,31247
hoiho_ctw_d1,timed_endpoints,38883
hoiho_ctw_d1,wire_length_um,473719
hoiho_ctw_e0,bench_eighth_segment_cycles,12
hoiho_ctw_e0,bench_read_beats_pct,100
hoiho_ctw_e0,bench_tile_cycles,1024
hoiho_ctw_e0,cell_area_um2,6246.54
hoiho_ctw_e0,core_area_um2,70249.1
hoiho_ctw_e0,die_area_um2,70249.1
hoiho_ctw_e0,excepted_endpoints,326
hoiho_ctw_e0,exceptions,17
hoiho_ctw_e0,hold_slack_ns,0.015442
hoiho_ctw_e0,max_delays_ns,0.937
hoiho_ctw_e0,period_ns,0.937
hoiho_ctw_e0,power_mw,68.7991
hoiho_ctw_e0,setup_slack_ns,0.066781
hoiho_ctw_e0,synth_cells,31247
hoiho_ctw_e0,timed_endpoints,38905
hoiho_ctw_e0,wire_length_um,479725
hoiho_ctw_f0,bench_eighth_segment_cycles,12
hoiho_ctw_f0,bench_read_beats_pct,100
hoiho_ctw_f0,bench_tile_cycles,1024
hoiho_ctw_f0,cell_area_um2,6370.21
hoiho_ctw_f0,core_area_um2,46934.9
hoiho_ctw_f0,die_area_um2,47052.6
hoiho_ctw_f0,excepted_endpoints,326
hoiho_ctw_f0,exceptions,17
hoiho_ctw_f0,hold_slack_ns,0.013433
hoiho_ctw_f0,max_delays_ns,0.937
hoiho_ctw_f0,period_ns,0.937
hoiho_ctw_f0,power_mw,51.5603
hoiho_ctw_f0,setup_slack_ns,0.0336
hoiho_ctw_f0,synth_cells,32747
hoiho_ctw_f0,timed_endpoints,40687
hoiho_ctw_f0,wire_length_um,527234
