// Stream input: skid buffer, stripe framing and geometry counters for one sample link.
module uele_stream_in #(
  parameter bit REFERENCE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // LINK
  input  logic [11:0] in_data,
  input  logic        in_valid,
  input  logic        in_sos,
  input  logic        in_eol,
  input  logic        in_eos,
  input  logic [3:0]  in_stripe,
  output logic        in_ready,

  input  logic        enable,
  input  logic        chroma,

  // GEOMETRY (reference only)
  // verilator lint_off UNUSEDSIGNAL
  input  logic        geometry_valid,
  input  logic [8:0]  geometry_width_last,    // width - 1
  input  logic [11:0] geometry_height_last,   // height - 1
  input  logic        geometry_height_known,
  input  logic [3:0]  geometry_stripe,
  input  logic        geometry_chroma,
  input  logic [11:0] lag_rows,               // rows of the due stripe the lag rule allows now
  input  logic        lag_all_rows,
  // verilator lint_on UNUSEDSIGNAL

  // SAMPLES
  output logic        sample_valid,
  output logic [11:0] sample_data,
  output logic [8:0]  sample_column,
  output logic        sample_row_start,       // sample_column is 0
  output logic [11:0] sample_row,
  output logic        sample_first,
  output logic        sample_last_column,
  output logic        sample_last_row,
  output logic [3:0]  sample_stripe,
  output logic        sample_chroma,
  input  logic        sample_take,

  output logic        framing_error,
  output logic        stripe_error,
  output logic        stripe_active,

  // STRIPE HEIGHTS
  // verilator lint_off UNUSEDSIGNAL
  input  logic        current_end,            // reference only: stripe_end of the current link
  input  logic [11:0] current_height_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic        stripe_end,             // current only: a stripe ended at the link, with its height - 1
  output logic [11:0] stripe_height_last,
  output logic        stripe_continues        // current only: the stripe goes on after a part of PART_ROWS rows
);

  // A stripe taller than PART_ROWS is taken in parts of that many rows and a last part of the rest, so that
  // no row count passes 12 bits. The current link ends each part but the last one as a stripe and reports
  // its height - 1 as PART_MARK, which no other stripe has.
  localparam logic [11:0] PART_ROWS = 12'd4088;
  localparam logic [11:0] PART_MARK = 12'hfff;

  // SKID BUFFER
  logic [18:0] fifo_entry [2];
  logic        fifo_read_pointer;
  logic        fifo_write_pointer;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        accept;
  logic        port_held_allowed;             // the port may take a sample after a cycle without one
  logic        port_accept_allowed;           // the same after a cycle with one
  logic        pop;
  logic [18:0] head;
  logic [11:0] head_data;
  logic        head_sos;
  logic        head_eol;
  logic        head_eos;
  logic [3:0]  head_stripe;

  assign accept = in_valid & in_ready;
  assign head = fifo_entry[fifo_read_pointer];
  assign head_data = head[11:0];
  assign head_sos = head[12];
  assign head_eol = head[13];
  assign head_eos = head[14];
  assign head_stripe = head[18:15];
  assign fifo_count_next = fifo_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (accept)
      fifo_entry[fifo_write_pointer] <= {in_stripe, in_eos, in_eol, in_sos, in_data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read_pointer <= 1'b0;
      fifo_write_pointer <= 1'b0;
      fifo_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (accept)
        fifo_write_pointer <= ~fifo_write_pointer;
      if (pop)
        fifo_read_pointer <= ~fifo_read_pointer;
      fifo_count <= fifo_count_next;
      in_ready <= accept ? enable & (fifo_count + 2'd1 - {1'b0, pop} != 2'd2) & port_accept_allowed
                         : enable & (fifo_count - {1'b0, pop} != 2'd2) & port_held_allowed;
    end
  end

  // STRIPE STATE
  logic        active;
  logic        synchronized;                  // a stripe start was seen since reset
  logic        width_known;
  logic        overrun;                        // first row passed an illegal end of line
  logic        ending;                         // end of stripe seen in this row
  logic        padding;                        // adding rows after an illegal stripe height
  logic        continuing;                     // the stripe goes on in another part
  logic [8:0]  width_last;                     // width - 1
  logic [8:0]  column;
  logic [11:0] row;
  logic        out_valid;
  logic        output_free;
  logic        head_present;

  assign head_present = fifo_count != 2'd0;
  assign output_free = ~out_valid | sample_take;

  // Position of the head sample
  logic        last_column;
  logic        stripe_start;
  logic        discard;
  logic        framing_now;
  logic        stripe_mismatch;
  logic        geometry_last_row;
  logic [11:0] sample_data_complement;
  logic [8:0]  sample_column_complement;
  logic        sample_row_start_complement;
  logic [11:0] sample_row_complement;
  logic        sample_first_complement;
  logic        sample_last_column_complement;
  logic        last_row_complement;
  logic [3:0]  sample_stripe_complement;
  logic        sample_chroma_complement;
  logic        take_sample;
  logic [8:0]  head_column;
  logic [11:0] head_row;
  logic        head_width_known;
  logic        head_overrun;
  logic        head_ending;
  logic [11:0] height;
  logic        height_illegal;
  logic        pad_start;
  logic        pad_end;
  logic        pad_step;
  logic        step;
  logic        stripe_finish;
  logic        end_of_stripe;
  logic        part_last_row;
  logic        part_end;

  // Position of the head sample, restarted by a stripe start. The increments are formed from the counters
  // and chosen afterwards, which keeps the carries out of the select path.
  logic [8:0]  column_following;
  logic [11:0] row_following;

  assign column_following = stripe_start ? 9'd1 : column + 9'd1;
  assign row_following = stripe_start ? 12'd1 : row + 12'd1;
  assign head_column = stripe_start ? 9'd0 : column;
  assign head_row = stripe_start ? 12'd0 : row;
  assign head_width_known = stripe_start ? REFERENCE : width_known;
  assign head_overrun = ~stripe_start & overrun;
  assign head_ending = ~stripe_start & ending;
  assign height = row_following;
  assign height_illegal = (height < 12'd16) | (height[2:0] != 3'd0);
  assign part_last_row = ~REFERENCE & (head_row == PART_ROWS - 12'd1);

  // Added rows repeat the last sample taken and pop nothing from the link
  assign pad_step = padding & output_free;
  assign step = take_sample | pad_step;

  assign geometry_last_row = geometry_height_known & (sample_row == geometry_height_last);

  generate
    if (REFERENCE) begin : g_reference
      logic        out_sos;
      logic        out_eol;
      logic        out_eos;
      logic        out_added;
      logic        stripe_end_now;
      logic        real_height_known;
      logic [11:0] real_height_last;
      logic        real_last_row;

      always_ff @(posedge clk) begin
        if (output_free && take_sample) begin
          out_sos <= head_sos;
          out_eol <= head_eol;
          out_eos <= head_eos;
        end
        if (output_free && step)
          out_added <= padding;
      end

      // REAL HEIGHT
      // The geometry counts the rows that the current link added to a stripe of illegal height, and
      // the reference link does not carry them. The link ends the stripe at the real height, and the
      // rows after it are added here.
      uele_height_queue #(
        .DEPTH (4)
      ) u_heights (
        .clk         (clk),
        .reset       (reset),
        .push        (current_end),
        .push_height (current_height_last),
        .pop         (stripe_end_now),
        .head_valid  (real_height_known),
        .head_height (real_height_last)
      );

      assign real_last_row = real_height_known & (sample_row == real_height_last);
      assign pad_start = take_sample & last_column & real_height_known & (head_row == real_height_last) &
                         (head_row != geometry_height_last);
      assign pad_end = pad_step & last_column & (head_row == geometry_height_last);
      assign stripe_finish = stripe_end_now;
      assign part_end = stripe_end_now & real_height_known & (real_height_last == PART_MARK);
      assign stripe_end = 1'b0;
      assign stripe_height_last = 12'd0;
      assign stripe_continues = 1'b0;

      assign last_column = stripe_start ? (geometry_width_last == 9'd0) : (column == width_last);
      // A sample that ends the stripe in the reference geometry is only recognised at its take.
      assign stripe_end_now = sample_take & sample_last_column & geometry_last_row;
      // The next part of a stripe starts without a stripe start
      assign stripe_start = ~active & geometry_valid & (continuing | head_sos & (head_stripe == geometry_stripe));
      assign stripe_mismatch = ~active & ~continuing & head_sos & geometry_valid & (head_stripe != geometry_stripe);
      assign discard = ~active & ~continuing & (~head_sos | stripe_mismatch);
      assign pop = head_present & ~stripe_end_now & ~padding &
                   (discard | (output_free & (active | stripe_start)));
      assign framing_now = sample_take & ~out_added &
                           ((out_eol != sample_last_column) |
                            (out_eos != (sample_last_column & real_last_row)) |
                            (out_sos & ~sample_first));

      // PORT POSITION
      // The link counts the due stripe in its geometry, so that in_ready obeys the lag rule for the sample
      // that would be accepted in the next cycle. A sample offered while no stripe is open may be the
      // matching stripe start, so it is accepted (and perhaps discarded) only when row 0 is allowed. The
      // outcomes with and without an accept are formed from flops, and the link's inputs choose last.
      logic        port_active;                 // the matching stripe start was accepted, its last sample not yet
      logic        port_done;                   // the last sample was accepted, the stripe has not ended at the output
      logic [8:0]  port_column;
      logic [8:0]  port_column_end;             // last column of the due stripe
      logic [11:0] port_row;
      logic [11:0] port_row_following;          // port_row + 1, kept to shorten the ready path
      logic [11:0] port_row_after;              // port_row_following + 1, a cycle late
      logic        port_last_column;
      logic        port_last_row;
      logic        port_match;                  // the offered sample starts the due stripe
      logic [11:0] port_end_row;
      logic        port_done_held;              // port_done after this cycle, without an end at the link
      logic        port_idle_allowed;
      logic        first_row_allowed;
      logic        row_allowed;
      logic        following_row_allowed;

      assign port_last_column = port_column == port_column_end;
      assign port_end_row = (real_height_last == PART_MARK) ? PART_ROWS - 12'd1 : real_height_last;
      assign port_last_row = real_height_known & (port_row == port_end_row);
      // The first sample of a part is accepted only after the part before has ended at the output
      assign port_match = geometry_valid & (continuing | in_sos & (in_stripe == geometry_stripe));
      assign port_done_held = port_done & ~stripe_end_now;
      assign first_row_allowed = lag_all_rows | (lag_rows != 12'd0);
      assign row_allowed = lag_all_rows | (port_row < lag_rows);
      assign following_row_allowed = lag_all_rows | (port_row_following < lag_rows);

      // The geometry names the next stripe only from the cycle after the end at the output, so the link
      // waits while the head is still active
      assign port_idle_allowed = ~port_done_held & ~active & geometry_valid & first_row_allowed;
      assign port_held_allowed = port_active ? row_allowed : port_idle_allowed;

      always_comb begin
        if (port_active)
          port_accept_allowed = port_last_column ? ~port_last_row & following_row_allowed : row_allowed;
        else
          port_accept_allowed = port_match ? first_row_allowed : port_idle_allowed;
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          port_active <= 1'b0;
          port_done <= 1'b0;
        end else begin
          port_done <= port_done_held | (accept & port_active & port_last_column & port_last_row);
          if (accept) begin
            if (port_active)
              port_active <= ~(port_last_column & port_last_row);
            else
              port_active <= port_match;
          end
        end
      end

      // The position is not read while no stripe is open at the port, so it holds the values after a stripe
      // start until one is accepted, and the link's inputs do not reach it. Rows are at least 64 samples, so
      // the row increment can be formed a cycle ahead and kept out of the accept path.
      always_ff @(posedge clk) begin
        port_row_after <= port_row_following + 12'd1;
      end

      always_ff @(posedge clk) begin
        if (!port_active) begin
          port_column <= 9'd1;
          port_column_end <= geometry_width_last;
          port_row <= 12'd0;
          port_row_following <= 12'd1;
        end else if (accept) begin
          if (port_last_column) begin
            port_column <= 9'd0;
            port_row <= port_row_following;
            port_row_following <= port_row_after;
          end else begin
            port_column <= port_column + 9'd1;
          end
        end
      end

      // Two row ends never follow each other
      always_ff @(posedge clk) begin
        if (!reset && port_active && accept && port_last_column)
          assert (port_row_after == port_row_following + 12'd1);
      end
    end else begin : g_current
      logic legal_width;

      assign legal_width = (head_column[3:0] == 4'hf) & (head_column >= 9'd63);
      assign last_column = head_width_known ? (head_column == width_last)
                                            : (legal_width & (head_eol | head_overrun)) | (head_column == 9'd511);
      assign stripe_start = ~active & (head_sos | continuing);
      assign stripe_mismatch = 1'b0;
      assign discard = ~active & ~head_sos & ~continuing;
      assign pop = head_present & ~padding & (discard | output_free);
      assign framing_now = 1'b0;
      assign port_held_allowed = 1'b1;
      assign port_accept_allowed = 1'b1;

      // A stripe of illegal height is completed with added rows up to the next legal height, because
      // the coarse engine takes its rows in groups of eight. The pixel output drops them again.
      assign pad_start = end_of_stripe & height_illegal;
      assign pad_end = pad_step & last_column & ~height_illegal;
      assign stripe_finish = (end_of_stripe & ~height_illegal) | pad_end;
      assign part_end = end_of_stripe & ~head_ending & ~head_eos;
      assign stripe_continues = continuing;

      always_ff @(posedge clk) begin
        if (reset)
          stripe_end <= 1'b0;
        else
          stripe_end <= end_of_stripe;
      end

      always_ff @(posedge clk) begin
        if (end_of_stripe)
          stripe_height_last <= part_end ? PART_MARK : head_row;
      end
    end
  endgenerate

  logic        current_framing;

  assign take_sample = pop & ~discard;
  assign end_of_stripe = take_sample & last_column & (head_ending | head_eos | part_last_row) & ~REFERENCE;

  // Framing faults of the current stream, judged when the head sample is taken
  always_comb begin
    current_framing = 1'b0;
    if (!REFERENCE && pop) begin
      if (discard) begin
        current_framing = synchronized;
      end else begin
        if (active && head_sos)
          current_framing = 1'b1;
        if (head_width_known && (head_eol != last_column))
          current_framing = 1'b1;
        if (!head_width_known && head_eol && !last_column)
          current_framing = 1'b1;
        if (!head_width_known && last_column && !head_eol)
          current_framing = 1'b1;
        if (head_eos && !last_column)
          current_framing = 1'b1;
        if (end_of_stripe && height_illegal)
          current_framing = 1'b1;
        if (part_end)
          current_framing = 1'b1;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      synchronized <= 1'b0;
      width_known <= 1'b0;
      overrun <= 1'b0;
      ending <= 1'b0;
      padding <= 1'b0;
      continuing <= 1'b0;
      width_last <= 9'd0;
      column <= 9'd0;
      row <= 12'd0;
      framing_error <= 1'b0;
      stripe_error <= 1'b0;
    end else begin
      framing_error <= current_framing | framing_now;
      stripe_error <= pop & stripe_mismatch;

      if (pop & stripe_start) begin
        active <= 1'b1;
        synchronized <= 1'b1;
        if (REFERENCE)
          width_last <= geometry_width_last;
      end

      if (step) begin
        overrun <= head_overrun | (~head_width_known & head_eol & ~last_column);
        ending <= head_ending | (head_eos & ~padding);
        width_known <= head_width_known;
        if (last_column) begin
          column <= 9'd0;
          row <= row_following;
          ending <= 1'b0;
          if (!head_width_known) begin
            width_known <= 1'b1;
            width_last <= head_column;
          end
        end else begin
          column <= column_following;
          row <= head_row;
        end
      end

      if (part_end)
        continuing <= 1'b1;
      else if (REFERENCE ? pop & stripe_start : end_of_stripe)
        continuing <= 1'b0;

      if (pad_start)
        padding <= 1'b1;
      if (pad_end)
        padding <= 1'b0;

      if (stripe_finish)
        active <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= step;
    end
  end

  // The sample registers hold the complement, because the flops have only an inverted
  // output and the sample outputs then need no inverter.
  always_ff @(posedge clk) begin
    if (output_free && step) begin
      sample_column_complement <= ~head_column;
      sample_row_start_complement <= ~(head_column == 9'd0);
      sample_row_complement <= ~head_row;
      sample_first_complement <= ~stripe_start;
      sample_last_column_complement <= ~last_column;
      last_row_complement <= ~((padding | head_ending | head_eos | part_last_row) & ~height_illegal);
    end
    if (output_free && take_sample) begin
      if (stripe_start && !continuing) begin
        sample_stripe_complement <= ~head_stripe;
        sample_chroma_complement <= ~(REFERENCE ? geometry_chroma : chroma);
      end
    end
  end

  // The sample data reaches every lane of the consumers, so its register is clocked through a gate instead
  // of holding its value through a multiplexer fed back from that wide net.
  logic sample_load;
  logic clk_sample;

  assign sample_load = output_free & take_sample;

  uele_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (test_mode),
    .gated_clock (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_data_complement <= ~head_data;
  end

  assign sample_valid = out_valid;
  assign sample_data = ~sample_data_complement;
  assign sample_column = ~sample_column_complement;
  assign sample_row_start = ~sample_row_start_complement;
  assign sample_row = ~sample_row_complement;
  assign sample_first = ~sample_first_complement;
  assign sample_last_column = ~sample_last_column_complement;
  assign sample_last_row = REFERENCE ? geometry_last_row : ~last_row_complement;
  assign sample_stripe = ~sample_stripe_complement;
  assign sample_chroma = ~sample_chroma_complement;
  assign stripe_active = active;

endmodule
