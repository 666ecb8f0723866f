// Horizontal synthesis of shrunk blocks into stripe columns of VL' and VH' at two rows.
module uele_inv_row #(
  parameter int QUEUE_DEPTH = 5,
  parameter int CREDIT = 4  // blocks promised by in_ready, counted after every block delivered
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // SHRUNK BLOCKS
  // Every cycle with in_valid high is a transfer.
  input  logic         in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [107:0] in_real,          // bit 17 of each part is not used
  input  logic [107:0] in_imag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]  in_lowpass,
  input  logic [10:0]  in_row,
  input  logic [7:0]   in_column,
  input  logic         in_component,
  input  logic         in_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   in_width,         // even, bit 0 is not used
  // verilator lint_on UNUSEDSIGNAL
  input  logic         in_chroma,
  input  logic [3:0]   in_stripe,
  output logic         in_ready,

  // COLUMNS, in stripe column order
  output logic         column_valid,
  output logic [63:0]  column_data,      // VL'(2i), VH'(2i), VL'(2i+1), VH'(2i+1), 16 bits each from bit 0
  output logic         column_top,       // block row 0
  output logic         column_second,    // block row 1
  output logic         column_bottom,    // last block row of the stripe
  output logic [9:0]   column_width,
  output logic [3:0]   column_stripe,
  input  logic         column_pop
);

  localparam int ALPHA = -819;
  localparam int BETA = 1463;
  localparam int GAMMA = -860;

  // INPUT QUEUE
  // Four items in issue order, each the (LL, HL', LH', HH') values of one tree, above the flags
  localparam int FLAG_BITS = 2 + 1 + 1 + 6 + 1 + 4 + 2;
  localparam int ENTRY_BITS = 256 + FLAG_BITS;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [ENTRY_BITS-1:0]   queue_entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_count_next;
  logic                    queue_pop;
  logic [191:0]            in_trees;  // trees a, b, c, d of LH', HL', HH', band-major
  logic [255:0]            in_items;

  // Complex to trees
  // The trees fit the 16-bit lifting format, so only bits 16:1 of each sum are kept.
  // Placed ripple chains of this width miss the clock even from registers, so the
  // sums use the mapped prefix adders, with the carry in as the low bit of a wider
  // sum.
  function automatic logic [15:0] half_sum(input logic [16:0] a, input logic [16:0] b, input logic carry_in);
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0] sum;  // bits 1:0 are not used
    // verilator lint_on UNUSEDSIGNAL
    sum = {a, 1'b1} + {b, carry_in};
    return sum[17:2];
  endfunction

  always_comb begin
    for (int band = 0; band < 3; band++) begin
      logic [16:0] re1;
      logic [16:0] re2;
      logic [16:0] im1;
      logic [16:0] im2;
      re1 = in_real[36 * band +: 17];
      re2 = in_real[36 * band + 18 +: 17];
      im1 = in_imag[36 * band +: 17];
      im2 = in_imag[36 * band + 18 +: 17];
      in_trees[64 * band +: 64] = {half_sum(re2, ~re1, 1'b1), half_sum(im1, ~im2, 1'b1), half_sum(im1, im2, 1'b0),
                                   half_sum(re1, re2, 1'b0)};
    end
  end

  // Column position flags
  logic [7:0] in_last_column;
  logic       in_column_zero;
  logic       in_column_last;

  assign in_last_column = in_chroma ? 8'(in_width[9:2] - 8'd1) : 8'(in_width[9:1] - 9'd1);
  assign in_column_zero = in_column == 8'd0;
  assign in_column_last = in_column == in_last_column;

  // Items go in as (2i, 2j), (2i + 1, 2j), (2i, 2j + 1), (2i + 1, 2j + 1), which are trees a, c, b, d
  for (genvar item = 0; item < 4; item++) begin : g_item
    localparam int TREE = 2 * (item % 2) + item / 2;

    assign in_items[64 * item +: 64] = {in_trees[128 + 16 * TREE +: 16], in_trees[16 * TREE +: 16],
                                        in_trees[64 + 16 * TREE +: 16], in_lowpass[16 * TREE +: 16]};
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue_entry[queue_write] <= {in_items, in_column_zero, in_column_last, in_component, in_last,
                                   in_width[9:4], in_chroma, in_stripe, in_row == 11'd0, in_row == 11'd1};
    end
  end

  always_comb begin
    queue_count_next = queue_count;
    if (in_valid && !queue_pop) begin
      queue_count_next = queue_count + 1'b1;
    end else if (!in_valid && queue_pop) begin
      queue_count_next = queue_count - 1'b1;
    end
  end

  logic [POINTER_BITS-1:0] queue_read_next;

  always_comb begin
    queue_read_next = queue_read;
    if (queue_pop) begin
      queue_read_next = queue_read == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_read + 1'b1;
    end
    if (reset) begin
      queue_read_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    queue_read <= queue_read_next;
    if (reset) begin
      queue_write <= '0;
      queue_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        queue_write <= queue_write == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_write + 1'b1;
      end
      queue_count <= queue_count_next;
      in_ready <= queue_count_next + (POINTER_BITS + 1)'(CREDIT) <= (POINTER_BITS + 1)'(QUEUE_DEPTH);
    end
  end

  logic         head_column_zero;
  logic         head_column_last;
  logic         head_component;
  logic         head_last;
  logic [9:4]   head_width;
  logic         head_chroma;
  logic [3:0]   head_stripe;
  logic         head_top;
  logic         head_second;
  logic         head_valid;

  // One-hot read, like the item values below
  logic [QUEUE_DEPTH-1:0] entry_select;  // queue_read, one-hot

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_select[entry] <= queue_read_next == POINTER_BITS'(entry);
    end
  end

  always_comb begin
    logic [FLAG_BITS-1:0] flags;
    flags = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      flags = flags | ({FLAG_BITS{entry_select[entry]}} & queue_entry[entry][FLAG_BITS-1:0]);
    end
    {head_column_zero, head_column_last, head_component, head_last, head_width, head_chroma, head_stripe, head_top,
     head_second} = flags;
  end
  assign head_valid = queue_count != '0;

  // PIPELINE ENABLE
  // Columns leave into an eight-entry window, indexed by column. The pipeline moves
  // only while at most four entries are taken, which leaves room for every column
  // that the components can complete out of order.
  logic       advance;
  logic       clk_advance;
  logic [3:0] window_count_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b1;
    end else begin
      advance <= window_count_next <= 4'd4;
    end
  end

  uele_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clock (clk_advance)
  );

  // ISSUE
  // A block goes in as four items: (2i, 2j), (2i + 1, 2j), (2i, 2j + 1), (2i + 1, 2j + 1).
  // Flush rounds after a block row work as in the forward pass.
  logic [1:0] item_step;
  logic [1:0] flush_rounds;
  logic [1:0] flush_step;
  logic       flush_forced;
  logic       flush_chroma;
  logic       issue_flush;
  logic       issue_real;
  logic       round_end;
  logic       head_row_end;
  logic       head_row_start;

  assign head_row_end = head_column_last && (head_component || !head_chroma);
  assign head_row_start = head_column_zero && !head_component;
  assign issue_flush = flush_step != 2'd0 ||
                       (flush_rounds != 2'd0 && (!head_valid || (flush_forced && head_chroma != flush_chroma)));
  assign issue_real = !issue_flush && head_valid;
  assign round_end = flush_step == (flush_chroma ? 2'd3 : 2'd1);
  assign queue_pop = advance && issue_real && item_step == 2'd3;

  logic [1:0] item_step_next;

  assign item_step_next = reset ? 2'd0 : advance && issue_real ? item_step + 2'd1 : item_step;

  always_ff @(posedge clk) begin
    item_step <= item_step_next;
    if (reset) begin
      flush_rounds <= 2'd0;
      flush_step <= 2'd0;
      flush_forced <= 1'b0;
      flush_chroma <= 1'b0;
    end else if (advance) begin
      if (issue_real) begin
        if (item_step == 2'd3 && head_row_end) begin
          flush_rounds <= 2'd3;
          flush_forced <= head_last;
          flush_chroma <= head_chroma;
        end else if (item_step == 2'd0 && head_row_start) begin
          flush_rounds <= 2'd0;
        end
      end
      if (issue_flush) begin
        flush_step <= round_end ? 2'd0 : flush_step + 2'd1;
        if (round_end) begin
          flush_rounds <= flush_rounds - 2'd1;
        end
      end
    end
  end

  // Item values: lane 0 (LL, LH'), lane 1 (HL', HH')
  logic [31:0] item_low;   // lane k at [16k+15:16k]
  logic [31:0] item_high;
  logic        item_odd;

  assign item_odd = item_step[1];

  // One-hot terms over every entry and item map onto wide AND-OR cells, smaller
  // than the multiplexer tree that an indexed read becomes. The terms are decoded
  // into registers from the next pointer and step, since each drives 64 bits.
  logic [4*QUEUE_DEPTH-1:0] item_select;  // bit 4 * entry + item

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int k = 0; k < 4; k++) begin
        item_select[4 * entry + k] <= queue_read_next == POINTER_BITS'(entry) && item_step_next == 2'(k);
      end
    end
  end

  always_comb begin
    logic [63:0] item;
    item = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int k = 0; k < 4; k++) begin
        item = item | ({64{item_select[4 * entry + k]}} & queue_entry[entry][FLAG_BITS + 64 * k +: 64]);
      end
    end
    {item_high, item_low} = item;
  end

  logic        issue_tick;
  logic [1:0]  issue_sequence;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [31:0] issue_low;   // complement, so the inverted flop output gives the value
  logic [31:0] issue_high;

  logic        issue_tick_next;
  logic [1:0]  issue_sequence_next;
  logic        issue_first_next;

  assign issue_tick_next = !reset && (issue_flush || issue_real);
  assign issue_sequence_next = issue_flush ? flush_step : {head_component && head_chroma, item_step[0]};
  assign issue_first_next = head_column_zero && !item_odd;

  always_ff @(posedge clk_advance) begin
    issue_tick <= issue_tick_next;
    issue_sequence <= issue_sequence_next;
    issue_valid <= issue_real;
    issue_first <= issue_first_next;
    issue_last <= head_column_last && item_odd;
    issue_low <= ~item_low;
    issue_high <= ~item_high;
  end

  // BLOCK ROW CONTEXT
  // Two entries, one per block row parity. In chroma the first columns of a block
  // row leave the pipeline before the last column of the row above, so each item
  // finds its row's entry through the parity its sequence keeps.
  logic [12:0] context_entry [2];
  logic        context_write;
  logic        context_push;

  assign context_push = queue_pop && head_row_start;

  // The last block row is known only at its last block, which marks the entry then
  always_ff @(posedge clk) begin
    if (context_push) begin
      context_entry[context_write] <= {head_top, head_second, head_last, head_width[9:4], head_stripe};
    end else if (queue_pop && head_last) begin
      context_entry[!context_write][10] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_write <= 1'b0;
    end else if (context_push) begin
      context_write <= !context_write;
    end
  end

  // ROW SYNTHESIS
  // Stage 0 rebuilds d from (lo, hi), stage 1 tree a from (d, lo), stage 2 tree b from (a, d).
  logic        row_tick [4];
  logic [1:0]  row_sequence [4];
  logic        row_valid [4];
  logic        row_first [4];
  logic        row_last [4];
  logic [31:0] row_result [4];
  logic [31:0] row_pass [4];
  logic        ahead_tick [3];
  logic [1:0]  ahead_sequence [3];
  logic        ahead_valid [3];
  logic        ahead_first [3];

  // Control of each stage's inputs one tick ahead
  assign ahead_tick[0] = issue_tick_next;
  assign ahead_sequence[0] = issue_sequence_next;
  assign ahead_valid[0] = issue_real;
  assign ahead_first[0] = issue_first_next;

  assign row_tick[0] = issue_tick;
  assign row_sequence[0] = issue_sequence;
  assign row_valid[0] = issue_valid;
  assign row_first[0] = issue_first;
  assign row_last[0] = issue_last;
  assign row_result[0] = ~issue_low;
  assign row_pass[0] = ~issue_high;

  localparam int ROW_COEFFICIENT [3] = '{GAMMA, BETA, ALPHA};

  for (genvar stage = 0; stage < 3; stage++) begin : g_row
    // verilator lint_off UNUSEDSIGNAL
    logic       early_tick;
    logic [1:0] early_sequence;
    logic       early_valid;
    logic       early_first;
    // verilator lint_on UNUSEDSIGNAL

    if (stage < 2) begin : g_ahead
      assign ahead_tick[stage + 1] = early_tick;
      assign ahead_sequence[stage + 1] = early_sequence;
      assign ahead_valid[stage + 1] = early_valid;
      assign ahead_first[stage + 1] = early_first;
    end

    uele_inv_step #(
      .COEFFICIENT    (ROW_COEFFICIENT[stage])
    ) u_step (
      .clk            (clk_advance),
      .reset          (reset),
      .in_tick        (row_tick[stage]),
      .in_sequence    (row_sequence[stage]),
      .in_valid       (row_valid[stage]),
      .in_first       (row_first[stage]),
      .in_last        (row_last[stage]),
      .ahead_tick     (ahead_tick[stage]),
      .ahead_sequence (ahead_sequence[stage]),
      .ahead_valid    (ahead_valid[stage]),
      .ahead_first    (ahead_first[stage]),
      .in_neighbor    (row_result[stage]),
      .in_center      (row_pass[stage]),
      .out_tick       (row_tick[stage + 1]),
      .out_sequence   (row_sequence[stage + 1]),
      .out_valid      (row_valid[stage + 1]),
      .out_first      (row_first[stage + 1]),
      .out_last       (row_last[stage + 1]),
      .out_result     (row_result[stage + 1]),
      .out_pass       (row_pass[stage + 1]),
      .early_tick     (early_tick),
      .early_sequence (early_sequence),
      .early_valid    (early_valid),
      .early_first    (early_first)
    );
  end

  // Average of the two trees
  logic [15:0] synthesis [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [15:0] tree_a;
      logic [15:0] tree_b;
      tree_a = row_pass[3][16 * lane +: 16];
      tree_b = row_result[3][16 * lane +: 16];
      synthesis[lane] = half_sum({tree_a[15], tree_a}, {tree_b[15], tree_b}, 1'b0);
    end
  end

  // COLUMN PAIRING
  // Row 2i of a position is held until row 2i + 1 of the same position arrives.
  logic [8:0]  position_count [4];
  logic [8:0]  position;
  logic        item_valid;
  logic        item_component;
  logic [31:0] upper_row [2];
  logic        pair_done;
  logic [1:0]  chroma_entry;
  logic [3:0]  sequence_parity;
  logic        item_parity;
  logic        context_chroma;

  always_ff @(posedge clk) begin
    if (context_push) begin
      chroma_entry[context_write] <= head_chroma;
    end
  end

  assign item_parity = row_first[3] ? !sequence_parity[row_sequence[3]] : sequence_parity[row_sequence[3]];
  assign context_chroma = chroma_entry[item_parity];
  assign item_valid = row_tick[3] && row_valid[3];
  assign item_component = row_sequence[3][1];
  assign position = row_first[3] ? 9'd0 : position_count[row_sequence[3]] + 9'd1;
  assign pair_done = item_valid && row_sequence[3][0];

  always_ff @(posedge clk_advance) begin
    if (reset) begin
      sequence_parity <= 4'b1111;
    end else if (item_valid) begin
      sequence_parity[row_sequence[3]] <= item_parity;
    end
  end

  always_ff @(posedge clk_advance) begin
    if (item_valid) begin
      position_count[row_sequence[3]] <= position;
      if (!row_sequence[3][0]) begin
        upper_row[item_component] <= {synthesis[1], synthesis[0]};
      end
    end
  end

  // COLUMN WINDOW
  logic [63:0] window_data [8];
  logic [12:0] window_context [8];
  logic [7:0]  window_full;
  logic [2:0]  window_read;
  logic [3:0]  window_count;
  logic        window_write;
  logic [2:0]  window_slot;

  assign window_write = advance && pair_done;
  assign window_slot = context_chroma ? {position[1:0], item_component} : position[2:0];

  always_ff @(posedge clk) begin
    if (window_write) begin
      window_data[window_slot] <= {synthesis[1], synthesis[0], upper_row[item_component]};
      window_context[window_slot] <= context_entry[item_parity];
    end
  end

  always_comb begin
    window_count_next = window_count;
    if (window_write && !column_pop) begin
      window_count_next = window_count + 4'd1;
    end else if (!window_write && column_pop) begin
      window_count_next = window_count - 4'd1;
    end
  end

  logic [2:0] window_read_next;

  assign window_read_next = reset ? 3'd0 : window_read + 3'(column_pop);

  always_ff @(posedge clk) begin
    window_read <= window_read_next;
    if (reset) begin
      window_full <= '0;
      window_count <= 4'd0;
    end else begin
      if (window_write) begin
        window_full[window_slot] <= 1'b1;
      end
      if (column_pop) begin
        window_full[window_read] <= 1'b0;
      end
      window_count <= window_count_next;
    end
  end

  // The column head feeds the issue decision of the column engine. Its entry is
  // selected one-hot by registers that rotate with each pop, one copy for the flags
  // and one for each half of the data.
  logic [7:0] head_select [3];  // flags, data bits 31:0, data bits 63:32
  logic [5:0] window_width;

  for (genvar copy = 0; copy < 3; copy++) begin : g_head_select
    logic [7:0] copy_replica;

    always_ff @(posedge clk) begin
      if (reset) begin
        copy_replica <= 8'd1;
      end else if (column_pop) begin
        copy_replica <= {copy_replica[6:0], copy_replica[7]};
      end
    end

    assign head_select[copy] = copy_replica;
  end

  // Checks
  logic reset_seen;             // the one-hot selects hold from the first reset

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      for (int copy = 0; copy < 3; copy++) begin
        assert (head_select[copy] == 8'd1 << window_read);
      end
    end
  end

  always_comb begin
    logic        head_full;
    logic [12:0] head_context;
    logic [63:0] head_data;
    head_full = 1'b0;
    head_context = '0;
    head_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      head_full = head_full | (head_select[0][entry] & window_full[entry]);
      head_context = head_context | ({13{head_select[0][entry]}} & window_context[entry]);
      head_data[31:0] = head_data[31:0] | ({32{head_select[1][entry]}} & window_data[entry][31:0]);
      head_data[63:32] = head_data[63:32] | ({32{head_select[2][entry]}} & window_data[entry][63:32]);
    end
    column_valid = head_full;
    column_data = head_data;
    {column_top, column_second, column_bottom, window_width, column_stripe} = head_context;
  end

  assign column_width = {window_width, 4'd0};

endmodule
