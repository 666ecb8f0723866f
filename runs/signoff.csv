name,figure,value
uele_dnr,bench_bus_latency_cycles,3
uele_dnr,bench_cycles,60820
uele_dnr,bench_full_rate_from_ns,12699.5
uele_dnr,bench_full_rate_to_ns,40314.5
uele_dnr,bench_line_cycles,4375
uele_dnr,synth_cells,196638
