name,figure,value
poseidon_engine,bench_bist_cycles,10252
poseidon_engine,bench_compression_cycles,38376
poseidon_engine,bench_product_cycles,131
poseidon_engine,cell_area_um2,10885.7
poseidon_engine,core_area_um2,34458.4
poseidon_engine,die_area_um2,36095.8
poseidon_engine,die_aspect,1.30487
poseidon_engine,excepted_endpoints,4124
poseidon_engine,exceptions,15
poseidon_engine,hold_slack_ns,0.004694
poseidon_engine,max_delays_ns,12.811
poseidon_engine,period_ns,0.937
poseidon_engine,power_mw,73.5467
poseidon_engine,setup_slack_ns,0.011584
poseidon_engine,synth_cells,68041
poseidon_engine,timed_endpoints,91373
poseidon_engine,wire_length_um,711129
