// Vertical synthesis of the level-1 inverse, with its line state and output rows in the two inverse macros.
module uele_inv_column (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // COLUMNS
  input  logic         column_valid,
  input  logic [63:0]  column_data,
  input  logic         column_top,
  input  logic         column_second,
  input  logic         column_bottom,
  input  logic [9:0]   column_width,
  input  logic [3:0]   column_stripe,
  output logic         column_pop,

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
  input  logic         stripe_entered
);

  localparam int ALPHA = -819;
  localparam int BETA = 1463;
  localparam int GAMMA = -860;

  // Storage. The line state of a column is a record of seven 16-bit lanes: lo(2i),
  // lo(2i+1), hi(2i+1), d(2i), d(2i-1), xa(2i-1), xa(2i-2). Records are packed
  // without gaps, eight to seven words, into words 0 to 447 used as a queue: each
  // pass reads the records of the previous pass in column order and appends its own.
  // Words 448 to 511 hold finished output rows, ten 12-bit samples and a 6-bit link
  // to the next word of the same row queue. The last word of a row holds its n samples
  // in positions 10 - n to 9. Word w sits in macro w[0] at address w[8:1].
  localparam int STATE_WORDS = 448;

  // PASS KINDS
  // Pass i of a stripe runs with block row i. Two tail passes follow the last block
  // row, with the bottom mirror. Output rows are (2i - 3, 2i - 2) for a normal pass.
  typedef enum logic [2:0] {
    PASS_TOP,     // block row 0, no output
    PASS_SECOND,  // block row 1, row 0 only
    PASS_NORMAL,
    PASS_TAIL,    // rows H - 3 and H - 2
    PASS_FINAL    // row H - 1
  } pass_kind_t;

  // PIPELINE ENABLE
  logic advance;
  logic clk_advance;
  logic room_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b1;
    end else begin
      advance <= room_next;
    end
  end

  uele_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clock (clk_advance)
  );

  // RECORD READER
  logic [127:0] read_word [4];
  logic [2:0]   read_count;
  logic [2:0]   read_flight;
  logic [2:0]   read_record;
  logic [8:0]   read_pointer;
  logic [8:0]   stored_words;
  logic         read_request;
  logic         read_grant;
  logic         read_return;
  logic [127:0] read_return_data;
  logic [111:0] record;
  logic         record_available;
  logic         record_pop;

  assign read_request = stored_words != 9'd0 && read_count + read_flight < 3'd4;

  // Word queue, oldest first
  // A pop that frees the oldest word decides late in the cycle, after the issue,
  // and the shift moves 384 bits. So the words shift one cycle after the pop, and
  // until then the queue is read one word further on. With a shift pending at most
  // three words are queued, so the four registers always suffice. A returned word
  // goes to the place after the queued words, counted before this cycle's pop.
  logic       read_shift;
  logic [2:0] read_count_shifted;
  logic [3:0] shift_pending;     // one copy per 32-bit part of the two words read
  logic [2:0] read_record_next;
  logic [7:0] record_select [2];  // read_record one-hot, one copy per half record

  assign read_shift = record_pop && read_record != 3'd0;
  assign read_count_shifted = read_count - 3'(read_shift);
  assign read_record_next = reset ? 3'd0 : read_record + 3'(record_pop);

  // Copies are separate registers, since synthesis merges equal bits of one register
  for (genvar part = 0; part < 4; part++) begin : g_shift_pending
    logic copy_replica;

    always_ff @(posedge clk) begin
      copy_replica <= read_shift && !reset;
    end

    assign shift_pending[part] = copy_replica;
  end

  // Each copy rotates with a pop
  for (genvar half = 0; half < 2; half++) begin : g_record_select
    logic [7:0] copy_replica;

    always_ff @(posedge clk) begin
      if (reset) begin
        copy_replica <= 8'd1;
      end else if (record_pop) begin
        copy_replica <= {copy_replica[6:0], copy_replica[7]};
      end
    end

    assign record_select[half] = copy_replica;
  end

  always_ff @(posedge clk) begin
    if (shift_pending[0]) begin
      read_word[0] <= read_word[1];
      read_word[1] <= read_word[2];
      read_word[2] <= read_word[3];
    end
    if (read_return) begin
      read_word[read_count[1:0]] <= read_return_data;
    end
  end

  always_ff @(posedge clk) begin
    read_record <= read_record_next;
    if (reset) begin
      read_count <= 3'd0;
      read_flight <= 3'd0;
      read_pointer <= 9'd0;
    end else begin
      read_count <= read_count_shifted + 3'(read_return);
      read_flight <= read_flight + 3'(read_grant) - 3'(read_return);
      if (read_grant) begin
        read_pointer <= read_pointer == 9'(STATE_WORDS - 1) ? 9'd0 : read_pointer + 9'd1;
      end
    end
  end

  // The two oldest words
  logic [127:0] oldest [2];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      oldest[0][32 * part +: 32] = shift_pending[part] ? read_word[1][32 * part +: 32]
                                                               : read_word[0][32 * part +: 32];
      oldest[1][32 * part +: 32] = shift_pending[part] ? read_word[2][32 * part +: 32]
                                                               : read_word[1][32 * part +: 32];
    end
  end

  // One-hot read of the record at each of the eight offsets, which maps onto wide
  // AND-OR cells with fewer cells than an indexed multiplexer
  always_comb begin
    record = '0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [111:0] aligned;
      for (int lane = 0; lane < 7; lane++) begin
        if (offset == 0) begin
          aligned[16 * lane +: 16] = oldest[0][16 * lane +: 16];
        end else if (lane < offset) begin
          aligned[16 * lane +: 16] = oldest[0][16 * (8 - offset + lane) +: 16];
        end else begin
          aligned[16 * lane +: 16] = oldest[1][16 * (lane - offset) +: 16];
        end
      end
      for (int half = 0; half < 2; half++) begin
        record[56 * half +: 56] = record[56 * half +: 56]
                                  | ({56{record_select[half][offset]}} & aligned[56 * half +: 56]);
      end
    end
  end

  assign record_available = read_record == 3'd0 || read_record == 3'd7 ? read_count != 3'd0 : read_count >= 3'd2;

  // ENGINE CONTROL
  // A pass walks the columns of one block row. The tail and final passes of a stripe
  // share their walk with the top and second passes of the next stripe when both
  // stripes have the same width, so the next stripe's first block rows enter while
  // the last rows of the previous stripe leave. Such a pass issues two slots per
  // column, the old stripe's first. The two halves of a record travel together:
  // lanes 4 to 6 are read by the final pass, lanes 0 to 3 by the second pass.
  localparam logic [5:0] WAIT_LIMIT = 6'd63;

  // Stripes entered
  // Stripes that have entered on the current link, less those whose final pass has
  // started. The old stripe of a due tail or final pass is the oldest, so a count of
  // 2 or more means that a later stripe has entered.
  logic [2:0] stripes_entered;
  logic       stripe_closed;
  logic       later_entered;

  assign later_entered = stripes_entered >= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      stripes_entered <= 3'd0;
    end else begin
      stripes_entered <= stripes_entered + 3'(stripe_entered) - 3'(stripe_closed);
    end
  end

  logic       pass_running;      // a pass has issued its first column
  logic       pass_slot;         // the new stripe's slot of the column is next
  logic       pass_old;          // the pass has an old stripe's slot
  logic       pass_new;          // the pass has a new stripe's slot
  pass_kind_t pass_old_kind;
  pass_kind_t pass_new_kind;
  logic       pass_through;      // a final pass carries the next stripe's top lanes
  logic [8:0] pass_column;
  logic [9:0] pass_width;
  logic [3:0] old_stripe;
  logic [3:0] new_stripe;
  logic [1:0] tail_due;          // 1: tail pass next, 2: final pass next
  logic       carry;             // the records hold the next stripe's top lanes
  logic [5:0] wait_count;
  logic       descriptor_room;

  pass_kind_t column_kind;
  pass_kind_t start_old_kind;
  logic [3:0] start_old_stripe;
  logic       start_old;
  logic       start_new;
  logic       join_ready;
  logic       join_ready_held;
  logic       join_refused_held;
  pass_kind_t start_new_kind;
  logic       waiting;
  logic       slot_old;
  logic       both;
  logic       effective_old;
  logic       effective_new;
  pass_kind_t effective_old_kind;
  pass_kind_t effective_new_kind;
  logic       effective_through;

  pass_kind_t kind;
  logic [9:0] width;
  logic [3:0] stripe;
  logic       needs_column;
  logic       needs_record;
  logic       needs_descriptor;
  logic       issue;
  logic       last_column;
  logic       pass_end;
  logic       out_odd;
  logic       out_even;
  logic       slot_push;
  logic       slot_hold;
  logic       slot_merge;
  logic       slot_through;

  // The kind is decoded only for a valid column, so that the context bits of an
  // empty window, which have no reset, reach no control register.
  always_comb begin
    if (!column_valid) begin
      column_kind = PASS_NORMAL;
    end else if (column_top) begin
      column_kind = PASS_TOP;
    end else if (column_second) begin
      column_kind = PASS_SECOND;
    end else begin
      column_kind = PASS_NORMAL;
    end
  end

  // Pass start
  // With a tail or final pass due, the next stripe joins when its column is at the
  // head. If another column is at the head, or none comes within 63 cycles, the old
  // stripe goes alone. With no later stripe entered on the current link it goes at
  // once, since a stripe's first column needs at least 1,024 current samples and
  // could never come within the wait. The join test is registered to keep it off
  // the issue path, and is valid for a head column that no issue moved in the last
  // cycle.
  assign start_old = tail_due != 2'd0;
  assign start_old_kind = tail_due == 2'd1 ? PASS_TAIL : PASS_FINAL;
  assign start_old_stripe = tail_due == 2'd1 ? new_stripe : old_stripe;
  assign join_ready = column_valid && column_width == pass_width && (carry ? column_second : column_top);
  assign start_new = start_old ? join_ready_held : column_valid;
  assign start_new_kind = start_old ? (carry ? PASS_SECOND : PASS_TOP) : column_kind;
  assign waiting = !pass_running && start_old && !join_ready_held && !join_refused_held
                   && later_entered && wait_count != WAIT_LIMIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      join_ready_held <= 1'b0;
      join_refused_held <= 1'b0;
    end else begin
      join_ready_held <= join_ready && !issue;
      join_refused_held <= column_valid && !join_ready && !issue;
    end
  end

  assign effective_old = pass_running ? pass_old : start_old;
  assign effective_new = pass_running ? pass_new : start_new;
  assign effective_old_kind = pass_running ? pass_old_kind : start_old_kind;
  assign effective_new_kind = pass_running ? pass_new_kind : start_new_kind;
  assign effective_through = pass_running ? pass_through : carry && !start_new;
  assign both = effective_old && effective_new;
  assign slot_old = effective_old && !pass_slot;

  assign kind = slot_old ? effective_old_kind : effective_new_kind;
  assign width = pass_running || start_old ? pass_width : column_width;
  always_comb begin
    if (slot_old) begin
      stripe = pass_running ? old_stripe : start_old_stripe;
    end else begin
      stripe = pass_running ? new_stripe : column_stripe;
    end
  end

  assign needs_column = kind == PASS_TOP || kind == PASS_SECOND || kind == PASS_NORMAL;
  assign needs_record = kind != PASS_TOP;
  assign needs_descriptor = pass_column == 9'd0 && kind != PASS_TOP;
  assign out_odd = kind == PASS_NORMAL || kind == PASS_TAIL || kind == PASS_FINAL;
  assign out_even = kind == PASS_SECOND || kind == PASS_NORMAL || kind == PASS_TAIL;
  assign last_column = pass_column == 9'(width - 10'd1);
  assign pass_end = last_column && !(both && slot_old);
  assign issue = advance
                 && !waiting
                 && (!needs_column || column_valid)
                 && (!needs_record || record_available)
                 && (!needs_descriptor || descriptor_room);
  // The pop is formed apart from the issue. An old stripe's slot is a tail or final
  // slot, which takes no column, and a new stripe's slot always takes one, so the
  // pop needs only whether the new slot is a top slot.
  logic new_top;

  assign new_top = pass_running ? pass_new_kind == PASS_TOP : (start_old ? !carry : column_valid && column_top);
  assign column_pop = advance && !waiting && !slot_old && column_valid
                      && (new_top || (record_available && (pass_column != 9'd0 || descriptor_room)));
  // The final slot only looks at a record that the second slot of its column takes
  assign record_pop = issue && needs_record && !(slot_old && both && effective_new_kind == PASS_SECOND);

  // Record writes: a tail slot followed by a top slot holds its lanes for the top
  // slot's record, and a final slot without the second pass writes the top lanes back.
  assign slot_through = slot_old && kind == PASS_FINAL && effective_through;
  assign slot_hold = slot_old && kind == PASS_TAIL && both;
  assign slot_merge = !slot_old && kind == PASS_TOP && both;
  assign slot_push = needs_column || (kind == PASS_TAIL && !both) || slot_through;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_running <= 1'b0;
      pass_slot <= 1'b0;
      pass_column <= 9'd0;
      tail_due <= 2'd0;
      carry <= 1'b0;
      wait_count <= 6'd0;
    end else begin
      if (pass_running || !start_old) begin
        wait_count <= 6'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 6'd1;
      end
      if (issue) begin
        pass_running <= !pass_end;
        pass_slot <= both && slot_old;
        if (both && slot_old) begin
          pass_column <= pass_column;
        end else begin
          pass_column <= last_column ? 9'd0 : pass_column + 9'd1;
        end
        if (pass_end) begin
          if (effective_new && effective_new_kind == PASS_NORMAL && column_bottom) begin
            tail_due <= 2'd1;
          end else if (effective_old && effective_old_kind == PASS_TAIL) begin
            tail_due <= 2'd2;
          end else begin
            tail_due <= 2'd0;
          end
          carry <= both && effective_old_kind == PASS_TAIL;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !pass_running) begin
      pass_old <= start_old;
      pass_new <= start_new;
      pass_old_kind <= start_old_kind;
      pass_new_kind <= start_new_kind;
      pass_through <= carry && !start_new;
      pass_width <= width;
      old_stripe <= start_old_stripe;
      if (start_new) begin
        new_stripe <= column_stripe;
      end
    end
  end

  assign stripe_closed = issue && !pass_running && start_old && start_old_kind == PASS_FINAL;

  // Checks
  logic reset_seen;              // the one-hot selects hold from the first reset

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (column_pop == (issue && needs_column));
    end
    if (!reset && stripe_closed) begin
      assert (stripes_entered != 3'd0);
    end
    if (!reset && stripe_entered && !stripe_closed) begin
      assert (stripes_entered != 3'd7);
    end
    if (!reset && reset_seen) begin
      for (int half = 0; half < 2; half++) begin
        assert (record_select[half] == 8'd1 << read_record);
      end
    end
  end

  // ENGINE PIPELINE
  logic        issue_valid;
  pass_kind_t  issue_kind;
  logic        issue_odd;
  logic        issue_even;
  logic        issue_end;
  logic [3:0]  issue_record;     // push, hold, merge, through
  logic [15:0] new_low [2];
  logic [15:0] new_high [2];
  logic [15:0] lane [7];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
    issue_kind <= kind;
    issue_odd <= out_odd;
    issue_even <= out_even;
    issue_end <= last_column;
    issue_record <= {slot_push, slot_hold, slot_merge, slot_through};
    new_high[0] <= column_data[31:16];
    // A final slot that writes the top lanes back sends them down the column lanes
    if (slot_through) begin
      new_low[0] <= record[15:0];
      new_low[1] <= record[31:16];
      new_high[1] <= record[47:32];
    end else begin
      new_low[0] <= column_data[15:0];
      new_low[1] <= column_data[47:32];
      new_high[1] <= column_data[63:48];
    end
    for (int k = 0; k < 7; k++) begin
      lane[k] <= record[16 * k +: 16];
    end
  end

  // Control: valid, kind, odd, even, end
  logic [6:0] control [10];

  assign control[0] = {issue_valid, issue_kind, issue_odd, issue_even, issue_end};

  always_ff @(posedge clk_advance) begin
    for (int k = 1; k < 10; k++) begin
      control[k] <= reset ? '0 : control[k - 1];
    end
  end

  // Record control: push, hold, merge, through
  // Stages alternate in polarity like the delay lines below, so stage 6 is true.
  logic [3:0] record_control [7];

  assign record_control[0] = issue_record;

  always_ff @(posedge clk_advance) begin
    for (int k = 1; k < 7; k++) begin
      record_control[k] <= ~record_control[k - 1];
    end
  end

  logic top_0;
  logic tail_0;
  logic second_3;
  logic tail_3;
  logic second_6;
  logic final_6;

  // Kind decodes at stages 0, 3 and 6, registered beside the stage they describe,
  // since each selects a lifting operand. Reset clears the delayed kinds to the top
  // kind, for which the decodes at stages 3 and 6 are false.
  always_ff @(posedge clk_advance) begin
    top_0 <= kind == PASS_TOP;
    tail_0 <= kind == PASS_TAIL;
    second_3 <= !reset && control[2][5:3] == PASS_SECOND;
    tail_3 <= !reset && control[2][5:3] == PASS_TAIL;
    second_6 <= !reset && control[5][5:3] == PASS_SECOND;
    final_6 <= !reset && control[5][5:3] == PASS_FINAL;
  end

  // Delay lines
  // Each stage holds the complement of the stage before it, and a line fed from a
  // register starts with the complement. The scan flops have only an inverted
  // output, so a line of true copies would cost an inverter for every bit. Taps at
  // odd stages of the register-fed lines and at even stages of the others are true.
  logic [15:0] low_0_delay [6];
  logic [15:0] low_1_delay [6];
  logic [15:0] high_1_delay [6];
  logic [15:0] state_low_0_delay [3];
  logic [15:0] state_low_1_delay [3];
  logic [15:0] state_d_0_delay [6];
  logic [15:0] state_d_m_delay [6];
  logic [15:0] state_x_mm_delay [6];
  logic [15:0] state_x_m_delay [9];
  logic [15:0] d_a_delay [3];
  logic [15:0] d_b_delay [3];
  logic [15:0] x_a_delay [3];
  logic [15:0] d_a;
  logic [15:0] d_b;
  logic [15:0] x_a;
  logic [15:0] x_b;
  logic [15:0] b_a;
  logic [15:0] b_b;

  always_ff @(posedge clk_advance) begin
    low_0_delay[0] <= ~new_low[0];
    low_1_delay[0] <= ~new_low[1];
    high_1_delay[0] <= ~new_high[1];
    state_low_0_delay[0] <= ~lane[0];
    state_low_1_delay[0] <= ~lane[1];
    state_d_0_delay[0] <= ~lane[3];
    state_d_m_delay[0] <= ~lane[4];
    state_x_m_delay[0] <= ~lane[5];
    state_x_mm_delay[0] <= ~lane[6];
    d_a_delay[0] <= d_a;
    d_b_delay[0] <= d_b;
    x_a_delay[0] <= x_a;
    for (int k = 1; k < 6; k++) begin
      low_0_delay[k] <= ~low_0_delay[k - 1];
      low_1_delay[k] <= ~low_1_delay[k - 1];
      high_1_delay[k] <= ~high_1_delay[k - 1];
      state_d_0_delay[k] <= ~state_d_0_delay[k - 1];
      state_d_m_delay[k] <= ~state_d_m_delay[k - 1];
      state_x_mm_delay[k] <= ~state_x_mm_delay[k - 1];
    end
    for (int k = 1; k < 3; k++) begin
      state_low_0_delay[k] <= ~state_low_0_delay[k - 1];
      state_low_1_delay[k] <= ~state_low_1_delay[k - 1];
      d_a_delay[k] <= ~d_a_delay[k - 1];
      d_b_delay[k] <= ~d_b_delay[k - 1];
      x_a_delay[k] <= ~x_a_delay[k - 1];
    end
    for (int k = 1; k < 9; k++) begin
      state_x_m_delay[k] <= ~state_x_m_delay[k - 1];
    end
  end

  // Stage 1: d(2i - 1), d(2i)
  uele_inv_lift #(.COEFFICIENT(GAMMA)) u_d_a (
    .clk               (clk_advance),
    .center_complement (~lane[2]),
    .left              (lane[0]),
    .right             (tail_0 ? lane[0] : new_low[0]),
    .result            (d_a)
  );

  uele_inv_lift #(.COEFFICIENT(GAMMA)) u_d_b (
    .clk               (clk_advance),
    .center_complement (~new_high[0]),
    .left              (top_0 ? new_low[1] : lane[1]),
    .right             (new_low[1]),
    .result            (d_b)
  );

  // Stage 2: xa(2i - 2), xa(2i - 1)
  uele_inv_lift #(.COEFFICIENT(BETA)) u_x_a (
    .clk               (clk_advance),
    .center_complement (state_low_0_delay[2]),
    .left              (second_3 ? d_a : ~state_d_m_delay[2]),
    .right             (d_a),
    .result            (x_a)
  );

  uele_inv_lift #(.COEFFICIENT(BETA)) u_x_b (
    .clk               (clk_advance),
    .center_complement (state_low_1_delay[2]),
    .left              (~state_d_0_delay[2]),
    .right             (tail_3 ? ~state_d_0_delay[2] : d_b),
    .result            (x_b)
  );

  // Stage 3: xb(2i - 3), xb(2i - 2)
  uele_inv_lift #(.COEFFICIENT(ALPHA)) u_b_a (
    .clk               (clk_advance),
    .center_complement (~state_d_m_delay[5]),
    .left              (state_x_mm_delay[5]),
    .right             (final_6 ? state_x_mm_delay[5] : x_a),
    .result            (b_a)
  );

  uele_inv_lift #(.COEFFICIENT(ALPHA)) u_b_b (
    .clk               (clk_advance),
    .center_complement (~state_d_0_delay[5]),
    .left              (second_6 ? x_b : state_x_m_delay[5]),
    .right             (x_b),
    .result            (b_b)
  );

  // Output samples, the average of both trees limited to 0 .. 4095
  // A placed ripple chain of this width misses the clock even from registers, so the
  // sum uses the mapped prefix adder.
  function automatic logic [11:0] limit(input logic [15:0] tree_a, input logic [15:0] tree_b);
    // verilator lint_off UNUSEDSIGNAL
    logic [16:0] total;  // bit 0 is not used
    // verilator lint_on UNUSEDSIGNAL
    logic [16:1] average;
    total = {tree_a[15], tree_a} + {tree_b[15], tree_b};
    average = total[16:1];
    if (average[16]) begin
      return 12'd0;
    end else if (average[15:13] != 3'd0) begin
      return 12'd4095;
    end
    return average[12:1];
  endfunction

  logic [11:0] sample_odd;
  logic [11:0] sample_even;

  assign sample_odd = limit(~state_x_m_delay[8], b_a);
  assign sample_even = limit(x_a_delay[2], b_b);

  // New record at stage 2 end
  logic         record_push;
  logic         record_hold_load;
  logic [47:0]  record_hold;
  logic [111:0] record_computed;
  logic [111:0] record_new;

  assign record_push = advance && control[6][6] && record_control[6][3];
  assign record_hold_load = advance && control[6][6] && record_control[6][2];
  assign record_computed = {x_a, x_b, d_a_delay[2], record_control[6][0] ? state_d_0_delay[5] : d_b_delay[2],
                            high_1_delay[5], low_1_delay[5], low_0_delay[5]};
  assign record_new = record_control[6][1] ? {record_hold, record_computed[63:0]} : record_computed;

  always_ff @(posedge clk) begin
    if (record_hold_load) begin
      record_hold <= record_computed[111:64];
    end
  end

  // Samples at stage 3 end
  logic sample_push_odd;
  logic sample_push_even;
  logic sample_row_end;

  assign sample_push_odd = advance && control[9][6] && control[9][2];
  assign sample_push_even = advance && control[9][6] && control[9][1];
  assign sample_row_end = control[9][0];

  // RECORD WRITER
  logic [111:0] record_previous;
  logic [2:0]   write_record;
  logic         write_push;
  logic         write_grant;
  logic [8:0]   write_pointer;
  logic [127:0] packed_word;

  // One-hot packing for each record position in the word group. The position is
  // decoded a cycle ahead, one copy for each half word, since each position
  // selects 128 bits.
  logic [2:0] write_record_next;
  logic [7:0] write_select [2];

  assign write_record_next = reset ? 3'd0 : write_record + 3'(record_push);

  for (genvar half = 0; half < 2; half++) begin : g_write_select
    logic [7:0] copy_replica;

    always_ff @(posedge clk) begin
      for (int position = 0; position < 8; position++) begin
        copy_replica[position] <= write_record_next == 3'(position);
      end
    end

    assign write_select[half] = copy_replica;
  end

  always_comb begin
    packed_word = '0;
    for (int position = 1; position < 8; position++) begin
      logic [127:0] aligned;
      for (int offset = 0; offset < 8; offset++) begin
        if (offset <= 7 - position) begin
          aligned[16 * offset +: 16] = record_previous[16 * (offset + position - 1) +: 16];
        end else begin
          aligned[16 * offset +: 16] = record_new[16 * (offset - 8 + position) +: 16];
        end
      end
      for (int half = 0; half < 2; half++) begin
        packed_word[64 * half +: 64] = packed_word[64 * half +: 64]
                                       | ({64{write_select[half][position]}} & aligned[64 * half +: 64]);
      end
    end
  end

  // A packed word goes to its macro in the cycle it is completed, ahead of every
  // other access, so no word waits in flops.
  assign write_push = record_push && !write_select[0][0];
  assign write_grant = write_push;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_previous <= record_new;
    end
  end

  always_ff @(posedge clk) begin
    write_record <= write_record_next;
    if (reset) begin
      write_pointer <= 9'd0;
      stored_words <= 9'd0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer == 9'(STATE_WORDS - 1) ? 9'd0 : write_pointer + 9'd1;
      end
      stored_words <= stored_words + 9'(write_grant) - 9'(read_grant);
    end
  end

  // ROW WRITERS
  // Queue 0 takes the odd rows, queue 1 the even rows.
  // Odd sample positions of the gather and full registers hold the complement, so
  // each shift and copy goes straight from an inverted flop output.
  localparam logic [119:0] COMPLEMENT = {5{12'hFFF, 12'h000}};

  logic [119:0] gather [2];
  logic [3:0]   gather_count [2];
  logic [119:0] full_word [2];
  logic [1:0]   full_valid;
  logic [1:0]   full_valid_next;
  logic [1:0]   sample_push;
  logic [11:0]  sample_value [2];
  logic [1:0]   row_write_grant;
  logic [5:0]   tail_slot [2];
  logic [63:0]  slot_used;
  logic [5:0]   free_slot;
  logic         free_found;

  assign sample_push = {sample_push_even, sample_push_odd};
  assign sample_value[0] = sample_odd;
  assign sample_value[1] = sample_even;

  // Lowest free slot, by a tree of pairs so the search is six levels deep
  always_comb begin
    logic       found [7][64];
    logic [5:0] index [7][64];
    for (int k = 0; k < 64; k++) begin
      found[0][k] = !slot_used[k];
      index[0][k] = 6'(k);
    end
    for (int level = 1; level < 7; level++) begin
      for (int k = 0; k < 64; k++) begin
        if (k < (64 >> level)) begin
          found[level][k] = found[level - 1][2 * k] || found[level - 1][2 * k + 1];
          index[level][k] = found[level - 1][2 * k] ? index[level - 1][2 * k] : index[level - 1][2 * k + 1];
        end else begin
          found[level][k] = 1'b0;
          index[level][k] = 6'd0;
        end
      end
    end
    free_found = found[6][0];
    free_slot = index[6][0];
  end

  for (genvar q = 0; q < 2; q++) begin : g_gather
    logic [119:0] gathered;
    logic         word_done;

    // Samples shift in from the top
    assign gathered = {sample_value[q], gather[q][119:12] ^ COMPLEMENT[119:12]};

    assign word_done = sample_push[q] && (gather_count[q] == 4'd9 || sample_row_end);
    assign full_valid_next[q] = word_done || (full_valid[q] && !row_write_grant[q]);

    always_ff @(posedge clk) begin
      if (sample_push[q]) begin
        gather[q] <= gathered ^ COMPLEMENT;
      end
      if (word_done) begin
        full_word[q] <= gathered ^ COMPLEMENT;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        gather_count[q] <= 4'd0;
        full_valid[q] <= 1'b0;
        tail_slot[q] <= 6'(q);
      end else begin
        if (word_done) begin
          gather_count[q] <= 4'd0;
        end else if (sample_push[q]) begin
          gather_count[q] <= gather_count[q] + 4'd1;
        end
        full_valid[q] <= full_valid_next[q];
        if (row_write_grant[q]) begin
          tail_slot[q] <= free_slot;
        end
      end
    end
  end

  // The engine moves only while every place it can deliver into has room. The
  // sample that arrives next is the one in the last pipeline stage after this cycle.
  logic       arriving_end;
  logic [1:0] row_room;

  assign arriving_end = advance ? control[8][0] : control[9][0];
  for (genvar q = 0; q < 2; q++) begin : g_room
    logic [3:0] count_next;

    assign count_next = gather_count[q] == 4'd9 && sample_push[q] || sample_push[q] && sample_row_end ? 4'd0
                        : gather_count[q] + 4'(sample_push[q]);
    assign row_room[q] = !full_valid_next[q] || (count_next != 4'd9 && !arriving_end);
  end
  assign room_next = row_room == 2'b11;

  // PASS DESCRIPTORS
  // One entry per pass with output rows, from its first column until its rows are fetched
  logic [17:0] descriptor [4];
  logic [1:0]  descriptor_write;
  logic [1:0]  descriptor_fetch;
  logic [2:0]  descriptor_count;
  logic        descriptor_push;
  logic        descriptor_pop;

  assign descriptor_push = issue && needs_descriptor;
  assign descriptor_room = descriptor_count != 3'd4;

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptor[descriptor_write] <= {out_odd, out_even, width, stripe, kind == PASS_SECOND, kind == PASS_FINAL};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_write <= 2'd0;
      descriptor_fetch <= 2'd0;
      descriptor_count <= 3'd0;
    end else begin
      if (descriptor_push) begin
        descriptor_write <= descriptor_write + 2'd1;
      end
      if (descriptor_pop) begin
        descriptor_fetch <= descriptor_fetch + 2'd1;
      end
      descriptor_count <= descriptor_count + 3'(descriptor_push) - 3'(descriptor_pop);
    end
  end

  // ROW FETCH
  // Words are fetched in output order, one read in flight, into a two-word queue.
  logic [5:0]   head_slot [2];
  logic [6:0]   available [2];   // words written to a row queue and not yet fetched
  logic         fetch_busy;      // inside a row
  logic         fetch_row;       // 0: odd row of the pass, 1: even row
  logic [9:0]   fetch_remaining;
  logic         fetch_flight;
  logic         flight_queue;
  logic         fetch_request;
  logic         fetch_grant;
  logic         fetch_return;
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] fetch_return_data;  // bits 127:126 are not used
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]   sample_words;
  logic         fetch_queue;
  logic         fetch_odd;
  logic         fetch_even;
  logic [9:0]   fetch_width;
  logic [3:0]   fetch_stripe;
  logic         fetch_start;
  logic         fetch_end;
  logic [9:0]   fetch_left;
  logic [3:0]   fetch_samples;
  logic         fetch_row_last;

  // The fetched descriptor is read one-hot, from a select decoded a cycle ahead
  logic [3:0] descriptor_select;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      descriptor_select[entry] <= reset ? entry == 0 : descriptor_fetch + 2'(descriptor_pop) == 2'(entry);
    end
  end

  always_comb begin
    logic [17:0] fetched;
    fetched = '0;
    for (int entry = 0; entry < 4; entry++) begin
      fetched = fetched | ({18{descriptor_select[entry]}} & descriptor[entry]);
    end
    {fetch_odd, fetch_even, fetch_width, fetch_stripe, fetch_start, fetch_end} = fetched;
  end
  assign fetch_queue = fetch_busy ? fetch_row : fetch_row || !fetch_odd;
  assign fetch_left = fetch_busy ? fetch_remaining : fetch_width;
  assign fetch_samples = fetch_left > 10'd10 ? 4'd10 : fetch_left[3:0];
  assign fetch_row_last = fetch_left <= 10'd10;
  // A full queue may request in the cycle its head word gives its last sample, since
  // the read returns two cycles later. Without it a row whose last word holds two
  // samples ends with an output gap.
  logic head_final;

  assign fetch_request = descriptor_count != 3'd0 && !fetch_flight
                         && (2'(sample_words + 2'(fetch_flight)) < 2'd2 || pixel_ready && head_final)
                         && available[fetch_queue] != 7'd0;
  assign descriptor_pop = fetch_grant && fetch_row_last && (fetch_queue || !fetch_even);

  // Word tag: samples, row end, stripe start, stripe end, stripe
  logic [10:0] fetch_tag;
  logic [10:0] flight_tag;  // complement

  assign fetch_tag = {fetch_samples, fetch_row_last, fetch_start && fetch_queue && !fetch_busy,
                      fetch_end && !fetch_queue && fetch_row_last, fetch_stripe};

  always_ff @(posedge clk) begin
    if (fetch_grant) begin
      flight_tag <= ~fetch_tag;
      flight_queue <= fetch_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_busy <= 1'b0;
      fetch_row <= 1'b0;
      fetch_remaining <= 10'd0;
      fetch_flight <= 1'b0;
      head_slot[0] <= 6'd0;
      head_slot[1] <= 6'd1;
    end else begin
      fetch_flight <= fetch_grant || (fetch_flight && !fetch_return);
      if (fetch_grant) begin
        fetch_remaining <= fetch_left - 10'd10;
        fetch_busy <= !fetch_row_last;
        fetch_row <= fetch_row_last ? !fetch_queue && fetch_even : fetch_queue;
      end
      if (fetch_return) begin
        head_slot[flight_queue] <= fetch_return_data[125:120];
      end
    end
  end

  // SAMPLE QUEUE
  logic [130:0] sample_word [2];
  logic         sample_head;
  logic [3:0]   sample_index;
  logic         sample_take;
  logic [119:0] head_samples;
  logic [3:0]   head_count;
  logic         head_row_end;
  logic         head_stripe_start;
  logic         head_stripe_end;
  logic [3:0]   head_stripe;
  logic         head_last_sample;
  logic [3:0]   head_position;

  // The head word is read through copies of its index, one for the tag and one for
  // each quarter of the samples.
  logic [4:0] sample_head_copy;

  for (genvar copy = 0; copy < 5; copy++) begin : g_sample_head
    logic copy_replica;

    always_ff @(posedge clk) begin
      copy_replica <= !reset && (sample_take && head_last_sample ? !sample_head : sample_head);
    end

    assign sample_head_copy[copy] = copy_replica;
  end

  always_comb begin
    logic [130:0] head_word;
    head_word[10:0] = sample_head_copy[0] ? sample_word[1][10:0] : sample_word[0][10:0];
    for (int quarter = 0; quarter < 4; quarter++) begin
      head_word[11 + 30 * quarter +: 30] = sample_head_copy[1 + quarter] ? sample_word[1][11 + 30 * quarter +: 30]
                                                                            : sample_word[0][11 + 30 * quarter +: 30];
    end
    {head_samples, head_count, head_row_end, head_stripe_start, head_stripe_end, head_stripe} = head_word;
  end
  assign head_last_sample = sample_index == head_count - 4'd1;
  assign head_position = sample_index + 4'd10 - head_count;

  // One-hot sample select
  logic [11:0] head_sample;

  always_comb begin
    head_sample = '0;
    for (int position = 0; position < 10; position++) begin
      head_sample = head_sample | ({12{head_position == 4'(position)}} & head_samples[12 * position +: 12]);
    end
  end
  assign sample_take = pixel_ready && sample_words != 2'd0;

  always_ff @(posedge clk) begin
    if (fetch_return) begin
      sample_word[sample_head ^ sample_words[0]] <= {fetch_return_data[119:0], ~flight_tag};
    end
  end

  // Head word's last sample, a cycle ahead
  logic       next_head;
  logic [3:0] next_index;
  logic [1:0] next_words;
  logic [3:0] next_count;

  assign next_head = sample_take && head_last_sample ? !sample_head : sample_head;
  assign next_index = sample_take ? (head_last_sample ? 4'd0 : sample_index + 4'd1) : sample_index;
  assign next_words = sample_words + 2'(fetch_return) - 2'(sample_take && head_last_sample);
  assign next_count = fetch_return && (sample_head ^ sample_words[0]) == next_head ? ~flight_tag[10:7]
                                                                                  : sample_word[next_head][10:7];

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_head <= 1'b0;
      sample_words <= 2'd0;
      sample_index <= 4'd0;
      head_final <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      head_final <= next_words != 2'd0 && next_index == next_count - 4'd1;
      pixel_valid <= sample_take;
      if (sample_take) begin
        sample_index <= head_last_sample ? 4'd0 : sample_index + 4'd1;
        if (head_last_sample) begin
          sample_head <= !sample_head;
        end
      end
      sample_words <= next_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (head_final == (sample_words != 2'd0 && head_last_sample));
    end
    if (!reset && fetch_return) begin
      assert (sample_words != 2'd2 || sample_take && head_last_sample);
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take) begin
      pixel_data <= head_sample;
      pixel_first <= head_stripe_start && sample_index == 4'd0;
      pixel_end_of_row <= head_row_end && head_last_sample;
      pixel_end_of_stripe <= head_stripe_end && head_last_sample;
      pixel_stripe <= head_stripe;
    end
  end

  // MACRO ARBITER
  // Per macro and cycle one access, in the order record write, row fetch, record
  // read, row writes. Only one row write per cycle, because it takes a free slot,
  // and none beside a record write, so both macros share one write data bus.
  logic       fetch_macro;
  logic       write_macro;
  logic       read_macro;
  logic [1:0] row_macro;
  logic [1:0] taken_by_fetch;
  logic [1:0] taken_by_write;
  logic [1:0] taken_by_read;

  assign fetch_macro = head_slot[fetch_queue][0];
  assign write_macro = write_pointer[0];
  assign read_macro = read_pointer[0];
  assign row_macro = {tail_slot[1][0], tail_slot[0][0]};

  assign taken_by_write = write_grant ? 2'(1 << write_macro) : 2'b00;
  assign fetch_grant = fetch_request && !taken_by_write[fetch_macro];
  assign taken_by_fetch = fetch_grant ? 2'(1 << fetch_macro) : 2'b00;
  assign read_grant = read_request && !taken_by_fetch[read_macro] && !taken_by_write[read_macro];
  assign taken_by_read = read_grant ? 2'(1 << read_macro) : 2'b00;
  // A request is refused only when a request before it in the order has its
  // macro, so the macros taken are exactly the requested ones. The row writes look
  // at the requests, which keeps them off the chain of grants.
  logic [1:0] taken;

  assign taken = taken_by_write | (fetch_request ? 2'(1 << fetch_macro) : 2'b00)
                 | (read_request ? 2'(1 << read_macro) : 2'b00);
  // Queue 1 writes only while queue 0 has no word, so the word on the write bus is
  // chosen by that flag alone and not by the late grants.
  assign row_write_grant[0] = full_valid[0] && free_found && !write_grant && !taken[row_macro[0]];
  assign row_write_grant[1] = full_valid[1] && free_found && !write_grant && !full_valid[0]
                              && !taken[row_macro[1]];

  logic         macro_ce [2];
  logic         macro_we [2];
  logic [7:0]   macro_address [2];
  logic [127:0] write_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m] = 1'b0;
      macro_we[m] = 1'b0;
      macro_address[m] = 8'd0;
      if (taken_by_write[m]) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_address[m] = write_pointer[8:1];
      end else if (taken_by_fetch[m]) begin
        macro_ce[m] = 1'b1;
        macro_address[m] = {3'b111, head_slot[fetch_queue][5:1]};
      end else if (taken_by_read[m]) begin
        macro_ce[m] = 1'b1;
        macro_address[m] = read_pointer[8:1];
      end else if (row_write_grant[0] && row_macro[0] == 1'(m)) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_address[m] = {3'b111, tail_slot[0][5:1]};
      end else if (row_write_grant[1] && row_macro[1] == 1'(m)) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b1;
        macro_address[m] = {3'b111, tail_slot[1][5:1]};
      end
    end
  end

  assign inverse0_ce = macro_ce[0];
  assign inverse0_we = macro_we[0];
  assign inverse0_address = macro_address[0];
  assign write_data = write_grant ? packed_word : {2'd0, free_slot, full_word[!full_valid[0]] ^ COMPLEMENT};
  assign inverse0_write_data = write_data;
  assign inverse1_ce = macro_ce[1];
  assign inverse1_we = macro_we[1];
  assign inverse1_address = macro_address[1];
  assign inverse1_write_data = write_data;

  // Slot use and row queue fill
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_used <= 64'd3;
      available[0] <= 7'd0;
      available[1] <= 7'd0;
    end else begin
      for (int k = 0; k < 64; k++) begin
        if ((row_write_grant != 2'b00 && free_slot == 6'(k))) begin
          slot_used[k] <= 1'b1;
        end else if (fetch_grant && head_slot[fetch_queue] == 6'(k)) begin
          slot_used[k] <= 1'b0;
        end
      end
      for (int q = 0; q < 2; q++) begin
        available[q] <= available[q] + 7'(row_write_grant[q]) - 7'(fetch_grant && fetch_queue == 1'(q));
      end
    end
  end

  // READ RETURN
  // Read data is taken in the second cycle after the request, whatever the stall.
  logic [1:0] return_valid [2];
  logic [1:0] return_fetch [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid[0] <= 2'b00;
      return_valid[1] <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        return_valid[m] <= {return_valid[m][0], (taken_by_fetch[m] || taken_by_read[m])};
      end
    end
    for (int m = 0; m < 2; m++) begin
      return_fetch[m] <= {return_fetch[m][0], taken_by_fetch[m]};
    end
  end

  logic [127:0] return_data [2];

  assign return_data[0] = inverse0_read_data;
  assign return_data[1] = inverse1_read_data;
  assign fetch_return = (return_valid[0][1] && return_fetch[0][1]) || (return_valid[1][1] && return_fetch[1][1]);
  assign fetch_return_data = return_valid[1][1] && return_fetch[1][1] ? return_data[1] : return_data[0];
  assign read_return = (return_valid[0][1] && !return_fetch[0][1]) || (return_valid[1][1] && !return_fetch[1][1]);
  assign read_return_data = return_valid[1][1] && !return_fetch[1][1] ? return_data[1] : return_data[0];

endmodule
