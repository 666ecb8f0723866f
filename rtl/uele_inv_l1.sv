// Level-1 inverse: shrunk blocks in, the rebuilt stripe out in raster order.
module uele_inv_l1 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // SHRUNK BLOCKS
  input  logic         in_valid,
  input  logic [107:0] in_real,
  input  logic [107:0] in_imag,
  input  logic [63:0]  in_lowpass,
  input  logic [10:0]  in_row,
  input  logic [7:0]   in_column,
  input  logic         in_component,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [9:0]   in_width,
  input  logic         in_chroma,
  input  logic [3:0]   in_stripe,
  output logic         in_ready,

  // MACROS
  output logic         inverse0_ce,
  output logic         inverse0_we,
  output logic [7:0]   inverse0_address,
  output logic [127:0] inverse0_write_data,
  input  logic [127:0] inverse0_read_data,
  output logic         inverse1_ce,
  output logic         inverse1_we,
  output logic [7:0]   inverse1_address,
  output logic [127:0] inverse1_write_data,
  input  logic [127:0] inverse1_read_data,

  // SAMPLES
  output logic         pixel_valid,
  output logic [11:0]  pixel_data,
  output logic         pixel_first,
  output logic         pixel_end_of_row,
  output logic         pixel_end_of_stripe,
  output logic [3:0]   pixel_stripe,
  input  logic         pixel_ready,

  // CURRENT LINK
  input  logic         stripe_entered,       // a stripe's first current sample was taken

  output logic         busy
);

  // RESET COPIES
  // The row and column units each take the reset from a copy of their own, one
  // cycle later, since together they hold nearly all reset flops of the unit. The
  // row unit keeps in_ready low and the column unit pixel_valid low until then.
  logic row_reset_replica;
  logic column_reset_replica;

  always_ff @(posedge clk) begin
    row_reset_replica <= reset;
    column_reset_replica <= reset;
  end

  logic        column_valid;
  logic [63:0] column_data;
  logic        column_top;
  logic        column_second;
  logic        column_bottom;
  logic [9:0]  column_width;
  logic [3:0]  column_stripe;
  logic        column_pop;

  // ROWS
  uele_inv_row u_row (
    .clk           (clk),
    .reset         (row_reset_replica),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_real       (in_real),
    .in_imag       (in_imag),
    .in_lowpass    (in_lowpass),
    .in_row        (in_row),
    .in_column     (in_column),
    .in_component  (in_component),
    .in_last       (in_last),
    .in_width      (in_width),
    .in_chroma     (in_chroma),
    .in_stripe     (in_stripe),
    .in_ready      (in_ready),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_top    (column_top),
    .column_second (column_second),
    .column_bottom (column_bottom),
    .column_width  (column_width),
    .column_stripe (column_stripe),
    .column_pop    (column_pop)
  );

  // COLUMNS
  uele_inv_column u_column (
    .clk                 (clk),
    .reset               (column_reset_replica),
    .test_mode           (test_mode),
    .column_valid        (column_valid),
    .column_data         (column_data),
    .column_top          (column_top),
    .column_second       (column_second),
    .column_bottom       (column_bottom),
    .column_width        (column_width),
    .column_stripe       (column_stripe),
    .column_pop          (column_pop),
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
    .stripe_entered      (stripe_entered)
  );

  // BUSY
  // Stripes taken in and not yet sent out
  logic [3:0] stripes;

  always_ff @(posedge clk) begin
    if (reset) begin
      stripes <= 4'd0;
      busy <= 1'b0;
    end else begin
      stripes <= stripes + 4'(in_valid && in_first) - 4'(pixel_valid && pixel_end_of_stripe);
      busy <= stripes + 4'(in_valid && in_first) - 4'(pixel_valid && pixel_end_of_stripe) != 4'd0;
    end
  end

endmodule
