name,figure,value
uele_dnr,bench_bus_latency_cycles,3
uele_dnr,bench_cycles,60975
uele_dnr,bench_line_cycles,4386
uele_dnr,synth_cells,185164
