# SCAN
set scan_chains 32
set scan_input_port scan_in
set scan_output_port scan_out
set scan_ring_clock clk_ring
set scan_pixel_clock clk_pix
# Within its band a chain runs west to east in columns of this width, up one
# column and down the next.
set scan_column_width 10.0

# CORNERS
set fast_corner FF
set fast_libraries {}
foreach flavor $threshold_names {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend fast_libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${fast_corner}_nldm_${date}.lib.gz
  }
  lappend fast_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${fast_corner}_nldm_220123.lib
}

# CLOCK TREE
set clock_ports {clk_pix clk_ring}
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 50
# The tree builder counts clock gates as macros, and by default clusters them
# by four across 168 um, which gave their clock pins slews that cost up to
# 180 ps of setup at the enable. They are clustered nearly like registers; a
# cluster size of 20 against the 18 gates of clk_ring stopped the tree builder
# with an assertion in SinkClustering::findBestMatching.
set clock_gate_cluster_size 12
set clock_gate_cluster_diameter 50
set clock_gate_pattern ICG*
# Each gate drives its registers directly, with no tree of its own, so that it
# is clocked one gate delay ahead of them. With trees under the gates the tree
# builder clocked them about 420 ps ahead, and their enables failed by 396 ps.
set clock_gate_max_sinks 16
set clock_gate_max_span 20.0
set clock_gate_drive 4
# Clock nets split after the tree, by the slew estimate at SS and by the gap
# between two groups of registers.
set clock_split_slew 60.0
set clock_split_gap 30.0
# Leaves earlier than the 95th percentile of all registers by a whole step get
# one delay buffer for each step, in two passes.
set clock_trim_buffer BUFx4_ASAP7_75t_L
set clock_trim_step 25.0
set clock_trim_percentile 95
set clock_trim_passes 2

# TIMING REPAIR
set hold_margin 10.0
set repair_setup_passes 2
# After the tree every failing endpoint is repaired, not only the worst. The
# resizer stage left 439 endpoints failing by up to 51 ps on commit a57485d.
set repair_setup_tns 100
# Setup repair after the tree works on every failing endpoint within this limit,
# bounded by the resizer stage's iteration limit.
set setup_repair_limit 250.0
# The first routed layout failed hold at 17,593 endpoints at FF, by 19 ps on
# average and 131 ps at worst, and a repair at the earlier budget of 3% of the
# instances spent its 7,425 buffers on the worst endpoints and stopped with
# RSZ-0060. The budget now covers about two buffers an endpoint.
set repair_buffer_percent 20
# The platform's dont-use list bars the HB delay cells with every *xp* cell;
# hold repair takes them, since they give several times a buffer's delay for
# their area.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
