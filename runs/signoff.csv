name,figure,value
uele_dnr,bench_bus_latency_cycles,3
uele_dnr,bench_cycles,60808
uele_dnr,bench_full_rate_from_ns,12699.5
uele_dnr,bench_full_rate_to_ns,40316.2
uele_dnr,bench_line_cycles,4368
uele_dnr,synth_cells,190812
