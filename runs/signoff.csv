name,figure,value
hoiho_ctw,bench_eighth_segment_cycles,12
hoiho_ctw,bench_read_beats_pct,100
hoiho_ctw,bench_tile_cycles,1024
hoiho_ctw,cell_area_um2,5914.73
hoiho_ctw,core_area_um2,103439
hoiho_ctw,die_area_um2,108802
hoiho_ctw,excepted_endpoints,3490
hoiho_ctw,exceptions,16
hoiho_ctw,hold_slack_ns,0.002459
hoiho_ctw,max_delays_ns,0.937
hoiho_ctw,period_ns,0.937
hoiho_ctw,power_mw,123.571
hoiho_ctw,setup_slack_ns,0.092768
hoiho_ctw,synth_cells,30340
hoiho_ctw,timed_endpoints,37615
hoiho_ctw,wire_length_um,454290
