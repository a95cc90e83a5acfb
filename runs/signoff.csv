name,figure,value
hoiho_ctw,bench_eighth_segment_cycles,12
hoiho_ctw,bench_read_beats_pct,100
hoiho_ctw,bench_tile_cycles,1024
hoiho_ctw,cell_area_um2,6056.91
hoiho_ctw,core_area_um2,103315
hoiho_ctw,die_area_um2,103315
hoiho_ctw,excepted_endpoints,328
hoiho_ctw,exceptions,17
hoiho_ctw,hold_slack_ns,0.011815
hoiho_ctw,max_delays_ns,0.937
hoiho_ctw,period_ns,0.937
hoiho_ctw,power_mw,123.869
hoiho_ctw,setup_slack_ns,0.046309
hoiho_ctw,synth_cells,30248
hoiho_ctw,timed_endpoints,37546
hoiho_ctw,wire_length_um,444378
hoiho_ctw_a1,bench_eighth_segment_cycles,12
hoiho_ctw_a1,bench_read_beats_pct,100
hoiho_ctw_a1,bench_tile_cycles,1024
hoiho_ctw_a1,cell_area_um2,6056.91
hoiho_ctw_a1,core_area_um2,103315
hoiho_ctw_a1,die_area_um2,103315
hoiho_ctw_a1,excepted_endpoints,328
hoiho_ctw_a1,exceptions,17
hoiho_ctw_a1,hold_slack_ns,0.011815
hoiho_ctw_a1,max_delays_ns,0.937
hoiho_ctw_a1,period_ns,0.937
hoiho_ctw_a1,power_mw,123.87
hoiho_ctw_a1,setup_slack_ns,0.010473
hoiho_ctw_a1,synth_cells,30566
hoiho_ctw_a1,timed_endpoints,37552
hoiho_ctw_a1,wire_length_um,445691
hoiho_ctw_b0,bench_eighth_segment_cycles,12
hoiho_ctw_b0,bench_read_beats_pct,100
hoiho_ctw_b0,bench_tile_cycles,1024
hoiho_ctw_b0,cell_area_um2,6211.95
hoiho_ctw_b0,core_area_um2,103315
hoiho_ctw_b0,die_area_um2,103315
hoiho_ctw_b0,excepted_endpoints,326
hoiho_ctw_b0,exceptions,17
hoiho_ctw_b0,hold_slack_ns,0.009998
hoiho_ctw_b0,max_delays_ns,0.833
hoiho_ctw_b0,period_ns,0.833
hoiho_ctw_b0,power_mw,139.466
hoiho_ctw_b0,setup_slack_ns,0.028132
hoiho_ctw_b0,synth_cells,30730
hoiho_ctw_b0,timed_endpoints,38625
hoiho_ctw_b0,wire_length_um,432564
hoiho_ctw_c0,bench_eighth_segment_cycles,12
hoiho_ctw_c0,bench_read_beats_pct,100
hoiho_ctw_c0,bench_tile_cycles,1024
hoiho_ctw_c0,cell_area_um2,6183.29
hoiho_ctw_c0,core_area_um2,70249.1
hoiho_ctw_c0,die_area_um2,70249.1
hoiho_ctw_c0,excepted_endpoints,326
hoiho_ctw_c0,exceptions,17
hoiho_ctw_c0,hold_slack_ns,0.012002
hoiho_ctw_c0,max_delays_ns,0.937
hoiho_ctw_c0,period_ns,0.937
hoiho_ctw_c0,power_mw,124.344
hoiho_ctw_c0,setup_slack_ns,0.059405
hoiho_ctw_c0,synth_cells,30998
hoiho_ctw_c0,timed_endpoints,38649
hoiho_ctw_c0,wire_length_um,473426
hoiho_ctw_d0,bench_eighth_segment_cycles,12
hoiho_ctw_d0,bench_read_beats_pct,100
hoiho_ctw_d0,bench_tile_cycles,1024
hoiho_ctw_d0,cell_area_um2,6848.9
hoiho_ctw_d0,core_area_um2,70249.1
hoiho_ctw_d0,die_area_um2,70249.1
hoiho_ctw_d0,excepted_endpoints,326
hoiho_ctw_d0,exceptions,17
hoiho_ctw_d0,hold_slack_ns,0.018785
hoiho_ctw_d0,max_delays_ns,0.937
hoiho_ctw_d0,period_ns,0.937
hoiho_ctw_d0,power_mw,69.0768
hoiho_ctw_d0,setup_slack_ns,0.018468
hoiho_ctw_d0,synth_cells,31196
hoiho_ctw_d0,timed_endpoints,38885
hoiho_ctw_d0,wire_length_um,473175
hoiho_ctw_d1,bench_eighth_segment_cycles,12
hoiho_ctw_d1,bench_read_beats_pct,100
hoiho_ctw_d1,bench_tile_cycles,1024
hoiho_ctw_d1,cell_area_um2,6848.9
hoiho_ctw_d1,core_area_um2,70249.1
hoiho_ctw_d1,die_area_um2,70249.1
hoiho_ctw_d1,excepted_endpoints,326
hoiho_ctw_d1,exceptions,17
hoiho_ctw_d1,hold_slack_ns,0.01965
hoiho_ctw_d1,max_delays_ns,0.937
hoiho_ctw_d1,period_ns,0.937
hoiho_ctw_d1,power_mw,69.0775
hoiho_ctw_d1,setup_slack_ns,0.018911
hoiho_ctw_d1,synth_cells,31117
hoiho_ctw_d1,timed_endpoints,38885
hoiho_ctw_d1,wire_length_um,474395
hoiho_ctw_e0,bench_eighth_segment_cycles,12
hoiho_ctw_e0,bench_read_beats_pct,100
hoiho_ctw_e0,bench_tile_cycles,1024
hoiho_ctw_e0,cell_area_um2,6219.49
hoiho_ctw_e0,core_area_um2,70249.1
hoiho_ctw_e0,die_area_um2,70249.1
hoiho_ctw_e0,excepted_endpoints,326
hoiho_ctw_e0,exceptions,17
hoiho_ctw_e0,hold_slack_ns,0.015673
hoiho_ctw_e0,max_delays_ns,0.937
hoiho_ctw_e0,period_ns,0.937
hoiho_ctw_e0,power_mw,68.8023
hoiho_ctw_e0,setup_slack_ns,0.031192
hoiho_ctw_e0,synth_cells,31117
hoiho_ctw_e0,timed_endpoints,38883
hoiho_ctw_e0,wire_length_um,473243
hoiho_ctw_f0,bench_eighth_segment_cycles,12
hoiho_ctw_f0,bench_read_beats_pct,100
hoiho_ctw_f0,bench_tile_cycles,1024
hoiho_ctw_f0,cell_area_um2,6390.34
hoiho_ctw_f0,core_area_um2,46934.9
hoiho_ctw_f0,die_area_um2,47052.6
hoiho_ctw_f0,excepted_endpoints,326
hoiho_ctw_f0,exceptions,17
hoiho_ctw_f0,hold_slack_ns,0.017397
hoiho_ctw_f0,max_delays_ns,0.937
hoiho_ctw_f0,period_ns,0.937
hoiho_ctw_f0,power_mw,51.1265
hoiho_ctw_f0,setup_slack_ns,0.038634
hoiho_ctw_f0,synth_cells,32801
hoiho_ctw_f0,timed_endpoints,40683
hoiho_ctw_f0,wire_length_um,536779
