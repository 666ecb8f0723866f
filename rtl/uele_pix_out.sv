// Output FIFO with a registered early stop and the stripe-done pulse.
module uele_pix_out #(
  parameter int DEPTH = 8,
  parameter int SLACK = 2  // samples the inverse still delivers after it sees pixel_ready low
) (
  input  logic        clk,
  input  logic        reset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,          // no gated registers in this unit
  // verilator lint_on UNUSEDSIGNAL

  // SAMPLES FROM THE INVERSE
  // Every cycle with pixel_valid high is a transfer.
  input  logic        pixel_valid,
  input  logic [11:0] pixel_data,
  input  logic        pixel_first,
  input  logic        pixel_end_of_row,
  input  logic        pixel_end_of_stripe,
  input  logic [3:0]  pixel_stripe,
  output logic        pixel_ready,

  // PORTS
  output logic [11:0] pix_data,
  output logic        pix_valid,
  output logic        pix_sos,
  output logic        pix_eol,
  output logic        pix_eos,
  input  logic        pix_ready,

  output logic        stripe_done,
  output logic [3:0]  stripe_done_number,

  // CURRENT STRIPE HEIGHTS
  input  logic        current_end,
  input  logic [11:0] current_height_last   // height - 1
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // ADDED ROWS AND PARTS
  // The current link completes a stripe of illegal height with added rows, and the inverse delivers
  // them. Rows after the real height are dropped here, and the last real row ends the stripe.
  // A stripe taller than the current link's part reaches the inverse as several parts. Its part ends
  // carry a height - 1 of all ones, and the output shows neither their ends nor the next parts' starts.
  logic        real_height_known;
  logic [11:0] real_height_last;
  logic [11:0] row_number;               // 0 for the first row of a stripe
  logic        real_end;
  logic        part_end;
  logic        continuing;               // the inverse delivers the next part of a stripe
  logic        dropping;
  logic        keep;
  logic        end_of_stripe;

  uele_height_queue #(
    .DEPTH (8)
  ) u_heights (
    .clk         (clk),
    .reset       (reset),
    .push        (current_end),
    .push_height (current_height_last),
    .pop         (pixel_valid && pixel_end_of_stripe),
    .head_valid  (real_height_known),
    .head_height (real_height_last)
  );

  assign real_end = pixel_end_of_row && real_height_known && row_number == real_height_last;
  assign keep = pixel_valid && !dropping;
  assign part_end = real_height_known && real_height_last == 12'hfff;
  assign end_of_stripe = (pixel_end_of_stripe && !part_end) || real_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_number <= 12'd0;
      dropping <= 1'b0;
      continuing <= 1'b0;
    end else if (pixel_valid && pixel_end_of_stripe) begin
      row_number <= 12'd0;
      dropping <= 1'b0;
      continuing <= part_end;
    end else if (pixel_valid && pixel_end_of_row) begin
      row_number <= row_number + 12'd1;
      if (real_end)
        dropping <= 1'b1;
    end
  end

  // QUEUE
  logic [18:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    load;
  logic                    filled;          // count is not 0
  logic                    ready_loaded;    // pixel_ready after a load
  logic                    ready_held;      // pixel_ready without one
  logic [11:0]             pix_data_complement;
  logic [3:0]              pix_stripe;
  logic [3:0]              stripe_done_number_complement;

  // pix_ready arrives late in the cycle, so the outcomes with and without a load are formed first
  assign filled = count != '0;
  assign load = (!pix_valid || pix_ready) && filled;
  assign ready_loaded = count + (POINTER_BITS + 1)'(keep) + (POINTER_BITS + 1)'(SLACK) <=
                        (POINTER_BITS + 1)'(DEPTH + 1);
  assign ready_held = count + (POINTER_BITS + 1)'(keep) + (POINTER_BITS + 1)'(SLACK) <=
                      (POINTER_BITS + 1)'(DEPTH);

  always_comb begin
    count_next = count;
    if (keep && !load) begin
      count_next = count + 1'b1;
    end else if (!keep && load) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      entry[write_pointer] <= {pixel_data, pixel_first && !continuing, pixel_end_of_row, end_of_stripe, pixel_stripe};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pixel_ready <= 1'b0;
    end else begin
      if (keep) begin
        write_pointer <= POINTER_BITS'(write_pointer + 1'b1);
      end
      if (load) begin
        read_pointer <= POINTER_BITS'(read_pointer + 1'b1);
      end
      count <= count_next;
      pixel_ready <= load ? ready_loaded : ready_held;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
    end else if (load) begin
      pix_valid <= 1'b1;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  // The data and stripe number registers hold the complement, because the flops have
  // only an inverted output and the ports then need no inverter.
  always_ff @(posedge clk) begin
    if (load) begin
      pix_data_complement <= ~entry[read_pointer][18:7];
      pix_stripe <= entry[read_pointer][3:0];
    end
  end

  // The markers are reset so that no framing output is unknown before the first sample
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_sos <= 1'b0;
      pix_eol <= 1'b0;
      pix_eos <= 1'b0;
    end else if (load) begin
      pix_sos <= entry[read_pointer][6];
      pix_eol <= entry[read_pointer][5];
      pix_eos <= entry[read_pointer][4];
    end
  end

  // STRIPE DONE
  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_done <= 1'b0;
    end else begin
      stripe_done <= pix_valid && pix_ready && pix_eos;
    end
    stripe_done_number_complement <= ~pix_stripe;
  end

  assign pix_data = ~pix_data_complement;
  assign stripe_done_number = ~stripe_done_number_complement;

  // The early stop leaves room for every sample the inverse can still send
  always_ff @(posedge clk) begin
    if (!reset && keep) begin
      assert (count != (POINTER_BITS + 1)'(DEPTH) || load);
    end
  end

endmodule
