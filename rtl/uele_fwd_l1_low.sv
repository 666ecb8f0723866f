// Early pass: undecimated level-1 lowpass LL of the current stream from a four-line window.
module uele_fwd_l1_low (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // CURRENT SAMPLES
  input  logic         cur_take,
  input  logic [11:0]  cur_data,
  input  logic [8:0]   cur_column,
  input  logic [11:0]  cur_row,
  input  logic         cur_first,
  input  logic         cur_last_column,
  input  logic         cur_last_row,
  input  logic [3:0]   cur_stripe,
  input  logic         cur_chroma,
  output logic         low_ready,

  // WINDOW MACRO
  output logic         window_ce,
  output logic         window_we,
  output logic [7:0]   window_address,
  output logic [127:0] window_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] window_read_data,      // bits 127:96 are not used
  // verilator lint_on UNUSEDSIGNAL

  // LOWPASS SAMPLES
  output logic         lowpass_valid,
  output logic [15:0]  lowpass_data,
  output logic [8:0]   lowpass_column,
  output logic [11:0]  lowpass_row,
  output logic         lowpass_first,
  output logic         lowpass_last_column,
  output logic         lowpass_last_row,
  output logic [9:0]   lowpass_width,
  output logic         lowpass_chroma,
  output logic [3:0]   lowpass_stripe,
  input  logic         lowpass_ready
);

  localparam int ALPHA = -819;
  localparam int BETA = 1463;
  localparam int LIFT_LATENCY = 3;

  // Rows are numbered globally (modulo 256) across stripes; row g lives in window line g mod 4.
  function automatic logic later_or_equal(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference < 8'd128;
  endfunction

  // STRIPE QUEUE
  logic        stripe_valid [2];
  logic [9:0]  stripe_width [2];
  logic        stripe_width_known [2];
  logic [11:0] stripe_height [2];
  logic        stripe_height_known [2];
  logic        stripe_chroma [2];
  logic [3:0]  stripe_number [2];
  logic [6:0]  stripe_groups [2];

  // INPUT SIDE
  logic        input_entry;
  logic [7:0]  input_row;                     // global row of the next input sample
  logic [7:0]  taken_row;                     // global row of the last taken sample
  logic [11:0] assembly [7];
  logic [2:0]  lane;
  logic [5:0]  word;
  logic        word_complete;

  // A window word holds eight samples, so a row of any allowed width fills whole words
  assign lane = cur_column[2:0];
  assign word = cur_column[8:3];
  assign word_complete = cur_take & ((lane == 3'd7) | cur_last_column);

  always_ff @(posedge clk) begin
    if (cur_take && lane != 3'd7)
      assembly[lane] <= cur_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_entry <= 1'b0;
      input_row <= 8'd0;
      taken_row <= 8'hff;
    end else if (cur_take) begin
      taken_row <= input_row;
      if (cur_last_column)
        input_row <= input_row + 8'd1;
      if (cur_last_column && cur_last_row)
        input_entry <= ~input_entry;
    end
  end

  // WRITE QUEUE
  logic [95:0]  write_data [2];
  logic [1:0]   write_line [2];
  logic [5:0]   write_word [2];
  logic [7:0]   write_reader_row [2];       // output row that last reads the overwritten line
  logic         write_row_end [2];
  logic         write_head;
  logic         write_tail;
  logic [1:0]   write_count;
  logic [1:0]   write_count_next;
  logic         write_issue;
  logic         write_allowed;
  logic [95:0]  completed_word;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k == 32'(lane))
        completed_word[12*k +: 12] = cur_data;
      else if (k < 32'(lane))
        completed_word[12*k +: 12] = assembly[k];
      else
        completed_word[12*k +: 12] = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      write_data[write_tail] <= completed_word;
      write_line[write_tail] <= input_row[1:0];
      write_word[write_tail] <= word;
      write_reader_row[write_tail] <= input_row - 8'd2;
      write_row_end[write_tail] <= cur_last_column;
    end
  end

  assign write_count_next = write_count + {1'b0, word_complete} - {1'b0, write_issue};

  // Progress of the writes, for the reads of the lines
  logic [7:0] written_row;
  logic [5:0] written_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
      write_count <= 2'd0;
      written_row <= 8'd0;
      written_words <= 6'd0;
    end else begin
      if (word_complete)
        write_tail <= ~write_tail;
      if (write_issue) begin
        write_head <= ~write_head;
        if (write_row_end[write_head]) begin
          written_row <= write_reader_row[write_head] + 8'd3;
          written_words <= 6'd0;
        end else begin
          written_row <= write_reader_row[write_head] + 8'd2;
          written_words <= write_word[write_head] + 6'd1;
        end
      end
      write_count <= write_count_next;
    end
  end

  // LOCKSTEP SAMPLES
  // Rows 2 and later feed the output row two above them.
  logic [11:0] lockstep_data [4];
  logic [1:0]  lockstep_head;
  logic [1:0]  lockstep_tail;
  logic [2:0]  lockstep_count;
  logic [2:0]  lockstep_count_next;
  logic        lockstep_push;
  logic        lockstep_pop;

  assign lockstep_push = cur_take & (cur_row >= 12'd2);
  assign lockstep_count_next = lockstep_count + {2'd0, lockstep_push} - {2'd0, lockstep_pop};

  always_ff @(posedge clk) begin
    if (lockstep_push)
      lockstep_data[lockstep_tail] <= cur_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lockstep_head <= 2'd0;
      lockstep_tail <= 2'd0;
      lockstep_count <= 3'd0;
      low_ready <= 1'b0;
    end else begin
      if (lockstep_push)
        lockstep_tail <= lockstep_tail + 2'd1;
      if (lockstep_pop)
        lockstep_head <= lockstep_head + 2'd1;
      lockstep_count <= lockstep_count_next;
      low_ready <= (write_count_next != 2'd2) & (lockstep_count_next != 3'd4);
    end
  end

  // READ POINTER
  logic        advance;
  logic        clk_advance;
  logic        column_slot;
  logic        read_valid;
  logic        read_entry;
  logic [11:0] read_row;                      // row within the stripe
  logic [7:0]  read_global;
  logic [6:0]  read_group;
  logic [1:0]  read_line;
  logic        read_slot;
  logic [6:0]  read_groups;
  logic        read_possible;
  logic        read_issue;
  logic [7:0]  read_needed;
  logic        read_written;
  logic        next_row_exists;
  logic        next_stripe_ready;
  // Two groups in flight cover the read latency, because the eight columns of a
  // group take longer than the four reads of the next group and their return, and
  // every row ends on a whole group.
  logic        slot_busy [2];
  logic        slot_entry [2];
  logic [11:0] slot_row [2];
  logic [5:0]  slot_group [2];
  logic [3:0]  slot_loaded [2];
  logic [95:0] slot_word [2][4];             // rows n - 2 to n + 1, in read order
  logic        slot_free_now;
  logic        slot_release;

  assign read_groups = stripe_groups[read_entry];

  // Rows up to n + 1 must be written at this group, or up to the stripe's last row near its end
  always_comb begin
    if (stripe_height_known[read_entry] && (read_row + 12'd1 >= stripe_height[read_entry]))
      read_needed = read_global - read_row[7:0] + stripe_height[read_entry][7:0] - 8'd1;
    else
      read_needed = read_global + 8'd1;
  end

  // The needed rows change only when the reader moves to another row, or fall to
  // the stripe's last row when its height becomes known. So they are registered,
  // and no read issues in the cycle after a move, while the register still holds
  // the rows of the old position. A register that still holds rows above the last
  // one only delays a read.
  logic [7:0] read_needed_held;
  logic       read_move;
  logic       read_moved;

  assign read_move = read_valid ? read_group == read_groups
                                  && (next_row_exists || (stripe_height_known[read_entry] && next_stripe_ready))
                                : stripe_valid[read_entry] && stripe_width_known[read_entry];

  always_ff @(posedge clk) begin
    read_needed_held <= read_needed;
    read_moved <= reset || read_move;
  end

  assign read_written = (later_or_equal(written_row, read_needed_held) & (written_row != read_needed_held)) |
                        ((written_row == read_needed_held) & ({1'b0, written_words} > read_group));
  assign read_possible = read_valid & ~read_moved & (read_group != read_groups) & ~slot_busy[read_slot]
                         & read_written;

  assign next_row_exists = stripe_height_known[read_entry] ? (read_row + 12'd1 < stripe_height[read_entry])
                                                           : later_or_equal(taken_row, read_global + 8'd1);
  assign next_stripe_ready = stripe_valid[~read_entry] & stripe_width_known[~read_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_entry <= 1'b0;
      read_row <= 12'd0;
      read_global <= 8'd0;
      read_group <= 7'd0;
      read_line <= 2'd0;
      read_slot <= 1'b0;
    end else begin
      if (read_issue) begin
        read_line <= read_line + 2'd1;
        if (read_line == 2'd3) begin
          read_group <= read_group + 7'd1;
          read_slot <= ~read_slot;
        end
      end
      if (!read_valid) begin
        if (stripe_valid[read_entry] && stripe_width_known[read_entry]) begin
          read_valid <= 1'b1;
          read_row <= 12'd0;
          read_group <= 7'd0;
        end
      end else if (read_group == read_groups) begin
        // Move on to the next output row once it is known to exist
        if (next_row_exists) begin
          read_row <= read_row + 12'd1;
          read_global <= read_global + 8'd1;
          read_group <= 7'd0;
        end else if (stripe_height_known[read_entry] && next_stripe_ready) begin
          read_entry <= ~read_entry;
          read_row <= 12'd0;
          read_global <= read_global + 8'd1;
          read_group <= 7'd0;
        end
      end
    end
  end

  // Line of a window row relative to the read row
  logic [7:0] read_address;
  logic [1:0] line_of_read;

  assign line_of_read = read_global[1:0] + read_line + 2'd2;
  assign read_address = {line_of_read, read_group[5:0]};

  // The input row g overwrites the line of row g - 4, which output row g - 2 reads last.
  logic [7:0] write_reader;

  assign write_reader = write_reader_row[write_head];
  assign write_allowed = (write_count != 2'd0) &
                         ((later_or_equal(read_global, write_reader) & (read_global != write_reader)) |
                          ((read_global == write_reader) & (read_group > {1'b0, write_word[write_head]})));

  // PORT ARBITRATION
  always_comb begin
    write_issue = 1'b0;
    read_issue = 1'b0;
    if (write_allowed && (write_count == 2'd2 || !read_possible))
      write_issue = 1'b1;
    else if (read_possible)
      read_issue = 1'b1;
  end

  assign window_ce = write_issue | read_issue;
  assign window_we = write_issue;
  assign window_address = write_issue ? {write_line[write_head], write_word[write_head]} : read_address;
  assign window_write_data = {32'd0, write_data[write_head]};

  // READ RETURN
  logic       return_valid [2];
  logic       return_slot [2];
  logic [1:0] return_row [2];                 // k for row n - 2 + k

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
    end else begin
      return_valid[0] <= read_issue;
      return_valid[1] <= return_valid[0];
    end
    return_slot[0] <= read_slot;
    return_row[0] <= read_line;
    return_slot[1] <= return_slot[0];
    return_row[1] <= return_row[0];
  end

  always_ff @(posedge clk) begin
    if (return_valid[1])
      slot_word[return_slot[1]][return_row[1]] <= window_read_data[95:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 2; k++) begin
        slot_busy[k] <= 1'b0;
        slot_loaded[k] <= 4'd0;
      end
    end else begin
      if (read_issue && read_line == 2'd3) begin
        slot_busy[read_slot] <= 1'b1;
        slot_entry[read_slot] <= read_entry;
        slot_row[read_slot] <= read_row;
        slot_group[read_slot] <= read_group[5:0];
      end
      if (return_valid[1])
        slot_loaded[return_slot[1]][return_row[1]] <= 1'b1;
      if (slot_release) begin
        slot_busy[column_slot] <= 1'b0;
        slot_loaded[column_slot] <= 4'd0;
      end
    end
  end

  // COLUMN ISSUE
  logic [2:0]  column_lane;
  logic        column_entry;
  logic [11:0] column_row;
  logic [5:0]  column_group;
  logic [8:0]  column_index;
  logic        column_tail;
  logic        column_ready;
  logic        column_issue;
  logic        column_last;
  logic [9:0]  column_width;
  logic [11:0] column_height;
  logic [2:0]  tap_source [5];                 // 0 to 3: line offset from n - 2; 4: lockstep sample
  logic [11:0] tap_value [5];
  logic [11:0] lane_value [4];

  // SLOT FLAGS
  // The row and group tests of each slot are kept in registers, so that the issuing
  // slot only selects them. The tail and last row flags follow the stripe height a
  // cycle ahead, since the height can become known while the slot waits at the
  // stripe's last rows. The other flags follow a load a cycle late, which is soon
  // enough because the slot's last line returns two cycles after its read.
  logic [11:0] stripe_height_next [2];
  logic        stripe_height_known_next [2];
  logic [9:0]  slot_last_index [2];
  logic        slot_tail [2];
  logic        slot_last_row [2];
  logic        slot_first_luma [2];          // first group of a luma row
  logic        slot_end_group [2];           // the row ends in this group
  logic [2:0]  slot_end_lane [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      stripe_height_next[e] = stripe_height[e];
      stripe_height_known_next[e] = stripe_height_known[e];
    end
    if (!reset && cur_take && cur_first)
      stripe_height_known_next[input_entry] = 1'b0;
    if (!reset && cur_take && cur_last_column && cur_last_row) begin
      stripe_height_known_next[input_entry] = 1'b1;
      stripe_height_next[input_entry] = cur_row + 12'd1;
    end
    for (int k = 0; k < 2; k++)
      slot_last_index[k] = stripe_width[slot_entry[k]] - 10'd1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      slot_tail[k] <= stripe_height_known_next[slot_entry[k]] & (slot_row[k] + 12'd2 >= stripe_height_next[slot_entry[k]]);
      slot_last_row[k] <= stripe_height_known_next[slot_entry[k]] & (slot_row[k] + 12'd2 >= stripe_height_next[slot_entry[k]])
                          & (slot_row[k] + 12'd1 == stripe_height_next[slot_entry[k]]);
      slot_first_luma[k] <= (slot_group[k] == 6'd0) & ~stripe_chroma[slot_entry[k]];
      slot_end_group[k] <= {1'b0, slot_group[k]} == slot_last_index[k][9:3];
      slot_end_lane[k] <= {1'b0, slot_group[k]} == slot_last_index[k][9:3] ? slot_last_index[k][2:0] : 3'd7;
    end
  end

  logic column_tail_flag;
  logic column_last_row;
  logic column_row_end;

  assign column_entry = slot_entry[column_slot];
  assign column_row = slot_row[column_slot];
  assign column_group = slot_group[column_slot];
  assign column_width = stripe_width[column_entry];
  assign column_height = stripe_height[column_entry];
  assign column_index = {column_group, column_lane};
  assign column_tail = stripe_height_known[column_entry] & (column_row + 12'd2 >= column_height);
  assign column_tail_flag = slot_tail[column_slot];
  assign column_last_row = slot_last_row[column_slot];
  assign column_last = (column_lane == slot_end_lane[column_slot]) | (column_lane == 3'd7);
  assign column_row_end = slot_end_group[column_slot] & (column_lane == slot_end_lane[column_slot]);
  // A chroma row flushes four results, so a luma row after it starts two cycles later
  logic [1:0] column_gap;
  logic       column_held;

  assign column_held = (column_gap != 2'd0) & (column_lane == 3'd0) & slot_first_luma[column_slot];
  assign column_ready = slot_busy[column_slot] & (slot_loaded[column_slot] == 4'hf) &
                        (column_tail_flag | (lockstep_count != 3'd0)) & ~column_held;
  assign column_issue = advance & column_ready;
  assign lockstep_pop = column_issue & ~column_tail_flag;
  assign slot_free_now = column_issue & column_last;
  assign slot_release = slot_free_now;

  // Mirrored taps of rows n - 2 .. n + 2, as line offsets from row n - 2
  always_comb begin
    tap_source[0] = 3'd0;
    tap_source[1] = 3'd1;
    tap_source[2] = 3'd2;
    tap_source[3] = 3'd3;
    tap_source[4] = 3'd4;
    if (column_row == 12'd0) begin
      tap_source[0] = 3'd4;
      tap_source[1] = 3'd3;
    end else if (column_row == 12'd1) begin
      tap_source[0] = 3'd2;
    end
    if (column_tail_flag) begin
      if (!column_last_row) begin
        tap_source[4] = 3'd2;
      end else begin
        tap_source[3] = 3'd1;
        tap_source[4] = 3'd0;
      end
    end
  end

  // The issuing slot and lane select the samples of four rows. Both selects are kept
  // in registers decoded a cycle ahead: the slot as one copy per half row, the lane
  // one-hot.
  logic       column_slot_next;
  logic [2:0] column_lane_next;
  logic [7:0] slot_select;   // bit 2 * row + half
  logic [7:0] lane_select;

  always_comb begin
    column_slot_next = column_slot;
    column_lane_next = column_lane;
    if (column_issue) begin
      if (column_last) begin
        column_lane_next = 3'd0;
        column_slot_next = ~column_slot;
      end else begin
        column_lane_next = column_lane + 3'd1;
      end
    end
    if (reset) begin
      column_slot_next = 1'b0;
      column_lane_next = 3'd0;
    end
  end

  // The lane select moves on with the lane, one-hot
  always_ff @(posedge clk) begin
    if (reset)
      lane_select <= 8'd1;
    else if (column_issue)
      lane_select <= column_last ? 8'd1 : {lane_select[6:0], lane_select[7]};
  end

  // Copies are separate registers, since synthesis merges equal bits of one register
  for (genvar copy = 0; copy < 8; copy++) begin : g_slot_select
    logic copy_replica;

    always_ff @(posedge clk)
      copy_replica <= column_slot_next;

    assign slot_select[copy] = copy_replica;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [95:0] row_word;
      row_word[47:0] = slot_select[2*k] ? slot_word[1][k][47:0] : slot_word[0][k][47:0];
      row_word[95:48] = slot_select[2*k+1] ? slot_word[1][k][95:48] : slot_word[0][k][95:48];
      lane_value[k] = '0;
      for (int l = 0; l < 8; l++)
        lane_value[k] = lane_value[k] | ({12{lane_select[l]}} & row_word[12*l +: 12]);
    end
    for (int k = 0; k < 5; k++)
      tap_value[k] = (tap_source[k] == 3'd4) ? lockstep_data[lockstep_head] : lane_value[tap_source[k][1:0]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_gap <= 2'd0;
    end else if (column_issue && column_row_end) begin
      column_gap <= stripe_chroma[column_entry] ? 2'd2 : 2'd0;
    end else if (advance && column_gap != 2'd0) begin
      column_gap <= column_gap - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    column_slot <= column_slot_next;
    column_lane <= column_lane_next;
  end

  // Stripe entries are filled by the input and released after the output's last column
  logic column_stripe_done;

  assign column_stripe_done = column_issue & column_last_row & column_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_valid[0] <= 1'b0;
      stripe_valid[1] <= 1'b0;
    end else begin
      if (cur_take && cur_first) begin
        stripe_valid[input_entry] <= 1'b1;
        stripe_width_known[input_entry] <= 1'b0;
        stripe_chroma[input_entry] <= cur_chroma;
        stripe_number[input_entry] <= cur_stripe;
      end
      if (cur_take && cur_last_column && (cur_row == 12'd0)) begin
        stripe_width_known[input_entry] <= 1'b1;
        stripe_width[input_entry] <= {1'b0, cur_column} + 10'd1;
        stripe_groups[input_entry] <= {1'b0, word} + 7'd1;
      end
      if (column_stripe_done)
        stripe_valid[column_entry] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stripe_height <= stripe_height_next;
    stripe_height_known <= stripe_height_known_next;
  end

  // Checks
  logic reset_seen;                           // the one-hot select holds from the first reset

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (lane_select == 8'd1 << column_lane);
      if (slot_busy[column_slot] && slot_loaded[column_slot] == 4'hf) begin
        assert (column_tail_flag == column_tail);
        assert (column_last_row == (column_tail & (column_row + 12'd1 == column_height)));
        assert (!column_tail || ((column_row + 12'd2 == column_height) == !column_last_row));
        assert (column_held == ((column_gap != 2'd0) & (column_index == 9'd0) & ~stripe_chroma[column_entry]));
        assert (column_last == (({1'b0, column_index} + 10'd1 == column_width) | (column_lane == 3'd7)));
        assert (column_row_end == ({1'b0, column_index} + 10'd1 == column_width));
      end
    end
  end

  // PIPELINE
  uele_clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_mode),
    .gated_clock(clk_advance)
  );

  // Columns leave the issue in raster order, stripe after stripe, so the horizontal
  // window and the output keep their own column, row and stripe entry counts, and
  // only the last-row flag travels with the samples. The window holds the input
  // within two rows of the reader and a stripe has at least 16 rows, so a stripe
  // entry is reused only long after its last sample has left.
  logic               stage_c_valid;
  logic               stage_c_last_row;
  logic [11:0]        stage_c_tap [5];
  logic               stage_v_valid;
  logic               stage_v_last_row;
  logic signed [12:0] stage_v_left;
  logic signed [12:0] stage_v_right;
  logic [11:0]        stage_v_centre;
  logic               stage_l_valid;
  logic               stage_l_last_row;
  logic signed [13:0] stage_l_value;

  always_ff @(posedge clk_advance) begin
    if (reset)
      stage_c_valid <= 1'b0;
    else
      stage_c_valid <= column_ready;
    stage_c_tap <= tap_value;
    stage_c_last_row <= column_last_row;
  end

  // Vertical prediction of rows n - 1 and n + 1
  uele_fwd_step #(.COEFFICIENT(ALPHA), .NEIGHBOR_WIDTH(13), .CENTER_WIDTH(13), .OUTPUT_WIDTH(13)) u_vertical_left (
    .clk(clk_advance),
    .center({1'b0, stage_c_tap[1]}),
    .left({1'b0, stage_c_tap[0]}),
    .right({1'b0, stage_c_tap[2]}),
    .result(stage_v_left)
  );

  uele_fwd_step #(.COEFFICIENT(ALPHA), .NEIGHBOR_WIDTH(13), .CENTER_WIDTH(13), .OUTPUT_WIDTH(13)) u_vertical_right (
    .clk(clk_advance),
    .center({1'b0, stage_c_tap[3]}),
    .left({1'b0, stage_c_tap[2]}),
    .right({1'b0, stage_c_tap[4]}),
    .result(stage_v_right)
  );

  // Sideband through the lifting latency
  // Even entries of the sample delay lines below hold the ones complement, so that
  // the inverted output of each scan flop drives the next entry without an inverter.
  logic        vertical_valid [LIFT_LATENCY];
  logic        vertical_last_row [LIFT_LATENCY];
  logic [11:0] vertical_centre [LIFT_LATENCY];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      for (int k = 0; k < LIFT_LATENCY; k++)
        vertical_valid[k] <= 1'b0;
    end else begin
      vertical_valid[0] <= stage_c_valid;
      for (int k = 1; k < LIFT_LATENCY; k++)
        vertical_valid[k] <= vertical_valid[k - 1];
    end
    vertical_centre[0] <= ~stage_c_tap[2];
    vertical_last_row[0] <= stage_c_last_row;
    for (int k = 1; k < LIFT_LATENCY; k++) begin
      vertical_centre[k] <= ~vertical_centre[k - 1];
      vertical_last_row[k] <= vertical_last_row[k - 1];
    end
  end

  assign stage_v_valid = vertical_valid[LIFT_LATENCY - 1];
  assign stage_v_centre = LIFT_LATENCY % 2 == 1 ? ~vertical_centre[LIFT_LATENCY - 1] : vertical_centre[LIFT_LATENCY - 1];
  assign stage_v_last_row = vertical_last_row[LIFT_LATENCY - 1];

  // Vertical update of row n
  uele_fwd_step #(.COEFFICIENT(BETA), .NEIGHBOR_WIDTH(13), .CENTER_WIDTH(13), .OUTPUT_WIDTH(14)) u_vertical_low (
    .clk(clk_advance),
    .center({1'b0, stage_v_centre}),
    .left(stage_v_left),
    .right(stage_v_right),
    .result(stage_l_value)
  );

  logic update_valid [LIFT_LATENCY];
  logic update_last_row [LIFT_LATENCY];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      for (int k = 0; k < LIFT_LATENCY; k++)
        update_valid[k] <= 1'b0;
    end else begin
      update_valid[0] <= stage_v_valid;
      for (int k = 1; k < LIFT_LATENCY; k++)
        update_valid[k] <= update_valid[k - 1];
    end
    update_last_row[0] <= stage_v_last_row;
    for (int k = 1; k < LIFT_LATENCY; k++)
      update_last_row[k] <= update_last_row[k - 1];
  end

  assign stage_l_valid = update_valid[LIFT_LATENCY - 1];
  assign stage_l_last_row = update_last_row[LIFT_LATENCY - 1];

  // Column and stripe entry of the vertical result
  logic       window_entry;
  logic [8:0] window_column;
  logic       window_chroma;
  logic       window_row_end;

  assign window_chroma = stripe_chroma[window_entry];
  assign window_row_end = {1'b0, window_column} + 10'd1 == stripe_width[window_entry];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      window_entry <= 1'b0;
      window_column <= 9'd0;
    end else if (stage_l_valid) begin
      if (window_row_end) begin
        window_column <= 9'd0;
        if (stage_l_last_row)
          window_entry <= ~window_entry;
      end else begin
        window_column <= window_column + 9'd1;
      end
    end
  end

  // HORIZONTAL WINDOW
  // Nine columns cover the five taps of one component in both luma and chroma. Even
  // entries of both windows hold the ones complement, like the delay lines.
  localparam logic [2:0] PATTERN_NORMAL = 3'd0;
  localparam logic [2:0] PATTERN_START0 = 3'd1;
  localparam logic [2:0] PATTERN_START1 = 3'd2;
  localparam logic [2:0] PATTERN_FLUSH = 3'd4;

  logic signed [13:0] history [9];
  logic signed [13:0] flush_history [9];
  logic [2:0]         flush_count;
  logic [1:0]         flush_index;
  logic               flush_chroma;
  logic               emit_valid;
  logic [2:0]         emit_pattern;
  logic [1:0]         emit_flush_index;
  logic               emit_chroma;
  logic [8:0]         stride_twice;
  logic               main_emit;
  logic [8:0]         main_centre;
  logic [8:0]         main_component;

  assign stride_twice = window_chroma ? 9'd4 : 9'd2;
  assign main_centre = window_column - stride_twice;
  assign main_component = window_chroma ? {1'b0, main_centre[8:1]} : main_centre;
  assign main_emit = stage_l_valid & (window_column >= stride_twice);

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      emit_valid <= 1'b0;
      flush_count <= 3'd0;
      flush_index <= 2'd0;
    end else begin
      emit_valid <= main_emit | (flush_count != 3'd0);
      if (!main_emit && flush_count != 3'd0) begin
        flush_count <= flush_count - 3'd1;
        flush_index <= flush_index + 2'd1;
      end
      if (stage_l_valid && window_row_end) begin
        flush_count <= window_chroma ? 3'd4 : 3'd2;
        flush_index <= 2'd0;
      end
    end

    if (stage_l_valid) begin
      for (int k = 0; k < 8; k++)
        history[k] <= ~history[k + 1];
      history[8] <= ~stage_l_value;
    end
    if (stage_l_valid && window_row_end) begin
      for (int k = 0; k < 8; k++)
        flush_history[k] <= ~history[k + 1];
      flush_history[8] <= ~stage_l_value;
      flush_chroma <= window_chroma;
    end

    if (main_emit) begin
      emit_chroma <= window_chroma;
      if (main_component == 9'd0)
        emit_pattern <= PATTERN_START0;
      else if (main_component == 9'd1)
        emit_pattern <= PATTERN_START1;
      else
        emit_pattern <= PATTERN_NORMAL;
    end else begin
      emit_chroma <= flush_chroma;
      emit_pattern <= PATTERN_FLUSH;
      emit_flush_index <= flush_index;
    end
  end

  logic signed [13:0] history_value [9];
  logic signed [13:0] flush_value [9];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      history_value[k] = k % 2 == 0 ? ~history[k] : history[k];
      flush_value[k] = k % 2 == 0 ? ~flush_history[k] : flush_history[k];
    end
  end

  // Tap selection
  // Each pattern names its window entries directly, so every tap chooses only among
  // the entries that some pattern gives it.
  logic signed [13:0] window_tap [5];
  logic               stage_t_valid;
  logic signed [13:0] stage_t_tap [5];

  always_comb begin
    if (emit_chroma) begin
      case (emit_pattern)
        PATTERN_START0: window_tap = '{history_value[8], history_value[6], history_value[4],
                                       history_value[6], history_value[8]};
        PATTERN_START1: window_tap = '{history_value[4], history_value[2], history_value[4],
                                       history_value[6], history_value[8]};
        PATTERN_FLUSH: begin
          case (emit_flush_index)
            2'd0: window_tap = '{flush_value[1], flush_value[3], flush_value[5], flush_value[7], flush_value[5]};
            2'd1: window_tap = '{flush_value[2], flush_value[4], flush_value[6], flush_value[8], flush_value[6]};
            2'd2: window_tap = '{flush_value[3], flush_value[5], flush_value[7], flush_value[5], flush_value[3]};
            default: window_tap = '{flush_value[4], flush_value[6], flush_value[8], flush_value[6], flush_value[4]};
          endcase
        end
        default: window_tap = '{history_value[0], history_value[2], history_value[4],
                                history_value[6], history_value[8]};
      endcase
    end else begin
      case (emit_pattern)
        PATTERN_START0: window_tap = '{history_value[8], history_value[7], history_value[6],
                                       history_value[7], history_value[8]};
        PATTERN_START1: window_tap = '{history_value[6], history_value[5], history_value[6],
                                       history_value[7], history_value[8]};
        PATTERN_FLUSH: begin
          if (emit_flush_index == 2'd0)
            window_tap = '{flush_value[5], flush_value[6], flush_value[7], flush_value[8], flush_value[7]};
          else
            window_tap = '{flush_value[6], flush_value[7], flush_value[8], flush_value[7], flush_value[6]};
        end
        default: window_tap = '{history_value[4], history_value[5], history_value[6],
                                history_value[7], history_value[8]};
      endcase
    end
  end

  always_ff @(posedge clk_advance) begin
    if (reset)
      stage_t_valid <= 1'b0;
    else
      stage_t_valid <= emit_valid;
    stage_t_tap <= window_tap;
  end

  // Horizontal prediction of columns c - 1 and c + 1
  logic               stage_h_valid;
  logic signed [13:0] stage_h_left;
  logic signed [13:0] stage_h_right;
  logic signed [13:0] stage_h_centre;

  uele_fwd_step #(.COEFFICIENT(ALPHA), .NEIGHBOR_WIDTH(14), .CENTER_WIDTH(14), .OUTPUT_WIDTH(14)) u_horizontal_left (
    .clk(clk_advance),
    .center(stage_t_tap[1]),
    .left(stage_t_tap[0]),
    .right(stage_t_tap[2]),
    .result(stage_h_left)
  );

  uele_fwd_step #(.COEFFICIENT(ALPHA), .NEIGHBOR_WIDTH(14), .CENTER_WIDTH(14), .OUTPUT_WIDTH(14)) u_horizontal_right (
    .clk(clk_advance),
    .center(stage_t_tap[3]),
    .left(stage_t_tap[2]),
    .right(stage_t_tap[4]),
    .result(stage_h_right)
  );

  logic               horizontal_valid [LIFT_LATENCY];
  logic signed [13:0] horizontal_centre [LIFT_LATENCY];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      for (int k = 0; k < LIFT_LATENCY; k++)
        horizontal_valid[k] <= 1'b0;
    end else begin
      horizontal_valid[0] <= stage_t_valid;
      for (int k = 1; k < LIFT_LATENCY; k++)
        horizontal_valid[k] <= horizontal_valid[k - 1];
    end
    horizontal_centre[0] <= ~stage_t_tap[2];
    for (int k = 1; k < LIFT_LATENCY; k++)
      horizontal_centre[k] <= ~horizontal_centre[k - 1];
  end

  assign stage_h_valid = horizontal_valid[LIFT_LATENCY - 1];
  assign stage_h_centre = LIFT_LATENCY % 2 == 1 ? ~horizontal_centre[LIFT_LATENCY - 1] : horizontal_centre[LIFT_LATENCY - 1];

  // Horizontal update of column c
  logic               stage_o_valid;
  logic signed [14:0] stage_o_value;

  uele_fwd_step #(.COEFFICIENT(BETA), .NEIGHBOR_WIDTH(14), .CENTER_WIDTH(14), .OUTPUT_WIDTH(15)) u_horizontal_low (
    .clk(clk_advance),
    .center(stage_h_centre),
    .left(stage_h_left),
    .right(stage_h_right),
    .result(stage_o_value)
  );

  logic output_valid [LIFT_LATENCY];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      for (int k = 0; k < LIFT_LATENCY; k++)
        output_valid[k] <= 1'b0;
    end else begin
      output_valid[0] <= stage_h_valid;
      for (int k = 1; k < LIFT_LATENCY; k++)
        output_valid[k] <= output_valid[k - 1];
    end
  end

  assign stage_o_valid = output_valid[LIFT_LATENCY - 1];

  // OUTPUT QUEUE
  // The pipeline moves only when the queue can take one more result, so two entries are enough.
  logic [14:0] queue_value [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;

  assign queue_push = advance & stage_o_valid;
  assign queue_pop = lowpass_valid & lowpass_ready;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_value[queue_tail] <= stage_o_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      // Gated stages see the reset only while their clock runs
      advance <= 1'b1;
    end else begin
      if (queue_push)
        queue_tail <= ~queue_tail;
      if (queue_pop)
        queue_head <= ~queue_head;
      queue_count <= queue_count_next;
      advance <= queue_count_next != 2'd2;
    end
  end

  // Position of the queue head
  logic        output_entry;
  logic [8:0]  output_column;
  logic [11:0] output_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_entry <= 1'b0;
      output_column <= 9'd0;
      output_row <= 12'd0;
    end else if (queue_pop) begin
      if (lowpass_last_column) begin
        output_column <= 9'd0;
        if (lowpass_last_row) begin
          output_row <= 12'd0;
          output_entry <= ~output_entry;
        end else begin
          output_row <= output_row + 12'd1;
        end
      end else begin
        output_column <= output_column + 9'd1;
      end
    end
  end

  assign lowpass_valid = queue_count != 2'd0;
  assign lowpass_data = 16'($signed(queue_value[queue_head]));
  assign lowpass_column = output_column;
  assign lowpass_row = output_row;
  assign lowpass_first = (output_column == 9'd0) & (output_row == 12'd0);
  assign lowpass_last_column = {1'b0, output_column} + 10'd1 == stripe_width[output_entry];
  assign lowpass_last_row = stripe_height_known[output_entry] & (output_row + 12'd1 == stripe_height[output_entry]);
  assign lowpass_width = stripe_width[output_entry];
  assign lowpass_chroma = stripe_chroma[output_entry];
  assign lowpass_stripe = stripe_number[output_entry];

endmodule
