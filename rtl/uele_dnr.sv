// Dual-tree wavelet grain reducer with the pass-through read-return bus.
module uele_dnr #(
  parameter int GRAIN_BINS = 16
) (
  input  logic         clk_pix,
  input  logic         clk_ring,
  input  logic         rst_pix_n,
  input  logic         rst_ring_n,

  input  logic [11:0]  cur_data,
  input  logic         cur_valid,
  input  logic         cur_sos,
  input  logic         cur_eol,
  input  logic         cur_eos,
  input  logic [3:0]   cur_stripe,
  output logic         cur_ready,

  input  logic [11:0]  ref_data,
  input  logic         ref_valid,
  input  logic         ref_sos,
  input  logic         ref_eol,
  input  logic         ref_eos,
  input  logic [3:0]   ref_stripe,
  output logic         ref_ready,

  output logic [11:0]  pix_data,
  output logic         pix_valid,
  output logic         pix_sos,
  output logic         pix_eol,
  output logic         pix_eos,
  input  logic         pix_ready,

  input  logic [511:0] bus_in_data,
  input  logic         bus_in_valid,
  input  logic [14:0]  bus_in_tag,
  output logic [511:0] bus_out_data,
  output logic         bus_out_valid,
  output logic [14:0]  bus_out_tag,

  input  logic         ring_in_valid,
  input  logic [49:0]  ring_in_data,
  output logic         ring_in_ready,
  input  logic [3:0]   ring_node_id,
  output logic         ring_out_valid,
  output logic [49:0]  ring_out_data,
  input  logic         ring_out_ready,

  input  logic [31:0]  scan_in,                // stitched after placement
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [31:0]  scan_out
);

  // RESET
  // The synchronizer holds the reset for at least 32 edges, which covers the 28
  // edges that the deepest pipeline without reset takes to flush (the coarse
  // engine's lattices, make reset-flush). It is registered once before its copies,
  // because it falls asynchronously and each copy must take it on the same edge.
  logic reset_pix_n;
  logic reset;
  logic reset_registered;

  uele_reset_sync #(
    .HOLD_CYCLES (30)
  ) u_reset_pix (
    .clk         (clk_pix),
    .reset_in_n  (rst_pix_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_pix_n)
  );

  assign reset = ~reset_pix_n;

  always_ff @(posedge clk_pix) begin
    reset_registered <= reset;
  end

  // The stream links close as soon as the pin falls, since the units take the
  // reset only three edges later. Each unit sees the closed link as well, so that it
  // counts exactly the transfers that the port makes.
  logic stream_cur_ready;
  logic stream_ref_ready;
  logic output_valid;

  assign cur_ready = stream_cur_ready & reset_pix_n;
  assign ref_ready = stream_ref_ready & reset_pix_n;
  assign pix_valid = output_valid & reset_pix_n;

  // Each unit takes the registered reset from a copy of its own one cycle later,
  // so that the net from the register spans the die only once and each copy fans
  // out within its unit. The sample delay makes its own copies from the
  // registered reset, one for each group of its registers. Each copy has a
  // process of its own, because synthesis reduces a vector register whose bits
  // all load the same value to a single flop.
  localparam int RESET_COPIES = 12;
  logic [RESET_COPIES-1:0] unit_reset_replica;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_unit_reset
    always_ff @(posedge clk_pix) begin
      unit_reset_replica[k] <= reset_registered;
    end
  end

  // SCAN
  // Chains are stitched by location after placement, so the RTL only holds the ports.
  assign scan_out = '0;

  // BUS
  uele_bus_pipe u_bus_pipe (
    .clk           (clk_pix),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_in_tag    (bus_in_tag),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_tag   (bus_out_tag)
  );

  // RING AND REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [1:0]  access_status;

  uele_ring_node #(
    .REFERENCE_LAG (16),
    .GRAIN_BINS    (GRAIN_BINS)
  ) u_ring (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_ready    (ring_out_ready),
    .clk_pix           (clk_pix),
    .reset_pix         (unit_reset_replica[0]),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_status     (access_status)
  );

  logic [3*GRAIN_BINS*8-1:0] profile_working;
  logic [2:0]  level_stripe_start;
  logic        chroma;
  logic        bist_start;
  logic        bist_select;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_pass;
  logic [11:0] bist_fail;
  logic        current_framing_error;
  logic        reference_framing_error;
  logic        stripe_error;
  logic        stripe_done;
  logic [3:0]  stripe_done_number;
  logic        stream_busy;

  uele_profile #(
    .GRAIN_BINS (GRAIN_BINS)
  ) u_profile (
    .clk                     (clk_pix),
    .reset                   (unit_reset_replica[1]),
    .test_mode               (test_mode),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_done             (access_done),
    .access_read_data        (access_read_data),
    .access_status           (access_status),
    .profile_working         (profile_working),
    .level_stripe_start      (level_stripe_start),
    .chroma                  (chroma),
    .bist_start              (bist_start),
    .bist_select             (bist_select),
    .bist_busy               (bist_busy),
    .bist_done               (bist_done),
    .bist_pass               (bist_pass),
    .bist_fail               (bist_fail),
    .current_framing_error   (current_framing_error),
    .reference_framing_error (reference_framing_error),
    .stripe_error            (stripe_error),
    .stripe_done             (stripe_done),
    .stripe_done_number      (stripe_done_number),
    .stream_busy             (stream_busy)
  );

  // MEMORY BIST
  logic        macro_bist_select;
  logic        macro_bist_enable;
  logic        macro_bist_write;
  logic [7:0]  macro_bist_address;
  logic        macro_bist_data;
  logic        macro_bist_compare;
  logic        macro_bist_expect;
  logic [11:0] macro_bist_error;

  uele_mbist #(
    .MACROS (12)
  ) u_mbist (
    .clk          (clk_pix),
    .reset        (unit_reset_replica[2]),
    .start        (bist_start),
    .select       (bist_select),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail         (bist_fail)
  );

  // CURRENT STREAM
  logic        cur_sample_valid;
  logic [11:0] cur_sample_data;
  logic [8:0]  cur_sample_column;
  logic        cur_sample_row_start;
  logic [11:0] cur_sample_row;
  logic        cur_sample_first;
  logic        cur_sample_last_column;
  logic        cur_sample_last_row;
  logic [3:0]  cur_sample_stripe;
  logic        cur_sample_chroma;
  logic        cur_take;
  logic        store_cur_ready;
  logic        low_ready;
  logic        current_active;
  logic        cur_stripe_error;
  logic        current_end;
  logic [11:0] current_height_last;
  logic        current_continues;

  logic        geometry_valid;
  logic [8:0]  geometry_width_last;
  logic [11:0] geometry_height_last;
  logic        geometry_height_known;
  logic [3:0]  geometry_stripe;
  logic        geometry_chroma;
  logic [11:0] lag_rows;
  logic        lag_all_rows;

  uele_stream_in #(
    .REFERENCE (1'b0)
  ) u_stream_cur (
    .clk                   (clk_pix),
    .reset                 (unit_reset_replica[3]),
    .test_mode             (test_mode),
    .in_data               (cur_data),
    .in_valid              (cur_valid & reset_pix_n),
    .in_sos                (cur_sos),
    .in_eol                (cur_eol),
    .in_eos                (cur_eos),
    .in_stripe             (cur_stripe),
    .in_ready              (stream_cur_ready),
    .enable                (~bist_select),
    .chroma                (chroma),
    .geometry_valid        (1'b0),
    .geometry_width_last   (9'd0),
    .geometry_height_last  (12'd0),
    .geometry_height_known (1'b0),
    .geometry_stripe       (4'd0),
    .geometry_chroma       (1'b0),
    .lag_rows              (12'd0),
    .lag_all_rows          (1'b0),
    .sample_valid          (cur_sample_valid),
    .sample_data           (cur_sample_data),
    .sample_column         (cur_sample_column),
    .sample_row_start      (cur_sample_row_start),
    .sample_row            (cur_sample_row),
    .sample_first          (cur_sample_first),
    .sample_last_column    (cur_sample_last_column),
    .sample_last_row       (cur_sample_last_row),
    .sample_stripe         (cur_sample_stripe),
    .sample_chroma         (cur_sample_chroma),
    .sample_take           (cur_take),
    .framing_error         (current_framing_error),
    .stripe_error          (cur_stripe_error),
    .stripe_active         (current_active),
    .current_end           (1'b0),
    .current_height_last   (12'd0),
    .stripe_end            (current_end),
    .stripe_height_last    (current_height_last),
    .stripe_continues      (current_continues)
  );

  // Both the sample delay and the early pass take every current sample.
  assign cur_take = cur_sample_valid & store_cur_ready & low_ready;

  // REFERENCE STREAM
  logic        ref_sample_valid;
  logic [11:0] ref_sample_data;
  logic [8:0]  ref_sample_column;
  // verilator lint_off UNUSEDSIGNAL
  logic        ref_sample_row_start;  // the store counts reference columns itself
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] ref_sample_row;
  logic        ref_sample_first;
  logic        ref_sample_last_column;
  logic        ref_sample_last_row;
  logic [3:0]  ref_sample_stripe;
  logic        ref_sample_chroma;
  logic        ref_take;
  logic        store_ref_ready;
  logic        reference_active;
  logic        reference_end;
  logic [11:0] reference_height_last;
  // verilator lint_off UNUSEDSIGNAL
  logic        reference_continues;   // only the current link splits a stripe
  // verilator lint_on UNUSEDSIGNAL

  uele_stream_in #(
    .REFERENCE (1'b1)
  ) u_stream_ref (
    .clk                   (clk_pix),
    .reset                 (unit_reset_replica[4]),
    .test_mode             (test_mode),
    .in_data               (ref_data),
    .in_valid              (ref_valid & reset_pix_n),
    .in_sos                (ref_sos),
    .in_eol                (ref_eol),
    .in_eos                (ref_eos),
    .in_stripe             (ref_stripe),
    .in_ready              (stream_ref_ready),
    .enable                (~bist_select),
    .chroma                (1'b0),
    .geometry_valid        (geometry_valid),
    .geometry_width_last   (geometry_width_last),
    .geometry_height_last  (geometry_height_last),
    .geometry_height_known (geometry_height_known),
    .geometry_stripe       (geometry_stripe),
    .geometry_chroma       (geometry_chroma),
    .lag_rows              (lag_rows),
    .lag_all_rows          (lag_all_rows),
    .sample_valid          (ref_sample_valid),
    .sample_data           (ref_sample_data),
    .sample_column         (ref_sample_column),
    .sample_row_start      (ref_sample_row_start),
    .sample_row            (ref_sample_row),
    .sample_first          (ref_sample_first),
    .sample_last_column    (ref_sample_last_column),
    .sample_last_row       (ref_sample_last_row),
    .sample_stripe         (ref_sample_stripe),
    .sample_chroma         (ref_sample_chroma),
    .sample_take           (ref_take),
    .framing_error         (reference_framing_error),
    .stripe_error          (stripe_error),
    .stripe_active         (reference_active),
    .current_end           (current_end),
    .current_height_last   (current_height_last),
    .stripe_end            (reference_end),
    .stripe_height_last    (reference_height_last),
    .stripe_continues      (reference_continues)
  );

  assign ref_take = ref_sample_valid & store_ref_ready;

  // SAMPLE DELAY AND REFERENCE LINES
  logic          column_valid;
  logic [95:0]   column_current;
  logic [95:0]   column_reference;
  logic [8:0]    column_index;
  logic [10:0]   column_block_row;
  logic          column_first;
  logic          column_last_column;
  logic          column_last_block_row;
  logic [9:0]    column_width;
  logic          column_chroma;
  logic [3:0]    column_stripe;
  logic          column_take;
  logic          fwd_cur_column_ready;
  logic          fwd_ref_column_ready;

  logic          window_ref_ce;
  logic          window_ref_we;
  logic [7:0]    window_ref_address;
  logic [127:0]  window_ref_write_data;
  logic [127:0]  window_ref_read_data;
  logic [5:0]    delay_ce;
  logic [5:0]    delay_we;
  logic [47:0]   delay_address;
  logic [1535:0] delay_write_data;
  logic [1535:0] delay_read_data;

  logic          engine_slot;
  logic [5:0]    engine_ce;
  logic [5:0]    engine_we;
  logic [41:0]   engine_address;
  logic [1535:0] engine_write_data;
  logic          store_busy;

  uele_coef_store u_store (
    .clk                   (clk_pix),
    .reset                 (reset_registered),
    .test_mode             (test_mode),
    .cur_valid             (cur_sample_valid),
    .cur_take              (cur_take),
    .cur_data              (cur_sample_data),
    .cur_column            (cur_sample_column),
    .cur_row_start         (cur_sample_row_start),
    .cur_row               (cur_sample_row),
    .cur_first             (cur_sample_first),
    .cur_last_column       (cur_sample_last_column),
    .cur_last_row          (cur_sample_last_row),
    .cur_stripe            (cur_sample_stripe),
    .cur_chroma            (cur_sample_chroma),
    .cur_continues         (current_continues),
    .cur_ready             (store_cur_ready),
    .ref_valid             (ref_sample_valid),
    .ref_data              (ref_sample_data),
    .ref_column            (ref_sample_column),
    .ref_row               (ref_sample_row),
    .ref_first             (ref_sample_first),
    .ref_last_column       (ref_sample_last_column),
    .ref_last_row          (ref_sample_last_row),
    .ref_ready             (store_ref_ready),
    .geometry_valid        (geometry_valid),
    .geometry_width_last   (geometry_width_last),
    .geometry_height_last  (geometry_height_last),
    .geometry_height_known (geometry_height_known),
    .geometry_stripe       (geometry_stripe),
    .geometry_chroma       (geometry_chroma),
    .lag_rows              (lag_rows),
    .lag_all_rows          (lag_all_rows),
    .column_valid          (column_valid),
    .column_current        (column_current),
    .column_reference      (column_reference),
    .column_index          (column_index),
    .column_block_row      (column_block_row),
    .column_first          (column_first),
    .column_last_column    (column_last_column),
    .column_last_block_row (column_last_block_row),
    .column_width          (column_width),
    .column_chroma         (column_chroma),
    .column_stripe         (column_stripe),
    .column_take           (column_take),
    .window_ref_ce         (window_ref_ce),
    .window_ref_we         (window_ref_we),
    .window_ref_address    (window_ref_address),
    .window_ref_write_data (window_ref_write_data),
    .window_ref_read_data  (window_ref_read_data),
    .delay_ce              (delay_ce),
    .delay_we              (delay_we),
    .delay_address         (delay_address),
    .delay_write_data      (delay_write_data),
    .delay_read_data       (delay_read_data),
    .engine_slot           (engine_slot),
    .engine_ce             (engine_ce),
    .engine_we             (engine_we),
    .engine_address        (engine_address),
    .engine_write_data     (engine_write_data),
    .busy                  (store_busy)
  );

  // Both late passes take every column.
  assign column_take = column_valid & fwd_cur_column_ready & fwd_ref_column_ready;

  // EARLY PASS
  logic         window_cur_ce;
  logic         window_cur_we;
  logic [7:0]   window_cur_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] window_cur_write_data;  // bits 127:96 are not written, see the macro below
  // verilator lint_on UNUSEDSIGNAL
  logic [127:0] window_cur_read_data;

  logic         lowpass_valid;
  logic [15:0]  lowpass_data;
  logic [8:0]   lowpass_column;
  logic [11:0]  lowpass_row;
  logic         lowpass_first;
  logic         lowpass_last_column;
  logic         lowpass_last_row;
  logic [9:0]   lowpass_width;
  logic         lowpass_chroma;
  logic [3:0]   lowpass_stripe;
  logic         lowpass_ready;

  uele_fwd_l1_low u_fwd_low (
    .clk                 (clk_pix),
    .reset               (unit_reset_replica[5]),
    .test_mode           (test_mode),
    .cur_take            (cur_take),
    .cur_data            (cur_sample_data),
    .cur_column          (cur_sample_column),
    .cur_row             (cur_sample_row),
    .cur_first           (cur_sample_first),
    .cur_last_column     (cur_sample_last_column),
    .cur_last_row        (cur_sample_last_row),
    .cur_stripe          (cur_sample_stripe),
    .cur_chroma          (cur_sample_chroma),
    .low_ready           (low_ready),
    .window_ce           (window_cur_ce),
    .window_we           (window_cur_we),
    .window_address      (window_cur_address),
    .window_write_data   (window_cur_write_data),
    .window_read_data    (window_cur_read_data),
    .lowpass_valid       (lowpass_valid),
    .lowpass_data        (lowpass_data),
    .lowpass_column      (lowpass_column),
    .lowpass_row         (lowpass_row),
    .lowpass_first       (lowpass_first),
    .lowpass_last_column (lowpass_last_column),
    .lowpass_last_row    (lowpass_last_row),
    .lowpass_width       (lowpass_width),
    .lowpass_chroma      (lowpass_chroma),
    .lowpass_stripe      (lowpass_stripe),
    .lowpass_ready       (lowpass_ready)
  );

  // COARSE ENGINE
  logic         coarse_valid;
  logic [17:0]  coarse_magnitude;
  logic [17:0]  coarse_parent;
  logic [19:0]  coarse_signal;
  logic         coarse_level;
  logic         coarse_stripe_start;
  logic [15:0]  coarse_tag;
  logic         coarse_ready;
  logic         shrunk_valid;
  logic [17:0]  shrunk_magnitude;
  logic [15:0]  shrunk_tag;

  logic         side_valid;
  logic [19:0]  side_signal;
  logic [107:0] side_parent;
  logic [10:0]  side_block_row;
  logic [7:0]   side_block_column;
  logic         side_component;
  logic [3:0]   side_stripe;
  logic         side_last;
  logic         side_ready;

  logic         coarse0_ce;
  logic         coarse0_we;
  logic [7:0]   coarse0_address;
  logic [63:0]  coarse0_write_data;
  logic [63:0]  coarse0_read_data;
  logic         coarse1_ce;
  logic         coarse1_we;
  logic [7:0]   coarse1_address;
  logic [63:0]  coarse1_write_data;
  logic [63:0]  coarse1_read_data;
  logic         engine_busy;

  uele_engine_l23 #(
    .GRAIN_BINS (GRAIN_BINS)
  ) u_engine (
    .clk                 (clk_pix),
    .reset               (unit_reset_replica[6]),
    .test_mode           (test_mode),
    .lowpass_valid       (lowpass_valid),
    .lowpass_data        (lowpass_data),
    .lowpass_column      (lowpass_column),
    .lowpass_row         (lowpass_row),
    .lowpass_first       (lowpass_first),
    .lowpass_last_column (lowpass_last_column),
    .lowpass_last_row    (lowpass_last_row),
    .lowpass_width       (lowpass_width),
    .lowpass_chroma      (lowpass_chroma),
    .lowpass_stripe      (lowpass_stripe),
    .lowpass_ready       (lowpass_ready),
    .coarse_valid        (coarse_valid),
    .coarse_magnitude    (coarse_magnitude),
    .coarse_parent       (coarse_parent),
    .coarse_signal       (coarse_signal),
    .coarse_level        (coarse_level),
    .coarse_stripe_start (coarse_stripe_start),
    .coarse_tag          (coarse_tag),
    .coarse_ready        (coarse_ready),
    .shrunk_valid        (shrunk_valid),
    .shrunk_magnitude    (shrunk_magnitude),
    .shrunk_tag          (shrunk_tag),
    .side_valid          (side_valid),
    .side_signal         (side_signal),
    .side_parent         (side_parent),
    .side_block_row      (side_block_row),
    .side_block_column   (side_block_column),
    .side_component      (side_component),
    .side_stripe         (side_stripe),
    .side_last           (side_last),
    .side_ready          (side_ready),
    .coarse0_ce          (coarse0_ce),
    .coarse0_we          (coarse0_we),
    .coarse0_address     (coarse0_address),
    .coarse0_write_data  (coarse0_write_data),
    .coarse0_read_data   (coarse0_read_data),
    .coarse1_ce          (coarse1_ce),
    .coarse1_we          (coarse1_we),
    .coarse1_address     (coarse1_address),
    .coarse1_write_data  (coarse1_write_data),
    .coarse1_read_data   (coarse1_read_data),
    .engine_slot         (engine_slot),
    .engine_ce           (engine_ce),
    .engine_we           (engine_we),
    .engine_address      (engine_address),
    .engine_write_data   (engine_write_data),
    .delay_read_data     (delay_read_data),
    .busy                (engine_busy)
  );

  // LATE PASS
  logic         cur_block_valid;
  logic [107:0] cur_block_real;
  logic [107:0] cur_block_imag;
  logic [63:0]  cur_block_lowpass;
  logic [10:0]  cur_block_row;
  logic [7:0]   cur_block_column;
  logic         cur_block_component;
  logic         cur_block_first;
  logic         cur_block_last;
  logic         cur_block_row_end;
  logic [9:0]   cur_block_width;
  logic         cur_block_chroma;
  logic [3:0]   cur_block_stripe;

  logic         ref_block_valid;
  logic [107:0] ref_block_real;
  logic [107:0] ref_block_imag;
  logic [63:0]  ref_block_lowpass;
  logic [10:0]  ref_block_row;
  logic [7:0]   ref_block_column;
  logic         ref_block_component;
  logic         ref_block_first;
  logic         ref_block_last;
  logic         ref_block_row_end;
  logic [9:0]   ref_block_width;
  logic         ref_block_chroma;
  logic [3:0]   ref_block_stripe;

  logic         block_ready;

  uele_fwd_l1 u_fwd_cur (
    .clk                   (clk_pix),
    .reset                 (unit_reset_replica[7]),
    .test_mode             (test_mode),
    .column_samples        (column_current),
    .column_index          (column_index),
    .column_block_row      (column_block_row),
    .column_first          (column_first),
    .column_last_column    (column_last_column),
    .column_last_block_row (column_last_block_row),
    .column_width          (column_width),
    .column_chroma         (column_chroma),
    .column_stripe         (column_stripe),
    .column_take           (column_take),
    .column_ready          (fwd_cur_column_ready),
    .block_valid           (cur_block_valid),
    .block_real            (cur_block_real),
    .block_imag            (cur_block_imag),
    .block_lowpass         (cur_block_lowpass),
    .block_row             (cur_block_row),
    .block_column          (cur_block_column),
    .block_component       (cur_block_component),
    .block_first           (cur_block_first),
    .block_last            (cur_block_last),
    .block_row_end         (cur_block_row_end),
    .block_width           (cur_block_width),
    .block_chroma          (cur_block_chroma),
    .block_stripe          (cur_block_stripe),
    .block_ready           (block_ready & ref_block_valid)
  );

  uele_fwd_l1 u_fwd_ref (
    .clk                   (clk_pix),
    .reset                 (unit_reset_replica[8]),
    .test_mode             (test_mode),
    .column_samples        (column_reference),
    .column_index          (column_index),
    .column_block_row      (column_block_row),
    .column_first          (column_first),
    .column_last_column    (column_last_column),
    .column_last_block_row (column_last_block_row),
    .column_width          (column_width),
    .column_chroma         (column_chroma),
    .column_stripe         (column_stripe),
    .column_take           (column_take),
    .column_ready          (fwd_ref_column_ready),
    .block_valid           (ref_block_valid),
    .block_real            (ref_block_real),
    .block_imag            (ref_block_imag),
    .block_lowpass         (ref_block_lowpass),
    .block_row             (ref_block_row),
    .block_column          (ref_block_column),
    .block_component       (ref_block_component),
    .block_first           (ref_block_first),
    .block_last            (ref_block_last),
    .block_row_end         (ref_block_row_end),
    .block_width           (ref_block_width),
    .block_chroma          (ref_block_chroma),
    .block_stripe          (ref_block_stripe),
    .block_ready           (block_ready & cur_block_valid)
  );

  // SHRINKAGE
  logic         shrunk_block_valid;
  logic [107:0] shrunk_block_real;
  logic [107:0] shrunk_block_imag;
  logic [63:0]  shrunk_block_lowpass;
  logic [10:0]  shrunk_block_row;
  logic [7:0]   shrunk_block_column;
  logic         shrunk_block_component;
  logic         shrunk_block_first;
  logic         shrunk_block_last;
  logic [9:0]   shrunk_block_width;
  logic         shrunk_block_chroma;
  logic [3:0]   shrunk_block_stripe;
  logic         shrunk_block_ready;

  uele_shrink #(
    .GRAIN_BINS (GRAIN_BINS)
  ) u_shrink (
    .clk                 (clk_pix),
    .reset               (unit_reset_replica[9]),
    .test_mode           (test_mode),
    .cur_block_valid     (cur_block_valid),
    .cur_block_real      (cur_block_real),
    .cur_block_imag      (cur_block_imag),
    .cur_block_lowpass   (cur_block_lowpass),
    .cur_block_row       (cur_block_row),
    .cur_block_column    (cur_block_column),
    .cur_block_component (cur_block_component),
    .cur_block_first     (cur_block_first),
    .cur_block_last      (cur_block_last),
    .cur_block_width     (cur_block_width),
    .cur_block_chroma    (cur_block_chroma),
    .cur_block_stripe    (cur_block_stripe),
    .ref_block_valid     (ref_block_valid),
    .ref_block_real      (ref_block_real),
    .ref_block_imag      (ref_block_imag),
    .block_ready         (block_ready),
    .side_valid          (side_valid),
    .side_signal         (side_signal),
    .side_parent         (side_parent),
    .side_block_row      (side_block_row),
    .side_block_column   (side_block_column),
    .side_component      (side_component),
    .side_stripe         (side_stripe),
    .side_last           (side_last),
    .side_ready          (side_ready),
    .coarse_valid        (coarse_valid),
    .coarse_magnitude    (coarse_magnitude),
    .coarse_parent       (coarse_parent),
    .coarse_signal       (coarse_signal),
    .coarse_level        (coarse_level),
    .coarse_stripe_start (coarse_stripe_start),
    .coarse_tag          (coarse_tag),
    .coarse_ready        (coarse_ready),
    .shrunk_valid        (shrunk_valid),
    .shrunk_magnitude    (shrunk_magnitude),
    .shrunk_tag          (shrunk_tag),
    .profile_working     (profile_working),
    .level_stripe_start  (level_stripe_start),
    .out_valid           (shrunk_block_valid),
    .out_real            (shrunk_block_real),
    .out_imag            (shrunk_block_imag),
    .out_lowpass         (shrunk_block_lowpass),
    .out_row             (shrunk_block_row),
    .out_column          (shrunk_block_column),
    .out_component       (shrunk_block_component),
    .out_first           (shrunk_block_first),
    .out_last            (shrunk_block_last),
    .out_width           (shrunk_block_width),
    .out_chroma          (shrunk_block_chroma),
    .out_stripe          (shrunk_block_stripe),
    .out_ready           (shrunk_block_ready)
  );

  // INVERSE
  logic         inverse0_ce;
  logic         inverse0_we;
  logic [7:0]   inverse0_address;
  logic [127:0] inverse0_write_data;
  logic [127:0] inverse0_read_data;
  logic         inverse1_ce;
  logic         inverse1_we;
  logic [7:0]   inverse1_address;
  logic [127:0] inverse1_write_data;
  logic [127:0] inverse1_read_data;

  logic         pixel_valid;
  logic [11:0]  pixel_data;
  logic         pixel_first;
  logic         pixel_end_of_row;
  logic         pixel_end_of_stripe;
  logic [3:0]   pixel_stripe;
  logic         pixel_ready;
  logic         inverse_busy;
  logic         stripe_entered;

  // The last rows of a stripe wait for the next stripe only when one has entered
  always_ff @(posedge clk_pix) begin
    stripe_entered <= cur_take & cur_sample_first;
  end

  uele_inv_l1 u_inverse (
    .clk                 (clk_pix),
    .reset               (unit_reset_replica[10]),
    .test_mode           (test_mode),
    .in_valid            (shrunk_block_valid),
    .in_real             (shrunk_block_real),
    .in_imag             (shrunk_block_imag),
    .in_lowpass          (shrunk_block_lowpass),
    .in_row              (shrunk_block_row),
    .in_column           (shrunk_block_column),
    .in_component        (shrunk_block_component),
    .in_first            (shrunk_block_first),
    .in_last             (shrunk_block_last),
    .in_width            (shrunk_block_width),
    .in_chroma           (shrunk_block_chroma),
    .in_stripe           (shrunk_block_stripe),
    .in_ready            (shrunk_block_ready),
    .inverse0_ce         (inverse0_ce),
    .inverse0_we         (inverse0_we),
    .inverse0_address    (inverse0_address),
    .inverse0_write_data (inverse0_write_data),
    .inverse0_read_data  (inverse0_read_data),
    .inverse1_ce         (inverse1_ce),
    .inverse1_we         (inverse1_we),
    .inverse1_address    (inverse1_address),
    .inverse1_write_data (inverse1_write_data),
    .inverse1_read_data  (inverse1_read_data),
    .pixel_valid         (pixel_valid),
    .pixel_data          (pixel_data),
    .pixel_first         (pixel_first),
    .pixel_end_of_row    (pixel_end_of_row),
    .pixel_end_of_stripe (pixel_end_of_stripe),
    .pixel_stripe        (pixel_stripe),
    .pixel_ready         (pixel_ready),
    .stripe_entered      (stripe_entered),
    .busy                (inverse_busy)
  );

  // PIXEL OUTPUT
  uele_pix_out u_pix_out (
    .clk                 (clk_pix),
    .reset               (unit_reset_replica[11]),
    .test_mode           (test_mode),
    .pixel_valid         (pixel_valid),
    .pixel_data          (pixel_data),
    .pixel_first         (pixel_first),
    .pixel_end_of_row    (pixel_end_of_row),
    .pixel_end_of_stripe (pixel_end_of_stripe),
    .pixel_stripe        (pixel_stripe),
    .pixel_ready         (pixel_ready),
    .pix_data            (pix_data),
    .pix_valid           (output_valid),
    .pix_sos             (pix_sos),
    .pix_eol             (pix_eol),
    .pix_eos             (pix_eos),
    .pix_ready           (pix_ready & reset_pix_n),
    .stripe_done         (stripe_done),
    .stripe_done_number  (stripe_done_number),
    .current_end         (current_end),
    .current_height_last (current_height_last)
  );

  // A BIST start or select waits for every stripe to leave.
  assign stream_busy = current_active | store_busy | engine_busy | inverse_busy | output_valid;

  // MACROS
  // The early pass writes words of eight samples, so bits 127:96 of the current
  // window are not read. They repeat bits 95:64, so that each of those macro
  // inputs shares the request register of a used bit instead of one constant
  // register driving all 32.
  uele_sram_256x128 u_sram_window_cur (
    .clk          (clk_pix),
    .ce           (window_cur_ce),
    .we           (window_cur_we),
    .address      (window_cur_address),
    .write_data   ({window_cur_write_data[95:64], window_cur_write_data[95:0]}),
    .read_data    (window_cur_read_data),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[0])
  );

  uele_sram_256x128 u_sram_window_ref (
    .clk          (clk_pix),
    .ce           (window_ref_ce),
    .we           (window_ref_we),
    .address      (window_ref_address),
    .write_data   (window_ref_write_data),
    .read_data    (window_ref_read_data),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[1])
  );

  uele_sram_256x256 u_sram_delay_0 (
    .clk          (clk_pix),
    .ce           (delay_ce[0]),
    .we           (delay_we[0]),
    .address      (delay_address[7:0]),
    .write_data   (delay_write_data[255:0]),
    .read_data    (delay_read_data[255:0]),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[2])
  );

  uele_sram_256x256 u_sram_delay_1 (
    .clk          (clk_pix),
    .ce           (delay_ce[1]),
    .we           (delay_we[1]),
    .address      (delay_address[15:8]),
    .write_data   (delay_write_data[511:256]),
    .read_data    (delay_read_data[511:256]),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[3])
  );

  uele_sram_256x256 u_sram_delay_2 (
    .clk          (clk_pix),
    .ce           (delay_ce[2]),
    .we           (delay_we[2]),
    .address      (delay_address[23:16]),
    .write_data   (delay_write_data[767:512]),
    .read_data    (delay_read_data[767:512]),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[4])
  );

  uele_sram_256x256 u_sram_delay_3 (
    .clk          (clk_pix),
    .ce           (delay_ce[3]),
    .we           (delay_we[3]),
    .address      (delay_address[31:24]),
    .write_data   (delay_write_data[1023:768]),
    .read_data    (delay_read_data[1023:768]),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[5])
  );

  uele_sram_256x256 u_sram_delay_4 (
    .clk          (clk_pix),
    .ce           (delay_ce[4]),
    .we           (delay_we[4]),
    .address      (delay_address[39:32]),
    .write_data   (delay_write_data[1279:1024]),
    .read_data    (delay_read_data[1279:1024]),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[6])
  );

  uele_sram_256x256 u_sram_delay_5 (
    .clk          (clk_pix),
    .ce           (delay_ce[5]),
    .we           (delay_we[5]),
    .address      (delay_address[47:40]),
    .write_data   (delay_write_data[1535:1280]),
    .read_data    (delay_read_data[1535:1280]),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[7])
  );

  uele_sram_256x64 u_sram_coarse_0 (
    .clk          (clk_pix),
    .ce           (coarse0_ce),
    .we           (coarse0_we),
    .address      (coarse0_address),
    .write_data   (coarse0_write_data),
    .read_data    (coarse0_read_data),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[8])
  );

  uele_sram_256x64 u_sram_coarse_1 (
    .clk          (clk_pix),
    .ce           (coarse1_ce),
    .we           (coarse1_we),
    .address      (coarse1_address),
    .write_data   (coarse1_write_data),
    .read_data    (coarse1_read_data),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[9])
  );

  uele_sram_256x128 u_sram_inverse_0 (
    .clk          (clk_pix),
    .ce           (inverse0_ce),
    .we           (inverse0_we),
    .address      (inverse0_address),
    .write_data   (inverse0_write_data),
    .read_data    (inverse0_read_data),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[10])
  );

  uele_sram_256x128 u_sram_inverse_1 (
    .clk          (clk_pix),
    .ce           (inverse1_ce),
    .we           (inverse1_we),
    .address      (inverse1_address),
    .write_data   (inverse1_write_data),
    .read_data    (inverse1_read_data),
    .bist_select  (macro_bist_select),
    .bist_enable  (macro_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_address (macro_bist_address),
    .bist_data    (macro_bist_data),
    .bist_compare (macro_bist_compare),
    .bist_expect  (macro_bist_expect),
    .bist_error   (macro_bist_error[11])
  );

endmodule
