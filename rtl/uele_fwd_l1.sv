// Level-1 forward transform of the late pass: eight-row columns in, complex blocks out.
module uele_fwd_l1 (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // COLUMNS
  input  logic [95:0]  column_samples,
  input  logic [8:0]   column_index,
  input  logic [10:0]  column_block_row,
  input  logic         column_first,
  input  logic         column_last_column,
  input  logic         column_last_block_row,
  input  logic [9:0]   column_width,
  input  logic         column_chroma,
  input  logic [3:0]   column_stripe,
  input  logic         column_take,
  output logic         column_ready,

  // BLOCKS
  output logic         block_valid,
  output logic [107:0] block_real,
  output logic [107:0] block_imag,
  output logic [63:0]  block_lowpass,
  output logic [10:0]  block_row,
  output logic [7:0]   block_column,
  output logic         block_component,
  output logic         block_first,
  output logic         block_last,
  output logic         block_row_end,
  output logic [9:0]   block_width,
  output logic         block_chroma,
  output logic [3:0]   block_stripe,
  input  logic         block_ready
);

  localparam int ALPHA = -819;
  localparam int BETA = 1463;
  localparam int GAMMA = -860;

  // PIPELINE ENABLE
  // The whole datapath moves together. The enable is registered, so it is decided
  // one cycle ahead, from the item that will reach the block assembly next and
  // the block that will still wait for the output register then.
  logic advance;
  logic advance_next;
  logic clk_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  uele_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clock (clk_advance)
  );

  // COLUMN HOLD
  logic [95:0] hold_samples;
  logic [8:0]  hold_index;
  logic [9:0]  hold_width;
  logic        hold_chroma;
  logic        hold_last_column;
  logic        hold_last_block_row;
  logic        hold_full;
  logic        hold_phase;      // row 2i + 1 is next
  logic        hold_mode_change; // the mode differs from the column before

  always_ff @(posedge clk) begin
    if (column_take) begin
      hold_mode_change <= column_chroma != hold_chroma;
      hold_index <= column_index;
      hold_width <= column_width;
      hold_chroma <= column_chroma;
      hold_last_column <= column_last_column;
      hold_last_block_row <= column_last_block_row;
    end
  end

  // Position of the column within its component
  logic [8:0] hold_position;
  logic       hold_component;
  logic       hold_start;
  logic       hold_end;

  assign hold_position = hold_chroma ? {1'b0, hold_index[8:1]} : hold_index;
  assign hold_component = hold_chroma && hold_index[0];
  assign hold_start = hold_position == 9'd0;
  assign hold_end = hold_chroma ? {1'b0, hold_index} + 10'd2 >= hold_width : hold_last_column;

  // ISSUE
  // Each column goes in as two items, row 2i then row 2i + 1. After the last column
  // of a block row, three flush rounds finish the right edge of every row sequence.
  // They run only when no column is waiting, since the next block row's items
  // finish the edge as well, also when that row is the next stripe's first. Only a
  // next stripe of the other mode, whose sequences rotate differently, waits for
  // them at a stripe end. A round ticks every sequence once,
  // in the order the columns do, and is never split, so the sequences stay in step
  // and the blocks complete in walk order.
  logic [1:0] flush_rounds;
  logic [1:0] flush_step;       // sequence of the round in progress, 0 when none
  logic       flush_forced;
  logic       flush_chroma;
  logic       issue_flush;
  logic       issue_real;
  logic [1:0] issue_sequence;
  logic       round_end;

  assign issue_flush = flush_step != 2'd0 ||
                       (flush_rounds != 2'd0 && (!hold_full || (flush_forced && hold_mode_change)));
  assign issue_real = !issue_flush && hold_full;
  assign issue_sequence = issue_flush ? flush_step : {hold_component, hold_phase};
  assign round_end = flush_step == (flush_chroma ? 2'd3 : 2'd1);

  logic       hold_full_next;
  logic       hold_phase_next;
  logic [1:0] flush_step_next;
  logic [1:0] flush_rounds_next;
  logic       flush_forced_next;
  logic       flush_chroma_next;
  logic       hold_mode_change_next;

  assign hold_mode_change_next = column_take ? column_chroma != hold_chroma : hold_mode_change;

  always_comb begin
    hold_full_next = hold_full;
    hold_phase_next = hold_phase;
    flush_step_next = flush_step;
    flush_rounds_next = flush_rounds;
    flush_forced_next = flush_forced;
    flush_chroma_next = flush_chroma;
    if (advance && issue_real) begin
      hold_phase_next = !hold_phase;
      hold_full_next = !hold_phase;
      if (hold_phase && hold_last_column) begin
        flush_rounds_next = 2'd3;
        flush_forced_next = hold_last_block_row;
        flush_chroma_next = hold_chroma;
      end else if (hold_start) begin
        flush_rounds_next = 2'd0;
      end
    end
    if (advance && issue_flush) begin
      flush_step_next = round_end ? 2'd0 : flush_step + 2'd1;
      if (round_end) begin
        flush_rounds_next = flush_rounds - 2'd1;
      end
    end
    if (column_take) begin
      hold_full_next = 1'b1;
      hold_phase_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_full <= 1'b0;
      hold_phase <= 1'b0;
      flush_step <= 2'd0;
      flush_rounds <= 2'd0;
      flush_forced <= 1'b0;
      flush_chroma <= 1'b0;
      column_ready <= 1'b0;
    end else begin
      hold_full <= hold_full_next;
      hold_phase <= hold_phase_next;
      flush_step <= flush_step_next;
      flush_rounds <= flush_rounds_next;
      flush_forced <= flush_forced_next;
      flush_chroma <= flush_chroma_next;
      column_ready <= !hold_full_next
                      || (hold_phase_next && flush_step_next == 2'd0 && advance_next
                          && !(flush_forced_next && hold_mode_change_next && flush_rounds_next != 2'd0));
    end
  end

  // ISSUE
  // The items go straight from the hold register into the first lifting stage.
  logic        issue_tick;
  logic        issue_chroma;
  logic [11:0] issue_sample [7];

  assign issue_tick = issue_flush || issue_real;
  assign issue_chroma = issue_flush ? flush_chroma : hold_chroma;

  // The second item takes the samples one row further down, so the samples shift
  // by one row when the first item issues, and both items read the same bits.
  always_ff @(posedge clk) begin
    if (column_take) begin
      hold_samples <= column_samples;
    end else if (advance && issue_real && !hold_phase) begin
      hold_samples[83:0] <= hold_samples[95:12];
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      issue_sample[k] = hold_samples[12 * k +: 12];
    end
  end

  // VERTICAL LIFTING
  // A column takes two items. Item p computes d at rows 2i - 2 + p, 2i + p,
  // 2i + 2 + p, s at rows 2i - 1 + p, 2i + 1 + p and h at row 2i + p, so three
  // alpha steps, two beta steps and one gamma step cover both rows. Sample k of
  // an item is row 2i - 3 + p + k. Over all 12-bit samples d stays within 13 bits
  // and s and h within 14 bits.
  logic signed [12:0] vertical_d [3];
  logic signed [13:0] vertical_s [2];
  logic signed [13:0] vertical_h;
  logic [11:0]        sample_delay [2][3];
  logic signed [12:0] d_center_delay [3];
  logic signed [13:0] s_early_delay [2];  // s at row 2i - 1 + p of item p
  logic signed [13:0] s_late_delay [4];   // s at row 2i + 1 + p of item p
  logic [4:0]         control_delay [9];

  // Delay lines alternate between the value and its ones complement, so that the
  // inverted output of each scan flop drives the next entry without an inverter.
  // An entry loaded straight from a register holds the complement.

  for (genvar k = 0; k < 3; k++) begin : g_vertical_d
    uele_fwd_step #(
      .COEFFICIENT    (ALPHA),
      .NEIGHBOR_WIDTH (13),
      .CENTER_WIDTH   (13),
      .OUTPUT_WIDTH   (13)
    ) u_step (
      .clk    (clk_advance),
      .left   ({1'b0, issue_sample[2 * k]}),
      .right  ({1'b0, issue_sample[2 * k + 2]}),
      .center ({1'b0, issue_sample[2 * k + 1]}),
      .result (vertical_d[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_vertical_s
    uele_fwd_step #(
      .COEFFICIENT    (BETA),
      .NEIGHBOR_WIDTH (13),
      .CENTER_WIDTH   (13),
      .OUTPUT_WIDTH   (14)
    ) u_step (
      .clk    (clk_advance),
      .left   (vertical_d[k]),
      .right  (vertical_d[k + 1]),
      .center ({1'b0, sample_delay[k][2]}),
      .result (vertical_s[k])
    );
  end

  uele_fwd_step #(
    .COEFFICIENT    (GAMMA),
    .NEIGHBOR_WIDTH (14),
    .CENTER_WIDTH   (13),
    .OUTPUT_WIDTH   (14)
  ) u_vertical_h (
    .clk    (clk_advance),
    .left   (vertical_s[0]),
    .right  (vertical_s[1]),
    .center (~d_center_delay[2]),
    .result (vertical_h)
  );

  always_ff @(posedge clk_advance) begin
    for (int k = 0; k < 2; k++) begin
      sample_delay[k][0] <= issue_sample[2 * k + 2];
      sample_delay[k][1] <= ~sample_delay[k][0];
      sample_delay[k][2] <= ~sample_delay[k][1];
    end
    d_center_delay[0] <= ~vertical_d[1];
    d_center_delay[1] <= ~d_center_delay[0];
    d_center_delay[2] <= ~d_center_delay[1];
    s_early_delay[0] <= ~vertical_s[0];
    s_early_delay[1] <= ~s_early_delay[0];
    s_late_delay[0] <= ~vertical_s[1];
    for (int k = 1; k < 4; k++) begin
      s_late_delay[k] <= ~s_late_delay[k - 1];
    end
  end

  // VL of row 2i comes from the second item of the column, two ticks before its
  // h, and VL of row 2i + 1 from the first item, four ticks before its h.
  logic signed [13:0] vertical_l;

  assign vertical_l = control_delay[8][2] ? s_late_delay[3] : s_early_delay[1];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      for (int k = 0; k < 9; k++) begin
        control_delay[k] <= k % 2 == 1 ? '1 : '0;
      end
    end else begin
      control_delay[0] <= {issue_tick, issue_sequence, issue_real, issue_chroma};
      for (int k = 1; k < 9; k++) begin
        control_delay[k] <= ~control_delay[k - 1];
      end
    end
  end

  // First and last travel beside the control bits without reset
  logic [1:0] edge_delay [9];

  always_ff @(posedge clk_advance) begin
    edge_delay[0] <= {hold_start, hold_end};
    for (int k = 1; k < 9; k++) begin
      edge_delay[k] <= ~edge_delay[k - 1];
    end
  end

  // HORIZONTAL LIFTING
  // Lane 0 runs along VL (giving LL, LH), lane 1 along VH (giving HL, HH). Stage 0
  // gives d, stage 1 s and stage 2 h. Over all 12-bit samples d stays within 14
  // bits and s and h within 15 bits.
  logic signed [13:0] row_input [2];
  logic signed [13:0] row_d [2];
  logic signed [13:0] row_center_1 [2];  // VL or VH, the center of stage 1
  logic signed [14:0] row_s [2];
  logic signed [13:0] row_center_2 [2];  // d, the center of stage 2
  logic signed [14:0] row_h [2];
  logic signed [14:0] row_l [2];         // s beside h
  logic               row_tick [4];
  logic [1:0]         row_sequence [4];
  logic               row_chroma [4];
  logic               row_valid [4];
  logic               row_first [4];
  logic               row_last [4];
  logic               next_tick;
  logic [1:0]         next_sequence;
  logic               next_valid;
  logic               next_first;

  assign row_input[0] = vertical_l;
  assign row_input[1] = vertical_h;
  assign row_tick[0] = control_delay[8][4];
  assign row_sequence[0] = control_delay[8][3:2];
  assign row_valid[0] = control_delay[8][1];
  assign row_chroma[0] = control_delay[8][0];
  assign row_first[0] = edge_delay[8][1];
  assign row_last[0] = edge_delay[8][0];

  // verilator lint_off UNUSEDSIGNAL
  logic       early_tick [2];
  logic [1:0] early_sequence [2];
  logic       final_chroma;
  logic       final_early_chroma;
  // verilator lint_on UNUSEDSIGNAL
  logic       early_chroma [2];
  logic       early_valid [2];
  logic       early_first [2];
  logic       ahead_chroma;
  logic       ahead_valid;
  logic       ahead_first;

  // Control of the first row stage's inputs one tick ahead
  assign ahead_chroma = !reset && !control_delay[7][0];
  assign ahead_valid = !reset && !control_delay[7][1];
  assign ahead_first = !edge_delay[7][1];

  uele_fwd_row_stage #(
    .COEFFICIENT    (ALPHA),
    .NEIGHBOR_WIDTH (14),
    .CENTER_WIDTH   (14),
    .OUTPUT_WIDTH   (14),
    .SHARED_CENTER  (1'b1),
    .PASS_CENTER    (1'b1)
  ) u_row_d (
    .clk            (clk_advance),
    .reset          (reset),
    .in_tick        (row_tick[0]),
    .in_sequence    (row_sequence[0]),
    .in_chroma      (row_chroma[0]),
    .in_valid       (row_valid[0]),
    .in_first       (row_first[0]),
    .in_last        (row_last[0]),
    .ahead_chroma   (ahead_chroma),
    .ahead_valid    (ahead_valid),
    .ahead_first    (ahead_first),
    .in_neighbor    (row_input),
    .in_center      (row_input),
    .out_tick       (row_tick[1]),
    .out_sequence   (row_sequence[1]),
    .out_chroma     (row_chroma[1]),
    .out_valid      (row_valid[1]),
    .out_first      (row_first[1]),
    .out_last       (row_last[1]),
    .out_result     (row_d),
    .out_pass       (row_center_1),
    .early_tick     (early_tick[0]),
    .early_sequence (early_sequence[0]),
    .early_chroma   (early_chroma[0]),
    .early_valid    (early_valid[0]),
    .early_first    (early_first[0])
  );

  uele_fwd_row_stage #(
    .COEFFICIENT    (BETA),
    .NEIGHBOR_WIDTH (14),
    .CENTER_WIDTH   (14),
    .OUTPUT_WIDTH   (15),
    .SHARED_CENTER  (1'b0),
    .PASS_CENTER    (1'b1)
  ) u_row_s (
    .clk            (clk_advance),
    .reset          (reset),
    .in_tick        (row_tick[1]),
    .in_sequence    (row_sequence[1]),
    .in_chroma      (row_chroma[1]),
    .in_valid       (row_valid[1]),
    .in_first       (row_first[1]),
    .in_last        (row_last[1]),
    .ahead_chroma   (early_chroma[0]),
    .ahead_valid    (early_valid[0]),
    .ahead_first    (early_first[0]),
    .in_neighbor    (row_d),
    .in_center      (row_center_1),
    .out_tick       (row_tick[2]),
    .out_sequence   (row_sequence[2]),
    .out_chroma     (row_chroma[2]),
    .out_valid      (row_valid[2]),
    .out_first      (row_first[2]),
    .out_last       (row_last[2]),
    .out_result     (row_s),
    .out_pass       (row_center_2),
    .early_tick     (early_tick[1]),
    .early_sequence (early_sequence[1]),
    .early_chroma   (early_chroma[1]),
    .early_valid    (early_valid[1]),
    .early_first    (early_first[1])
  );

  uele_fwd_row_stage #(
    .COEFFICIENT    (GAMMA),
    .NEIGHBOR_WIDTH (15),
    .CENTER_WIDTH   (14),
    .OUTPUT_WIDTH   (15),
    .SHARED_CENTER  (1'b0),
    .PASS_CENTER    (1'b0)
  ) u_row_h (
    .clk            (clk_advance),
    .reset          (reset),
    .in_tick        (row_tick[2]),
    .in_sequence    (row_sequence[2]),
    .in_chroma      (row_chroma[2]),
    .in_valid       (row_valid[2]),
    .in_first       (row_first[2]),
    .in_last        (row_last[2]),
    .ahead_chroma   (early_chroma[1]),
    .ahead_valid    (early_valid[1]),
    .ahead_first    (early_first[1]),
    .in_neighbor    (row_s),
    .in_center      (row_center_2),
    .out_tick       (row_tick[3]),
    .out_sequence   (row_sequence[3]),
    .out_chroma     (final_chroma),
    .out_valid      (row_valid[3]),
    .out_first      (row_first[3]),
    .out_last       (row_last[3]),
    .out_result     (row_h),
    .out_pass       (row_l),
    .early_tick     (next_tick),
    .early_sequence (next_sequence),
    .early_chroma   (final_early_chroma),
    .early_valid    (next_valid),
    .early_first    (next_first)
  );

  assign row_chroma[3] = final_chroma;

  // CONTEXT QUEUE
  // One entry per block row from its first column until its last block enters the
  // output register. A block row of at least 64 columns lasts at least 128
  // advancing cycles, far longer than the pipeline, so at most two block rows are
  // open at a time.
  logic [35:0] context_entry [2];
  logic        context_write;
  logic        context_read;
  logic        context_push;
  logic        context_pop;
  logic [7:0]  column_last_block;

  assign context_push = column_take && column_index == 9'd0;

  // Last block column of each component
  assign column_last_block = column_chroma ? 8'(column_width[9:2] - 8'd1) : 8'(column_width[9:1] - 9'd1);

  always_ff @(posedge clk) begin
    if (context_push) begin
      context_entry[context_write] <= {column_block_row, column_width, column_chroma, column_stripe,
                                       column_first, column_last_block_row, column_last_block};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_write <= 1'b0;
      context_read <= 1'b0;
    end else begin
      if (context_push) begin
        context_write <= !context_write;
      end
      if (context_pop) begin
        context_read <= !context_read;
      end
    end
  end

  logic [10:0] context_block_row;
  logic [9:0]  context_width;
  logic        context_chroma;
  logic [3:0]  context_stripe;
  logic        context_first;
  logic        context_last;
  logic [7:0]  context_last_block;

  assign {context_block_row, context_width, context_chroma, context_stripe, context_first, context_last,
          context_last_block} = context_entry[context_read];

  // BLOCK ASSEMBLY
  // Items arrive per component as (row 2i, 2j), (2i + 1, 2j), (2i, 2j + 1), (2i + 1, 2j + 1).
  // An item word holds LL, LH, HL, HH at bits 15k + 14 : 15k for k = 0 to 3.
  logic [59:0] tree_a [2];
  logic [59:0] tree_b [2];
  logic [59:0] tree_c [2];
  logic [8:0]  position_next [4];   // position of the next item of each sequence
  logic [8:0]  position;
  logic [59:0] item;
  logic [1:0]  item_sequence;
  logic        item_component;
  logic        item_row;
  logic        item_valid;
  logic        item_complete;

  assign item_valid = row_tick[3] && row_valid[3];
  assign item_sequence = row_sequence[3];
  assign item_component = item_sequence[1];
  assign item_row = item_sequence[0];
  assign item = {row_h[1], row_l[1], row_h[0], row_l[0]};
  assign position = row_first[3] ? 9'd0 : position_next[item_sequence];
  assign item_complete = item_valid && item_row && position[0];

  always_ff @(posedge clk_advance) begin
    if (item_valid) begin
      position_next[item_sequence] <= position + 9'd1;
      case ({item_row, position[0]})
        2'b00: tree_a[item_component] <= item;
        2'b01: tree_b[item_component] <= item;
        2'b10: tree_c[item_component] <= item;
        default: ;
      endcase
    end
  end

  // WAITING BLOCK
  // The last item of a block (tree d) goes straight to the output register when it
  // is free. Otherwise it waits here while trees a to c of its component stay in
  // place. In chroma the Cr block completes two items after the Cb block and
  // waits until the Cb block leaves.
  logic        waiting_valid;
  logic        waiting_component;
  logic [7:0]  waiting_column;
  logic [59:0] waiting_item;
  logic        output_free;
  logic        load_direct;
  logic        load_waiting;
  logic        load;
  logic        wait_item;

  assign output_free = !block_valid || block_ready;
  assign load_waiting = waiting_valid && output_free;
  assign load_direct = advance && item_complete && !waiting_valid && output_free;
  assign load = load_waiting || load_direct;
  assign wait_item = advance && item_complete && !load_direct;

  always_ff @(posedge clk) begin
    if (wait_item) begin
      waiting_component <= item_component;
      waiting_column <= position[8:1];
      waiting_item <= item;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= wait_item || (waiting_valid && !output_free);
    end
  end

  // STALL
  // The pipeline stops before an item that would overwrite the trees of the waiting
  // block or complete a second waiting block.
  logic       waiting_next;
  logic       waiting_component_next;
  logic       coming_tick;
  logic [1:0] coming_sequence;
  logic       coming_valid;
  logic       coming_first;
  logic       coming_odd;
  logic       coming_complete;

  assign waiting_next = wait_item || (waiting_valid && !output_free);
  assign waiting_component_next = wait_item ? item_component : waiting_component;
  assign coming_tick = advance ? next_tick : row_tick[3];
  assign coming_sequence = advance ? next_sequence : row_sequence[3];
  assign coming_valid = coming_tick && (advance ? next_valid : row_valid[3]);
  assign coming_first = advance ? next_first : row_first[3];

  // Consecutive ticks belong to different sequences, so the count of the coming
  // item's sequence is not changed by the item now at the assembly.
  assign coming_odd = !coming_first && position_next[coming_sequence][0];
  assign coming_complete = coming_sequence[0] && coming_odd;
  assign advance_next = !(waiting_next && coming_valid
                          && (coming_sequence[1] == waiting_component_next || coming_complete));

  // COMPLEX COMBINATION
  // Band k of an item word is LH, HL, HH for k = 0, 1, 2 at bits 15k + 29 : 15k + 15.
  logic        source_component;
  logic [7:0]  source_column;
  logic [59:0] block_d;
  logic [59:0] block_a;
  logic [59:0] block_b;
  logic [59:0] block_c;
  logic        last_component;
  logic        row_end;
  logic [15:0] combined [12];

  // A waiting block is always the one loaded next, so the sources switch on the
  // waiting flag alone. The tree select and the waiting flag are registered a
  // cycle ahead, the select once for the control and once for each half of each
  // tree, the flag once more for each half of the item, since together they drive
  // every bit of the four trees.
  logic source_next;

  assign source_next = waiting_next ? waiting_component_next : coming_sequence[1];

  always_ff @(posedge clk) begin
    source_component <= source_next;
  end

  // Copies are separate registers, since synthesis merges equal bits of one register
  for (genvar half = 0; half < 2; half++) begin : g_source
    logic tree_a_replica;
    logic tree_b_replica;
    logic tree_c_replica;
    logic waiting_replica;

    always_ff @(posedge clk) begin
      tree_a_replica <= source_next;
      tree_b_replica <= source_next;
      tree_c_replica <= source_next;
      waiting_replica <= !reset && waiting_next;
    end

    assign block_a[30 * half +: 30] = tree_a[tree_a_replica][30 * half +: 30];
    assign block_b[30 * half +: 30] = tree_b[tree_b_replica][30 * half +: 30];
    assign block_c[30 * half +: 30] = tree_c[tree_c_replica][30 * half +: 30];
    assign block_d[30 * half +: 30] = waiting_replica ? waiting_item[30 * half +: 30] : item[30 * half +: 30];
  end

  assign source_column = waiting_valid ? waiting_column : position[8:1];
  assign last_component = context_chroma ? source_component : 1'b1;
  assign row_end = source_column == context_last_block;
  assign context_pop = load && row_end && last_component;

  // The sums follow the tree select, behind which a ripple chain of this width
  // misses the clock once placed, so they use the mapped prefix adders.
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [15:0] d;
      a = 16'($signed(block_a[15 * band + 15 +: 15]));
      b = 16'($signed(block_b[15 * band + 15 +: 15]));
      c = 16'($signed(block_c[15 * band + 15 +: 15]));
      d = 16'($signed(block_d[15 * band + 15 +: 15]));
      combined[4 * band] = a - d;
      combined[4 * band + 1] = a + d;
      combined[4 * band + 2] = b + c;
      combined[4 * band + 3] = b - c;
    end
  end

  // OUTPUT REGISTER
  // The register holds the ones complement of the block, so that the inverted
  // outputs of the scan flops drive the ports without inverters.
  logic [15:0] output_combined [12];
  logic [14:0] output_lowpass [4];
  logic [37:0] output_position;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 12; k++) begin
        output_combined[k] <= ~combined[k];
      end
      output_lowpass[0] <= ~block_a[14:0];
      output_lowpass[1] <= ~block_b[14:0];
      output_lowpass[2] <= ~block_c[14:0];
      output_lowpass[3] <= ~block_d[14:0];
      output_position <= ~{context_block_row, source_column, source_component,
                           context_first && source_column == 8'd0 && !source_component,
                           context_last && row_end && last_component, row_end, context_width, context_chroma,
                           context_stripe};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= load || (block_valid && !block_ready);
    end
  end

  // Real parts are z1 = a - d and z2 = a + d, imaginary parts z1 = b + c and z2 = b - c
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      block_real[36 * band +: 18] = 18'($signed(~output_combined[4 * band]));
      block_real[36 * band + 18 +: 18] = 18'($signed(~output_combined[4 * band + 1]));
      block_imag[36 * band +: 18] = 18'($signed(~output_combined[4 * band + 2]));
      block_imag[36 * band + 18 +: 18] = 18'($signed(~output_combined[4 * band + 3]));
    end
    for (int k = 0; k < 4; k++) begin
      block_lowpass[16 * k +: 16] = 16'($signed(~output_lowpass[k]));
    end
  end

  assign {block_row, block_column, block_component, block_first, block_last, block_row_end, block_width,
          block_chroma, block_stripe} = ~output_position;

endmodule
