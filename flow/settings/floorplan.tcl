# SCAN
# Each plain flop of the DFFHQN family is swapped for the scan flop of the same drive.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# Reset synchronizer flops have no scan twin and stay out of the chains.
set non_scan_flops {DFFASRHQNx1_ASAP7_75t_L}

# FLOORPLAN
set core_utilization 0.52
set aspect_ratio 1.4
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.27
# The core height is a multiple of both the row height and the M4 track pitch,
# so that macros flush with the north edge keep their pins on the M4 tracks.
set core_height_step 2.16
set site_width 0.054
set edge_strip 20.0
# Each 256x256 pair puts about 1,040 macro pins and its half of the bus into its
# channel. On the netlist of c902b02 global route overflowed 1,805 times at 30 um
# and 931 times at 40 um on the same die (run records "Unit timing fixes" and
# "Pin channel width").
set pin_channel 40.0
set macro_halo 2.0
set macro_orientations {R0 MY}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set bus_half_bits 264
# Each bus stage is fenced into a narrow band, leaving the edge for the port
# buffers and the rest of the pin channel for the macro registers.
set bus_fence_width 3.0
set bus_fence_clearance 4.0

# Macro rows from west to east, each entry an instance name in the north and one in the south.
set macro_columns {
  {u_sram_window_cur u_sram_window_ref}
  {u_sram_delay_0 u_sram_delay_3}
  {u_sram_delay_1 u_sram_delay_4}
  {u_sram_delay_2 u_sram_delay_5}
  {u_sram_coarse_0 u_sram_coarse_1}
  {u_sram_inverse_0 u_sram_inverse_1}
}
