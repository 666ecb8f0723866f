// Sample delay and reference lines in the macros, the reference lag, and the eight-row column streams.
module uele_coef_store (
  input  logic          clk,
  input  logic          reset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic          test_mode,            // no gated registers in this unit
  // verilator lint_on UNUSEDSIGNAL

  // CURRENT SAMPLES
  input  logic          cur_valid,            // offered, cur_take when the early pass takes it too
  input  logic          cur_take,
  input  logic [11:0]   cur_data,
  input  logic [8:0]    cur_column,
  input  logic          cur_row_start,        // cur_column is 0
  input  logic [11:0]   cur_row,
  input  logic          cur_first,
  input  logic          cur_last_column,
  input  logic          cur_last_row,
  input  logic [3:0]    cur_stripe,
  input  logic          cur_chroma,
  input  logic          cur_continues,        // the current stripe goes on in another part
  output logic          cur_ready,

  // REFERENCE SAMPLES
  input  logic          ref_valid,
  input  logic [11:0]   ref_data,
  input  logic [8:0]    ref_column,
  input  logic [11:0]   ref_row,
  input  logic          ref_first,
  input  logic          ref_last_column,
  input  logic          ref_last_row,
  output logic          ref_ready,

  // GEOMETRY OF THE REFERENCE DUE NEXT
  output logic          geometry_valid,
  output logic [8:0]    geometry_width_last,  // width - 1
  output logic [11:0]   geometry_height_last, // height - 1
  output logic          geometry_height_known,
  output logic [3:0]    geometry_stripe,
  output logic          geometry_chroma,
  output logic [11:0]   lag_rows,             // rows of that stripe the lag rule allows now
  output logic          lag_all_rows,

  // COLUMNS
  output logic          column_valid,
  output logic [95:0]   column_current,
  output logic [95:0]   column_reference,
  output logic [8:0]    column_index,
  output logic [10:0]   column_block_row,
  output logic          column_first,
  output logic          column_last_column,
  output logic          column_last_block_row,
  output logic [9:0]    column_width,
  output logic          column_chroma,
  output logic [3:0]    column_stripe,
  input  logic          column_take,

  // MACROS
  output logic          window_ref_ce,
  output logic          window_ref_we,
  output logic [7:0]    window_ref_address,
  output logic [127:0]  window_ref_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]  window_ref_read_data, // bits 127:120 are not used
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]    delay_ce,
  output logic [5:0]    delay_we,
  output logic [47:0]   delay_address,
  output logic [1535:0] delay_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1535:0] delay_read_data,      // bits 255:252 of each word are not used
  // verilator lint_on UNUSEDSIGNAL

  // ENGINE SHARE
  output logic          engine_slot,
  input  logic [5:0]    engine_ce,
  input  logic [5:0]    engine_we,
  input  logic [41:0]   engine_address,
  input  logic [1535:0] engine_write_data,

  output logic          busy
);

  // Global rows count modulo 512 across stripes, block rows modulo 256 (row / 2).
  // Current row g sits in slot g mod 24, reference row g in line g mod 9.
  function automatic logic later_or_equal(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] difference;
    difference = a - b;
    return difference < 9'd256;
  endfunction

  function automatic logic block_later_or_equal(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference < 8'd128;
  endfunction

  // Late pass position, counted at the column takes
  logic [7:0] late_block;
  logic [9:0] late_taken;

  // Delay group position, counted at the grants of its reads
  logic       progress_valid;
  logic [7:0] progress_block;
  logic [9:0] progress_columns;

  // Columns of a block row taken up to column_end (exclusive), for the last reader release_block
  function automatic logic released(input logic [7:0] release_block, input logic [9:0] column_end,
                                    input logic [7:0] block, input logic [9:0] taken);
    return (block_later_or_equal(block, release_block) & (block != release_block)) |
           ((block == release_block) & (taken >= column_end));
  endfunction

  // RESET COPIES
  // The top gives this unit its registered reset itself, so these copies act in the same cycle as
  // the other units' copies. Each group of the unit's registers takes its own copy. Every copy in this
  // unit has a process of its own, because synthesis reduces a vector register whose bits all load the
  // same value to a single flop.
  localparam int RESET_GROUPS = 8;
  logic [RESET_GROUPS-1:0] reset_replica;

  for (genvar k = 0; k < RESET_GROUPS; k++) begin : g_reset_copy
    always_ff @(posedge clk) begin
      reset_replica[k] <= reset;
    end
  end

  // ENGINE SLOT
  // Two copies per macro select between the engine's and the own requests
  logic [11:0] engine_slot_replica;

  always_ff @(posedge clk) begin
    if (reset_replica[0]) begin
      engine_slot <= 1'b0;
      engine_slot_replica <= 12'd0;
    end else begin
      engine_slot <= ~engine_slot;
      engine_slot_replica <= ~engine_slot_replica;
    end
  end

  // STRIPE QUEUE
  // Only the valid bits are reset. Every other field of an entry is written when the entry opens or
  // later, and is read only while the entry is valid.
  logic        stripe_valid [4];
  logic        stripe_width_known [4];
  logic        stripe_height_known [4];
  logic [8:0]  stripe_width_last [4];       // width - 1
  logic [11:0] stripe_height_last [4];      // height - 1
  logic        stripe_continued [4];        // a part of a taller stripe, which the next entry continues
  logic [3:0]  stripe_number [4];
  logic        stripe_chroma [4];
  logic [8:0]  stripe_row_base [4];
  logic [4:0]  stripe_slot_base [4];
  logic [3:0]  stripe_line_base [4];
  logic [4:0]  stripe_end_word [4];         // chunk after the last one, of the 21-sample words
  logic [1:0]  stripe_end_part [4];
  logic [2:0]  stripe_last_count [4];       // samples in the last chunk
  logic [5:0]  stripe_end_word10 [4];       // the same for the 10-sample words
  logic        stripe_end_part10 [4];
  logic [2:0]  stripe_last_count10 [4];
  logic [1:0]  current_entry;
  logic [1:0]  reference_entry;
  logic [1:0]  late_entry;

  // CURRENT WRITER
  logic         current_active;
  logic [8:0]   current_global;               // global row of the current row
  logic [4:0]   current_slot;
  logic [3:0]   current_line;
  logic [11:0]  current_rows;                 // complete rows of the current stripe
  logic [4:0]   current_lane;
  logic [20:0]  current_lane_select;          // the same one-hot
  logic [4:0]   current_word;
  logic [3:0]   current_lane10;
  logic [5:0]   current_word10;
  logic [4:0]   lane;
  logic [20:0]  lane_select;
  logic [4:0]   word;
  logic [3:0]   lane10;
  logic [5:0]   word10;
  logic         current_complete;

  assign lane = cur_row_start ? 5'd0 : current_lane;
  assign lane_select = cur_row_start ? 21'd1 : current_lane_select;
  assign word = cur_row_start ? 5'd0 : current_word;
  assign lane10 = cur_row_start ? 4'd0 : current_lane10;
  assign word10 = cur_row_start ? 6'd0 : current_word10;
  assign current_complete = cur_take & ((lane == 5'd20) | cur_last_column);

  // Chunk of the sample within its word: seven samples of a 21-sample word, five of a 10-sample word
  logic [1:0]   part;
  logic         part10;

  assign part = (lane >= 5'd14) ? 2'd2 : (lane >= 5'd7) ? 2'd1 : 2'd0;
  assign part10 = lane10 >= 4'd5;

  always_ff @(posedge clk) begin
    if (reset_replica[1]) begin
      current_active <= 1'b0;
      current_global <= 9'd0;
      current_slot <= 5'd0;
      current_line <= 4'd0;
      current_rows <= 12'd0;
      current_lane <= 5'd0;
      current_lane_select <= 21'd1;
      current_word <= 5'd0;
      current_lane10 <= 4'd0;
      current_word10 <= 6'd0;
      current_entry <= 2'd0;
    end else if (cur_take) begin
      if (cur_first) begin
        current_active <= 1'b1;
        current_rows <= 12'd0;
      end
      current_lane <= (lane == 5'd20) ? 5'd0 : lane + 5'd1;
      current_lane_select <= lane_select[20] ? 21'd1 : {lane_select[19:0], 1'b0};
      current_word <= (lane == 5'd20) ? word + 5'd1 : word;
      current_lane10 <= (lane10 == 4'd9) ? 4'd0 : lane10 + 4'd1;
      current_word10 <= (lane10 == 4'd9) ? word10 + 6'd1 : word10;
      if (cur_last_column) begin
        current_lane <= 5'd0;
        current_lane_select <= 21'd1;
        current_word <= 5'd0;
        current_lane10 <= 4'd0;
        current_word10 <= 6'd0;
        current_global <= current_global + 9'd1;
        current_slot <= (current_slot == 5'd23) ? 5'd0 : current_slot + 5'd1;
        current_line <= (current_line == 4'd8) ? 4'd0 : current_line + 4'd1;
        current_rows <= (cur_first ? 12'd0 : current_rows) + 12'd1;
        if (cur_last_row) begin
          current_active <= 1'b0;
          current_entry <= current_entry + 2'd1;
        end
      end
    end
  end

  // CURRENT WRITE QUEUE
  // Three entries, so that the short last word of a row and the full word before it can both wait for
  // their writes while the next row's first word is assembled.
  logic [251:0] current_queue_data [3];
  logic [5:0]   current_queue_macro [3];        // one-hot macro of the word's slot
  logic [7:0]   current_queue_address [3];
  logic [8:0]   current_queue_global [3];
  logic [7:0]   current_queue_release_block [3]; // last reader of the slot's previous row
  logic [9:0]   current_queue_word_end [3];      // columns up to the word's end
  logic         current_queue_row_end [3];
  logic [1:0]   current_queue_head;
  logic [1:0]   current_queue_head_replica [4]; // current_queue_head, one copy per 63 data bits
  logic [1:0]   current_queue_tail;
  logic [1:0]   current_queue_count;
  logic [1:0]   current_queue_count_next;

  function automatic logic [1:0] queue_following(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction
  logic         current_write_issue;
  logic         current_write_wanted;
  logic [5:0]   current_write_macro;
  logic [7:0]   current_write_address;
  logic [8:0]   current_written;              // rows before this one are in the macros

  // Words are assembled in place at the tail, which counts once its last sample is in. Lanes after the last
  // sample of a short word carry junk that is never read. A sample offered while cur_ready is high is written
  // even when the early pass holds it back, because the tail lane moves only when it is taken, and it keeps
  // the early pass's ready out of the enable of these flops.
  always_ff @(posedge clk) begin
    if (cur_valid && cur_ready) begin
      for (int k = 0; k < 21; k++)
        if (lane_select[k])
          current_queue_data[current_queue_tail][12*k +: 12] <= cur_data;
    end
  end

  // Slot s sits in macro s mod 6 at address 25 * (s / 6)
  logic [1:0] slot_quarter;
  logic [2:0] slot_macro;

  assign slot_quarter = (current_slot >= 5'd18) ? 2'd3 : (current_slot >= 5'd12) ? 2'd2 :
                        (current_slot >= 5'd6) ? 2'd1 : 2'd0;
  assign slot_macro = 3'(current_slot - 5'(6 * slot_quarter));

  // The slot's previous row g - 24 is last read by block row (g - 21) / 2
  always_ff @(posedge clk) begin
    if (current_complete) begin
      current_queue_macro[current_queue_tail] <= 6'd1 << slot_macro;
      current_queue_address[current_queue_tail] <= 8'(slot_quarter * 25) + {3'd0, word};
      current_queue_global[current_queue_tail] <= current_global;
      current_queue_release_block[current_queue_tail] <= 8'((current_global - 9'd21) >> 1);
      current_queue_word_end[current_queue_tail] <= 10'(word * 21) + 10'd21;
      current_queue_row_end[current_queue_tail] <= cur_last_column;
    end
  end

  assign current_queue_count_next = current_queue_count + {1'b0, current_complete} - {1'b0, current_write_issue};

  logic [2:0] current_queue_released;

  assign current_write_macro = current_queue_macro[current_queue_head];
  assign current_write_address = current_queue_address[current_queue_head];

  // Both entries are checked, and the head chooses the result. The word is free once the delay group has
  // read the slot's previous row past it, which comes before the late pass takes those columns.
  always_comb begin
    for (int q = 0; q < 3; q++)
      current_queue_released[q] = released(current_queue_release_block[q], current_queue_word_end[q],
                                           late_block, late_taken) |
                                  (progress_valid & released(current_queue_release_block[q], current_queue_word_end[q],
                                                             progress_block, progress_columns));
  end

  assign current_write_wanted = (current_queue_count != 2'd0) & current_queue_released[current_queue_head];

  always_ff @(posedge clk) begin
    if (reset_replica[1]) begin
      current_queue_head <= 2'd0;
      for (int k = 0; k < 4; k++)
        current_queue_head_replica[k] <= 2'd0;
      current_queue_tail <= 2'd0;
      current_queue_count <= 2'd0;
      current_written <= 9'd0;
    end else begin
      if (current_complete)
        current_queue_tail <= queue_following(current_queue_tail);
      if (current_write_issue) begin
        current_queue_head <= queue_following(current_queue_head);
        for (int k = 0; k < 4; k++)
          current_queue_head_replica[k] <= queue_following(current_queue_head_replica[k]);
        if (current_queue_row_end[current_queue_head])
          current_written <= current_queue_global[current_queue_head] + 9'd1;
      end
      current_queue_count <= current_queue_count_next;
    end
  end

  // STRIPE ENTRIES
  // Filled by the current stream, released after the late pass. The next state of the fields that the
  // geometry registers follow is formed here, so that those registers can load it.
  logic        late_stripe_done;
  logic        stripe_open;
  logic        stripe_width_write;
  logic        stripe_height_write;
  logic        stripe_valid_next [4];
  logic        stripe_width_known_next [4];
  logic        stripe_height_known_next [4];
  logic [8:0]  stripe_width_last_next [4];
  logic [11:0] stripe_height_last_next [4];
  logic        stripe_continued_next [4];
  logic [3:0]  stripe_number_next [4];
  logic        stripe_chroma_next [4];
  logic [8:0]  stripe_row_base_next [4];
  logic [3:0]  stripe_line_base_next [4];

  assign stripe_open = cur_take & cur_first;
  assign stripe_width_write = cur_take & cur_last_column & (cur_row == 12'd0);
  assign stripe_height_write = cur_take & cur_last_column & cur_last_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stripe_valid_next[k] = stripe_valid[k];
      stripe_width_known_next[k] = stripe_width_known[k];
      stripe_height_known_next[k] = stripe_height_known[k];
      stripe_width_last_next[k] = stripe_width_last[k];
      stripe_height_last_next[k] = stripe_height_last[k];
      stripe_continued_next[k] = stripe_continued[k];
      stripe_number_next[k] = stripe_number[k];
      stripe_chroma_next[k] = stripe_chroma[k];
      stripe_row_base_next[k] = stripe_row_base[k];
      stripe_line_base_next[k] = stripe_line_base[k];
      if (current_entry == 2'(k)) begin
        if (stripe_open) begin
          stripe_valid_next[k] = 1'b1;
          stripe_width_known_next[k] = 1'b0;
          stripe_height_known_next[k] = 1'b0;
          stripe_number_next[k] = cur_stripe;
          stripe_chroma_next[k] = cur_chroma;
          stripe_row_base_next[k] = current_global;
          stripe_line_base_next[k] = current_line;
        end
        if (stripe_width_write) begin
          stripe_width_known_next[k] = 1'b1;
          stripe_width_last_next[k] = cur_column;
        end
        if (stripe_height_write) begin
          stripe_height_known_next[k] = 1'b1;
          stripe_height_last_next[k] = cur_row;
          stripe_continued_next[k] = cur_continues;
        end
      end
      if (late_stripe_done && late_entry == 2'(k))
        stripe_valid_next[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset_replica[1])
        stripe_valid[k] <= 1'b0;
      else
        stripe_valid[k] <= stripe_valid_next[k];
    end
    stripe_width_known <= stripe_width_known_next;
    stripe_height_known <= stripe_height_known_next;
    stripe_width_last <= stripe_width_last_next;
    stripe_height_last <= stripe_height_last_next;
    stripe_continued <= stripe_continued_next;
    stripe_number <= stripe_number_next;
    stripe_chroma <= stripe_chroma_next;
    stripe_row_base <= stripe_row_base_next;
    stripe_line_base <= stripe_line_base_next;
    if (stripe_open)
      stripe_slot_base[current_entry] <= current_slot;
    if (stripe_width_write) begin
      stripe_end_word[current_entry] <= (part == 2'd2) ? word + 5'd1 : word;
      stripe_end_part[current_entry] <= (part == 2'd2) ? 2'd0 : part + 2'd1;
      stripe_last_count[current_entry] <= 3'(lane - 5'(7 * part)) + 3'd1;
      stripe_end_word10[current_entry] <= part10 ? word10 + 6'd1 : word10;
      stripe_end_part10[current_entry] <= ~part10;
      stripe_last_count10[current_entry] <= 3'(lane10 - (part10 ? 4'd5 : 4'd0)) + 3'd1;
    end
  end

  // CURRENT READY
  always_ff @(posedge clk) begin
    if (reset_replica[1])
      cur_ready <= 1'b0;
    else
      cur_ready <= (current_queue_count_next != 2'd3) & (current_active | ~stripe_valid[current_entry]);
  end

  // REFERENCE WRITER
  logic         reference_take;
  logic [8:0]   reference_column;
  logic [9:0]   reference_column_following;   // reference_column + 1
  logic [11:0]  reference_row;
  logic [11:0]  reference_row_lag;            // reference_row + 16
  logic         reference_first_row;          // reference_row is 0
  logic [4:0]   reference_lane;
  logic [5:0]   reference_word;
  logic [9:0]   reference_word_end10;         // columns up to the end of this word, ten samples a word
  logic [9:0]   reference_word_end21;         // the same, 21 samples a word
  logic [9:0]   reference_following_end10;    // the same for the word after it
  logic [9:0]   reference_following_end21;
  logic [11:0]  reference_assembly [20];
  logic [3:0]   reference_line;
  logic [3:0]   reference_line_count;         // line of the reference row after row 0
  logic [3:0]   reference_line_following;
  logic [8:0]   reference_global;
  logic [7:0]   reference_release_block;      // last reader of the line's previous row
  logic [7:0]   reference_release_block_following; // the same for the next row
  logic         reference_settled;            // reference_global and reference_release_block are current
  logic         reference_window;             // line 0 to 3, ten samples a word
  logic         reference_last_column;
  logic         reference_last_row;
  logic         reference_row_end;
  logic         reference_stripe_end;
  logic         reference_complete;
  logic [1:0]   reference_entry_following;
  logic [251:0] reference_completed_word;

  // Geometry of reference_entry, following the entry fields
  logic [8:0]   geometry_row_base;
  logic [3:0]   geometry_line_base;

  assign reference_take = ref_valid & ref_ready;
  assign reference_line = reference_first_row ? geometry_line_base : reference_line_count;
  assign reference_line_following = (reference_line == 4'd8) ? 4'd0 : reference_line + 4'd1;
  assign reference_window = reference_line < 4'd4;
  assign reference_last_column = reference_column == geometry_width_last;
  assign reference_last_row = geometry_height_known & (reference_row == geometry_height_last);
  assign reference_row_end = reference_take & reference_last_column;
  assign reference_stripe_end = reference_row_end & reference_last_row;
  assign reference_complete = reference_take &
                              ((reference_lane == (reference_window ? 5'd9 : 5'd20)) | reference_last_column);
  assign reference_entry_following = reference_entry + 2'd1;

  // GEOMETRY
  // The registers load the fields of the entry due after this cycle, as they will be then. That entry is
  // reference_entry or the one after it, both are selected from flops, and the stripe end chooses last.
  // After a reset the fields other than the valid bit reach entry 0 a cycle late, while that bit is low.
  logic [1:0] stay_entry;
  logic [1:0] step_entry;

  assign stay_entry = reference_entry;
  assign step_entry = reference_entry_following;

  always_ff @(posedge clk) begin
    if (reset_replica[2])
      geometry_valid <= 1'b0;
    else
      geometry_valid <= reference_stripe_end ? stripe_valid_next[step_entry] & stripe_width_known_next[step_entry]
                                             : stripe_valid_next[stay_entry] & stripe_width_known_next[stay_entry];
    geometry_width_last <= reference_stripe_end ? stripe_width_last_next[step_entry] : stripe_width_last_next[stay_entry];
    geometry_height_last <= reference_stripe_end ? stripe_height_last_next[step_entry] : stripe_height_last_next[stay_entry];
    geometry_height_known <= reference_stripe_end ? stripe_height_known_next[step_entry] : stripe_height_known_next[stay_entry];
    geometry_stripe <= reference_stripe_end ? stripe_number_next[step_entry] : stripe_number_next[stay_entry];
    geometry_chroma <= reference_stripe_end ? stripe_chroma_next[step_entry] : stripe_chroma_next[stay_entry];
    geometry_row_base <= reference_stripe_end ? stripe_row_base_next[step_entry] : stripe_row_base_next[stay_entry];
    geometry_line_base <= reference_stripe_end ? stripe_line_base_next[step_entry] : stripe_line_base_next[stay_entry];
  end

  always_comb begin
    for (int k = 0; k < 20; k++)
      reference_completed_word[12*k +: 12] = (k == 32'(reference_lane)) ? ref_data : reference_assembly[k];
    reference_completed_word[251:240] = ref_data;
  end

  always_ff @(posedge clk) begin
    if (reference_take && reference_lane != 5'd20)
      reference_assembly[reference_lane] <= ref_data;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[2]) begin
      reference_column <= 9'd0;
      reference_column_following <= 10'd1;
      reference_row <= 12'd0;
      reference_row_lag <= 12'd16;
      reference_first_row <= 1'b1;
      reference_lane <= 5'd0;
      reference_word <= 6'd0;
      reference_word_end10 <= 10'd10;
      reference_word_end21 <= 10'd21;
      reference_following_end10 <= 10'd20;
      reference_following_end21 <= 10'd42;
      reference_entry <= 2'd0;
      reference_line_count <= 4'd0;
    end else if (reference_take) begin
      if (reference_complete && !reference_last_column) begin
        reference_lane <= 5'd0;
        reference_word <= reference_word + 6'd1;
        reference_word_end10 <= reference_following_end10;
        reference_word_end21 <= reference_following_end21;
        reference_following_end10 <= reference_following_end10 + 10'd10;
        reference_following_end21 <= reference_following_end21 + 10'd21;
      end else begin
        reference_lane <= reference_lane + 5'd1;
      end
      if (reference_last_column) begin
        reference_column <= 9'd0;
        reference_column_following <= 10'd1;
        reference_row <= reference_row + 12'd1;
        reference_row_lag <= reference_row_lag + 12'd1;
        reference_first_row <= 1'b0;
        reference_line_count <= reference_line_following;
        reference_lane <= 5'd0;
        reference_word <= 6'd0;
        reference_word_end10 <= 10'd10;
        reference_word_end21 <= 10'd21;
        reference_following_end10 <= 10'd20;
        reference_following_end21 <= 10'd42;
        if (reference_last_row) begin
          reference_row <= 12'd0;
          reference_row_lag <= 12'd16;
          reference_first_row <= 1'b1;
          reference_entry <= reference_entry + 2'd1;
        end
      end else begin
        reference_column <= reference_column + 9'd1;
        reference_column_following <= reference_column_following + 10'd1;
      end
    end
  end

  // GLOBAL ROW
  // The sum is registered for the row after this cycle, which is exact unless the stripe entry changes or
  // is not yet valid. reference_settled says that it is exact, and the ready rule waits for it.
  logic [8:0] reference_global_sum;
  logic [8:0] reference_global_next;

  assign reference_global_sum = geometry_row_base + reference_row[8:0];
  assign reference_global_next = reference_global_sum + {8'd0, reference_row_end};

  always_ff @(posedge clk) begin
    reference_global <= reference_global_next;
    reference_release_block <= 8'((reference_global_next - 9'd6) >> 1);
    reference_release_block_following <= 8'((reference_global_next - 9'd5) >> 1);
    if (reset_replica[2])
      reference_settled <= 1'b0;
    else
      reference_settled <= geometry_valid & ~reference_stripe_end;
  end

  // The stream counts in the geometry given here, so its positions must agree with this count
  always_ff @(posedge clk) begin
    if (!reset_replica[2] && reference_take)
      assert (ref_column == reference_column && ref_row == reference_row &&
              ref_first == (reference_column == 9'd0 && reference_row == 12'd0) &&
              ref_last_column == reference_last_column && ref_last_row == reference_last_row &&
              reference_settled);
  end

  // REFERENCE WRITE QUEUE
  // The head is written to the macros. A word completed while the head waits goes to the spare entry, which
  // moves to the head when the head is written, so the short last word of a row does not hold the link.
  logic [251:0] reference_queue_data;
  logic [3:0]   reference_queue_line;
  logic [5:0]   reference_queue_macro;       // one-hot delay macro of lines 4 to 8, 0 for the window
  logic [5:0]   reference_queue_word;
  logic [8:0]   reference_queue_global;
  logic [9:0]   reference_queue_columns;     // columns of the row written with this word
  logic         reference_queue_row_end;
  logic         reference_queue_full;
  logic [251:0] reference_spare_data;
  logic [3:0]   reference_spare_line;
  logic [5:0]   reference_spare_word;
  logic [8:0]   reference_spare_global;
  logic [9:0]   reference_spare_columns;
  logic         reference_spare_row_end;
  logic         reference_spare_full;
  logic         reference_queue_kept;        // both entries full and the head not written in this cycle
  logic         reference_queue_one_kept;    // one entry full after this cycle, before a completion
  logic         reference_head_load;         // the head takes a word in this cycle
  logic         reference_head_from_spare;
  logic         reference_write_issue;
  logic [8:0]   reference_written;            // row being written
  logic [9:0]   reference_written_columns;    // its columns in the macros

  assign reference_queue_kept = reference_spare_full & ~reference_write_issue;
  assign reference_queue_one_kept = reference_spare_full | (reference_queue_full & ~reference_write_issue);
  assign reference_head_from_spare = reference_spare_full & reference_write_issue;
  assign reference_head_load = reference_head_from_spare |
                               (reference_complete & (~reference_queue_full | reference_write_issue));

  always_ff @(posedge clk) begin
    if (reference_head_load) begin
      reference_queue_data <= reference_head_from_spare ? reference_spare_data : reference_completed_word;
      reference_queue_line <= reference_head_from_spare ? reference_spare_line : reference_line;
      reference_queue_macro <= (reference_head_from_spare ? reference_spare_line < 4'd4 : reference_window) ? 6'd0 :
                               6'd1 << ((reference_head_from_spare ? reference_spare_line : reference_line) - 4'd4);
      reference_queue_word <= reference_head_from_spare ? reference_spare_word : reference_word;
      reference_queue_global <= reference_head_from_spare ? reference_spare_global : reference_global;
      reference_queue_columns <= reference_head_from_spare ? reference_spare_columns : reference_column_following;
      reference_queue_row_end <= reference_head_from_spare ? reference_spare_row_end : reference_last_column;
    end
    if (reference_complete && !(reference_head_load && !reference_head_from_spare)) begin
      reference_spare_data <= reference_completed_word;
      reference_spare_line <= reference_line;
      reference_spare_word <= reference_word;
      reference_spare_global <= reference_global;
      reference_spare_columns <= reference_column_following;
      reference_spare_row_end <= reference_last_column;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_replica[2]) begin
      reference_queue_full <= 1'b0;
      reference_spare_full <= 1'b0;
      reference_written <= 9'd0;
      reference_written_columns <= 10'd0;
    end else begin
      if (reference_write_issue) begin
        if (reference_queue_row_end) begin
          reference_written <= reference_queue_global + 9'd1;
          reference_written_columns <= 10'd0;
        end else begin
          reference_written <= reference_queue_global;
          reference_written_columns <= reference_queue_columns;
        end
      end
      reference_queue_full <= (reference_queue_full & ~reference_write_issue) | reference_head_load;
      reference_spare_full <= reference_queue_kept | (reference_complete & ~reference_head_load) |
                              (reference_complete & reference_head_from_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[2] && reference_complete)
      assert (!reference_queue_kept);
    if (!reset_replica[2] && reference_write_issue)
      assert (reference_queue_full);
  end

  // REFERENCE READY
  // The ready register looks at the position after this cycle. Within a row that position is the current
  // one or the next column, and after the last column of a row it is the next row's first column, so each
  // case is formed from registers and the take chooses between them. After the last row of a stripe the
  // ready drops for a cycle, and the next stripe's geometry settles.
  logic       reference_lag;
  logic       reference_free;
  logic       reference_free_following;
  logic       reference_may_complete;
  logic       reference_step_may_complete;
  logic       reference_stay_ready;
  logic       reference_step_ready;
  logic [9:0] reference_word_end;
  logic [9:0] reference_following_end;
  logic       reference_following_last_column;
  logic       reference_lag_row_following;
  logic       reference_free_row_following;
  logic [9:0] reference_row_following_end;

  // Row q waits for current row q + 15 of its stripe, or the stripe's end
  assign reference_lag = geometry_height_known |
                         ((reference_entry == current_entry) & (current_rows >= reference_row_lag));
  // Whole words are written, so the check covers the word's last column
  assign reference_word_end = reference_window ? reference_word_end10 : reference_word_end21;
  assign reference_following_end = reference_window ? reference_following_end10 : reference_following_end21;
  assign reference_free = released(reference_release_block, reference_word_end, late_block, late_taken);
  assign reference_free_following = released(reference_release_block, reference_following_end,
                                             late_block, late_taken);
  assign reference_following_last_column = reference_column_following == {1'b0, geometry_width_last};
  assign reference_may_complete = (reference_lane == (reference_window ? 5'd9 : 5'd20)) | reference_last_column;
  assign reference_step_may_complete = reference_following_last_column |
                                       (~reference_complete & (reference_lane == (reference_window ? 5'd8 : 5'd19)));

  assign reference_stay_ready = reference_settled & geometry_valid & reference_lag & reference_free &
                                (~reference_queue_kept | ~reference_may_complete);
  // The next row's first word, for a take of the last column
  assign reference_lag_row_following = geometry_height_known |
                                       ((reference_entry == current_entry) & (current_rows > reference_row_lag));
  assign reference_row_following_end = (reference_line_following < 4'd4) ? 10'd10 : 10'd21;
  assign reference_free_row_following = released(reference_release_block_following, reference_row_following_end,
                                                 late_block, late_taken);

  assign reference_step_ready = reference_settled & geometry_valid &
                                (reference_last_column ? ~reference_last_row & reference_lag_row_following &
                                                         reference_free_row_following
                                                       : reference_lag &
                                                         (reference_complete ? reference_free_following
                                                                             : reference_free)) &
                                (~(reference_queue_kept | (reference_complete & reference_queue_one_kept)) |
                                 ~reference_step_may_complete);

  always_ff @(posedge clk) begin
    if (reset_replica[2])
      ref_ready <= 1'b0;
    else
      ref_ready <= reference_take ? reference_step_ready : reference_stay_ready;
  end

  // LAG LIMIT
  // Reference rows q < lag_rows of the stripe due after this cycle may be accepted at the link. The limit
  // counts the current row completed in this cycle, which saves a cycle of reference latency per row.
  // The last rows of a part of a taller stripe wait for the rows of the next part, which the current
  // writer is taking, as in one stripe.
  localparam logic [11:0] PART_ROWS = 12'd4088;

  logic [11:0] lag_rows_now;
  logic [11:0] lag_rows_following;
  logic [11:0] lag_part_now;
  logic [11:0] lag_part_following;
  logic        part_stay;                     // the entry due is a part continued in the current entry
  logic        part_step;
  logic        current_row_end;

  assign lag_rows_now = (current_rows >= 12'd16) ? current_rows - 12'd15 : 12'd0;
  assign lag_rows_following = (current_rows >= 12'd15) ? current_rows - 12'd14 : 12'd0;
  assign lag_part_now = !current_active ? PART_ROWS - 12'd15
                      : (current_rows >= 12'd15) ? PART_ROWS : current_rows + PART_ROWS - 12'd15;
  assign lag_part_following = (current_rows >= 12'd14) ? PART_ROWS : current_rows + PART_ROWS - 12'd14;
  assign part_stay = stripe_continued_next[stay_entry] & (stay_entry + 2'd1 == current_entry);
  assign part_step = stripe_continued_next[step_entry] & (step_entry + 2'd1 == current_entry);
  assign current_row_end = cur_take & cur_last_column & ~cur_first;

  // The first sample of a stripe never ends it, so the height known after this cycle covers the current
  // stripe's end
  always_ff @(posedge clk) begin
    if (reset_replica[2]) begin
      lag_rows <= 12'd0;
      lag_all_rows <= 1'b0;
    end else begin
      lag_all_rows <= reference_stripe_end
                      ? stripe_valid_next[step_entry] & stripe_height_known_next[step_entry] & ~part_step
                      : stripe_valid_next[stay_entry] & stripe_height_known_next[stay_entry] & ~part_stay;
      if (reference_stripe_end ? part_step : part_stay) begin
        if (cur_take && cur_first)
          lag_rows <= PART_ROWS - 12'd15;
        else if (current_row_end)
          lag_rows <= lag_part_following;
        else
          lag_rows <= lag_part_now;
      end else if ((reference_stripe_end ? step_entry != current_entry : stay_entry != current_entry) ||
                   (cur_take && cur_first)) begin
        lag_rows <= 12'd0;
      end else if (current_row_end) begin
        lag_rows <= lag_rows_following;
      end else begin
        lag_rows <= lag_rows_now;
      end
    end
  end

  // LATE PASS CONTEXTS
  // Context 0 is the block row being sent, context 1 the next one, whose chunks are fetched ahead.
  // Current buffer b serves position (b - rotate) mod 8 and reads its own row, so a mirrored row is read
  // twice. Mirroring keeps the parity of the distance from row 2i - 3, so the slot of buffer b always has the
  // parity of b and sits in one of the three macros of that parity. Reference buffer l serves line l.
  logic        context_valid [2];
  logic [10:0] context_block_row [2];
  logic [9:0]  context_width [2];
  logic [4:0]  context_end_word [2];
  logic [1:0]  context_end_part [2];
  logic [2:0]  context_last_count [2];
  logic [5:0]  context_end_word10 [2];
  logic        context_end_part10 [2];
  logic [2:0]  context_last_count10 [2];
  logic        context_chroma [2];
  logic [3:0]  context_stripe [2];
  logic        context_last_block_row [2];
  logic [8:0]  context_needed [2];            // current row after the last one the block row reads
  logic        context_current_rotate;        // bit 0 of the slot of row 2i - 3, context 1
  logic [3:0]  current_rotate_replica;        // the same, context 0, one copy per two positions
  logic [3:0]  context_reference_line [8];    // per position, context 1
  logic [8:0]  context_reference_select [8];  // the same one-hot, context 0
  logic [1:0]  context_current_quarter [2][8]; // per buffer
  logic [2:0]  context_current_macro [2][8];   // macro / 2, one-hot
  logic        context_reference_used [2][9];
  logic [8:0]  context_global [2];            // global row 2i - 3
  logic [3:0]  context_line [2];              // line of row 2i - 3

  // Next block row to prepare
  logic [1:0]  target_entry;
  logic [10:0] target_block_row;
  logic        target_fresh;                  // first block row of its stripe, bases from the entry
  logic [4:0]  target_slot;                   // slot of row 2i - 3
  logic [3:0]  target_line;                   // line of row 2i - 3
  logic [8:0]  target_global;                 // global row 2i - 3

  logic [4:0]  base_slot;
  logic [3:0]  base_line;
  logic [8:0]  base_global;
  logic [11:0] target_height_last;
  logic        target_height_known;
  logic        target_ready;
  logic        target_past_end;
  logic        prepare;
  logic        promote;

  assign target_height_last = stripe_height_last[target_entry];
  assign target_height_known = stripe_height_known[target_entry];
  assign base_slot = target_fresh ? ((stripe_slot_base[target_entry] >= 5'd3) ? stripe_slot_base[target_entry] - 5'd3
                                                                              : stripe_slot_base[target_entry] + 5'd21)
                                  : target_slot;
  assign base_line = target_fresh ? ((stripe_line_base[target_entry] >= 4'd3) ? stripe_line_base[target_entry] - 4'd3
                                                                              : stripe_line_base[target_entry] + 4'd6)
                                  : target_line;
  assign base_global = target_fresh ? stripe_row_base[target_entry] - 9'd3 : target_global;
  assign target_past_end = target_height_known & ({target_block_row, 1'b0} > target_height_last);
  // Mirroring at the bottom needs the height, unless row 2i + 4 has already arrived
  assign target_ready = stripe_valid[target_entry] & stripe_width_known[target_entry] & ~target_past_end &
                        (target_height_known |
                         ((target_entry == current_entry) & (current_rows >= {target_block_row, 1'b0} + 12'd5)));

  // Mirroring edges of the target block row. Row 2i - 3 + p mirrors about row 0 when p < 3 - 2i, and about
  // row H - 1 when p > H + 2 - 2i. A prepare needs 2i < H, so H + 2 - 2i >= 3.
  logic [2:0]  top_edge;                      // 3 - 2i for i <= 1, else 0
  logic [12:0] bottom_edge;                   // H + 2 - 2i
  logic        bottom_near;                   // bottom_edge < 8 and the height is known

  assign top_edge = (target_block_row == 11'd0) ? 3'd3 : (target_block_row == 11'd1) ? 3'd1 : 3'd0;
  assign bottom_edge = {1'b0, target_height_last} + 13'd3 - {1'b0, target_block_row, 1'b0};
  assign bottom_near = target_height_known & (bottom_edge < 13'd8);

  // OUTLINE
  // The edges, bases and readiness of the target are registered first, so the stripe entry lookup and the
  // height arithmetic stay out of the distances' input path.
  logic [2:0]  outline_top_edge;
  logic        outline_bottom_near;
  logic [2:0]  outline_bottom_edge;           // bottom_edge when it is near
  logic        outline_last_block_row;
  logic [4:0]  outline_slot;
  logic [3:0]  outline_line;
  logic [8:0]  outline_global;
  logic        outline_ready;
  logic        outline_fresh;

  always_ff @(posedge clk) begin
    outline_top_edge <= top_edge;
    outline_bottom_near <= bottom_near;
    outline_bottom_edge <= bottom_edge[2:0];
    outline_last_block_row <= target_height_known & ({target_block_row, 1'b0} + 12'd2 > target_height_last);
    outline_slot <= base_slot;
    outline_line <= base_line;
    outline_global <= base_global;
  end

  // Mirrored rows of the outlined block row, as distances from row 2i - 3
  logic [2:0]  distance [8];
  logic [2:0]  distance_max;
  logic [7:0]  distance_used;

  always_comb begin
    distance_max = 3'd0;
    distance_used = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (3'(p) < outline_top_edge)
        distance[p] = 3'({outline_top_edge, 1'b0} - 4'(p));
      else if (outline_bottom_near && 3'(p) > outline_bottom_edge)
        distance[p] = 3'({outline_bottom_edge, 1'b0} - 4'(p));
      else
        distance[p] = 3'(p);
      distance_used[distance[p]] = 1'b1;
    end
    for (int d = 0; d < 8; d++)
      if (distance_used[d])
        distance_max = 3'(d);
  end

  // PLAN
  // The distances and bases are registered, so that the context registers load them from flops. The plan is
  // two cycles behind the target, and a prepare waits two cycles after the target moves.
  logic [2:0]  plan_distance [8];
  logic [2:0]  plan_distance_max;
  logic [7:0]  plan_used;
  logic        plan_last_block_row;
  logic [4:0]  plan_slot;                     // slot, line and global row of row 2i - 3
  logic [3:0]  plan_line;
  logic [8:0]  plan_global;
  logic        plan_ready;
  logic        plan_fresh;

  always_ff @(posedge clk) begin
    plan_distance <= distance;
    plan_distance_max <= distance_max;
    plan_used <= distance_used;
    plan_last_block_row <= outline_last_block_row;
    plan_slot <= outline_slot;
    plan_line <= outline_line;
    plan_global <= outline_global;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[3]) begin
      outline_ready <= 1'b0;
      outline_fresh <= 1'b0;
      plan_ready <= 1'b0;
      plan_fresh <= 1'b0;
    end else begin
      outline_ready <= target_ready;
      outline_fresh <= ~prepare;
      plan_ready <= outline_ready;
      plan_fresh <= ~prepare & outline_fresh;
    end
  end

  // Buffers and lines of the planned block row
  logic [1:0]  candidate_current_quarter [8];
  logic [2:0]  candidate_current_macro [8];
  logic        candidate_reference_used [9];
  logic [3:0]  candidate_reference_line [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] position;
      logic [4:0] slot;
      logic [1:0] quarter;
      position = 3'(b) - {2'd0, plan_slot[0]};
      slot = plan_slot + {2'd0, plan_distance[position]};
      if (slot >= 5'd24)
        slot = slot - 5'd24;
      quarter = (slot >= 5'd18) ? 2'd3 : (slot >= 5'd12) ? 2'd2 : (slot >= 5'd6) ? 2'd1 : 2'd0;
      candidate_current_quarter[b] = quarter;
      candidate_current_macro[b] = 3'd1 << ((slot - 5'(6 * quarter)) >> 1);
    end
    for (int l = 0; l < 9; l++) begin
      logic [3:0] offset;
      offset = (4'(l) >= plan_line) ? 4'(l) - plan_line : 4'(l) + 4'd9 - plan_line;
      candidate_reference_used[l] = (offset != 4'd8) & plan_used[offset[2:0]];
    end
    for (int p = 0; p < 8; p++) begin
      logic [4:0] line_sum;
      line_sum = {1'b0, plan_line} + {2'd0, plan_distance[p]};
      candidate_reference_line[p] = 4'((line_sum >= 5'd9) ? line_sum - 5'd9 : line_sum);
    end
  end


  // Output column counter of context 0
  logic [8:0] out_column;
  logic       out_load;
  logic       out_block_end;
  logic       out_at_block_end;               // out_column is the context's last column
  logic       all_available;
  logic       column_free;

  // The output register's freedom comes from the late passes' readies and arrives last, so it chooses
  // between the outcomes formed without it.
  logic promote_free;
  logic prepare_free;
  logic prepare_held;

  assign promote_free = ~context_valid[0] | (all_available & out_at_block_end);
  assign prepare_free = plan_ready & plan_fresh & (~context_valid[1] | promote_free);
  assign prepare_held = plan_ready & plan_fresh & (~context_valid[1] | ~context_valid[0]);
  assign prepare = column_free ? prepare_free : prepare_held;

  assign out_at_block_end = {1'b0, out_column} + 10'd1 == context_width[0];
  assign out_block_end = out_load & out_at_block_end;
  assign promote = column_free ? promote_free : ~context_valid[0];

  always_ff @(posedge clk) begin
    if (reset_replica[3]) begin
      context_valid[0] <= 1'b0;
      context_valid[1] <= 1'b0;
      target_entry <= 2'd0;
      target_block_row <= 11'd0;
      target_fresh <= 1'b1;
      target_slot <= 5'd0;
      target_line <= 4'd0;
      target_global <= 9'd0;
    end else begin
      if (promote) begin
        context_valid[0] <= context_valid[1];
        context_block_row[0] <= context_block_row[1];
        context_width[0] <= context_width[1];
        context_end_word[0] <= context_end_word[1];
        context_end_part[0] <= context_end_part[1];
        context_last_count[0] <= context_last_count[1];
        context_end_word10[0] <= context_end_word10[1];
        context_end_part10[0] <= context_end_part10[1];
        context_last_count10[0] <= context_last_count10[1];
        context_chroma[0] <= context_chroma[1];
        context_stripe[0] <= context_stripe[1];
        context_last_block_row[0] <= context_last_block_row[1];
        context_needed[0] <= context_needed[1];
        for (int p = 0; p < 8; p++)
          for (int l = 0; l < 9; l++)
            context_reference_select[p][l] <= context_reference_line[p] == 4'(l);
        context_current_quarter[0] <= context_current_quarter[1];
        context_current_macro[0] <= context_current_macro[1];
        context_reference_used[0] <= context_reference_used[1];
        context_global[0] <= context_global[1];
        context_line[0] <= context_line[1];
        context_valid[1] <= 1'b0;
      end
      if (prepare) begin
        context_valid[1] <= 1'b1;
        context_block_row[1] <= target_block_row;
        context_width[1] <= {1'b0, stripe_width_last[target_entry]} + 10'd1;
        context_end_word[1] <= stripe_end_word[target_entry];
        context_end_part[1] <= stripe_end_part[target_entry];
        context_last_count[1] <= stripe_last_count[target_entry];
        context_end_word10[1] <= stripe_end_word10[target_entry];
        context_end_part10[1] <= stripe_end_part10[target_entry];
        context_last_count10[1] <= stripe_last_count10[target_entry];
        context_chroma[1] <= stripe_chroma[target_entry];
        context_stripe[1] <= stripe_number[target_entry];
        context_last_block_row[1] <= plan_last_block_row;
        context_needed[1] <= plan_global + {6'd0, plan_distance_max} + 9'd1;
        context_current_rotate <= plan_slot[0];
        context_reference_line <= candidate_reference_line;
        context_current_quarter[1] <= candidate_current_quarter;
        context_current_macro[1] <= candidate_current_macro;
        context_reference_used[1] <= candidate_reference_used;
        context_global[1] <= plan_global;
        context_line[1] <= plan_line;
        if (plan_last_block_row) begin
          target_entry <= target_entry + 2'd1;
          target_block_row <= 11'd0;
          target_fresh <= 1'b1;
        end else begin
          target_block_row <= target_block_row + 11'd1;
          target_fresh <= 1'b0;
          target_slot <= (plan_slot >= 5'd22) ? plan_slot - 5'd22 : plan_slot + 5'd2;
          target_line <= (plan_line >= 4'd7) ? plan_line - 4'd7 : plan_line + 4'd2;
          target_global <= plan_global + 9'd2;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rotate_copy
    always_ff @(posedge clk) begin
      if (promote)
        current_rotate_replica[k] <= context_current_rotate;
    end
  end

  // Current rows of a context are in the macros once the last one has been written. The check is registered,
  // which only delays a fetch by a cycle because the rows written only grow. A context moved by a promote takes
  // the check of its source, and a newly prepared one waits a cycle.
  logic context_current_ready [2];
  logic context_current_ready_now [2];

  always_comb begin
    for (int x = 0; x < 2; x++)
      context_current_ready_now[x] = later_or_equal(current_written, context_needed[x]);
  end

  always_ff @(posedge clk) begin
    if (reset_replica[3]) begin
      context_current_ready[0] <= 1'b0;
      context_current_ready[1] <= 1'b0;
    end else begin
      context_current_ready[0] <= promote ? context_current_ready_now[1] : context_current_ready_now[0];
      context_current_ready[1] <= ~prepare & context_current_ready_now[1];
    end
  end

  // BUFFERS
  // A buffer fetches one chunk of a word at a time: seven samples of a 21-sample word, five of a 10-sample word.
  // Slot s sits in macro s mod 6 at address 25 * (s / 6), so buffer b reads the three macros of its parity.
  logic        current_in_flight [8];
  logic [2:0]  current_pending_count [8];
  logic        current_request [8];
  logic        current_grant [8];
  logic        current_load [8];
  logic [11:0] current_head [8];
  logic        current_available [8];
  logic        current_low [8];
  logic [7:0]  current_address [8];
  logic [2:0]  current_macro [8];            // macro / 2, one-hot; the parity is b's
  logic [83:0] current_load_word [8];
  logic [7:0]   current_lanes_load;
  logic [671:0] current_lanes_load_word;
  logic [23:0]  current_lanes_load_count;
  logic [95:0]  current_lanes_head;
  logic [7:0]   current_lanes_available;
  logic [7:0]   current_lanes_low;

  logic        reference_in_flight [9];
  logic [2:0]  reference_pending_count [9];
  logic        reference_request [9];
  logic        reference_grant [9];
  logic        reference_load [9];
  logic [11:0] reference_head [9];
  logic        reference_available [9];
  logic        reference_low [9];
  logic [3:0]   window_lanes_load;          // reference lines 0 to 3
  logic [239:0] window_lanes_load_word;
  logic [11:0]  window_lanes_load_count;
  logic [47:0]  window_lanes_head;
  logic [3:0]   window_lanes_available;
  logic [3:0]   window_lanes_low;
  logic [4:0]   delay_lanes_load;           // reference lines 4 to 8
  logic [419:0] delay_lanes_load_word;
  logic [14:0]  delay_lanes_load_count;
  logic [59:0]  delay_lanes_head;
  logic [4:0]   delay_lanes_available;
  logic [4:0]   delay_lanes_low;

  // FETCH GROUPS
  // The buffers consume in step, so they fetch in step. The delay group (current buffers 0 to 7, and reference
  // line l as member l + 4) and the window group (reference lines 0 to 3) each fetch one chunk into every
  // member, and move to the next chunk once every member has been granted it.
  logic        delay_context;                 // context being fetched
  logic [4:0]  delay_word;
  logic [1:0]  delay_part;
  logic        delay_done;
  logic [4:0]  delay_next_word;
  logic [1:0]  delay_next_part;
  logic        delay_last;
  logic [2:0]  delay_count;                   // samples in the chunk
  logic [9:0]  delay_end;                     // columns up to a full chunk's end
  logic [12:0] delay_grant;
  logic [12:0] delay_granted;
  logic        delay_advance;

  // Both contexts are compared, and the group's context chooses last
  logic delay_done_context [2];

  always_comb begin
    for (int x = 0; x < 2; x++)
      delay_done_context[x] = (delay_word == context_end_word[x]) & (delay_part == context_end_part[x]);
  end

  assign delay_done = delay_done_context[delay_context];
  assign delay_next_word = (delay_part == 2'd2) ? delay_word + 5'd1 : delay_word;
  assign delay_next_part = (delay_part == 2'd2) ? 2'd0 : delay_part + 2'd1;
  assign delay_last = (delay_next_word == context_end_word[delay_context]) &
                      (delay_next_part == context_end_part[delay_context]);
  assign delay_count = delay_last ? context_last_count[delay_context] : 3'd7;

  always_comb begin
    for (int b = 0; b < 8; b++)
      delay_grant[b] = current_grant[b];
    for (int l = 4; l < 9; l++)
      delay_grant[l + 4] = reference_grant[l];
  end

  // Rows the reference writer is past the context's row 2i - 3, and whether the chunk's columns are written.
  // The writer's columns stay below the row width, so the end of a full chunk serves for the short last one.
  // The line checks below are registered. A cycle late they only understate the writer's progress, and they
  // are not used in the cycle after the group starts a context or its context is prepared.
  logic [8:0] delay_written_distance;
  logic       delay_distance_valid;
  logic       delay_columns_written;
  logic       delay_restart;

  assign delay_restart = !delay_context && (promote || !context_valid[0] || delay_done);
  // The columns check is registered too, for this chunk, the next one and the first one, and the group's move
  // in the previous cycle chooses the one for its chunk now.
  logic       delay_written_this;
  logic       delay_written_next;
  logic       delay_written_first;
  logic       delay_moved_on;
  logic       delay_restarted;

  always_ff @(posedge clk) begin
    delay_written_this <= reference_written_columns >= delay_end;
    delay_written_next <= reference_written_columns >= delay_end + 10'd7;
    delay_written_first <= reference_written_columns >= 10'd7;
    if (reset_replica[3]) begin
      delay_moved_on <= 1'b0;
      delay_restarted <= 1'b1;
    end else begin
      delay_moved_on <= ~delay_restart & delay_advance;
      delay_restarted <= delay_restart;
    end
  end

  assign delay_columns_written = delay_restarted ? delay_written_first : delay_moved_on ? delay_written_next : delay_written_this;

  assign delay_written_distance = reference_written - context_global[delay_context];

  always_ff @(posedge clk) begin
    if (reset_replica[3])
      delay_distance_valid <= 1'b0;
    else
      delay_distance_valid <= ~delay_restart & ~(prepare & delay_context);
  end

  assign delay_advance = context_valid[delay_context] & ~delay_done & (&(delay_granted | delay_grant));

  // Context 1 becomes context 0 at a promote, and a group still on context 0 then starts afresh
  always_ff @(posedge clk) begin
    if (reset_replica[3]) begin
      delay_context <= 1'b0;
      delay_word <= 5'd0;
      delay_part <= 2'd0;
      delay_end <= 10'd7;
      delay_granted <= 13'd0;
    end else if (delay_restart) begin
      delay_context <= ~promote;
      delay_word <= 5'd0;
      delay_part <= 2'd0;
      delay_end <= 10'd7;
      delay_granted <= 13'd0;
    end else begin
      if (promote)
        delay_context <= 1'b0;
      if (delay_advance) begin
        delay_word <= delay_next_word;
        delay_part <= delay_next_part;
        delay_end <= delay_end + 10'd7;
        delay_granted <= 13'd0;
      end else begin
        delay_granted <= delay_granted | delay_grant;
      end
    end
  end

  // Delay group position
  // The group reads the block rows in order and leaves a context only once it is read in full or sent, so
  // every block row before its own is read. Within its own, every chunk before the present one has been granted
  // to every member. Registered, the position is a cycle old, which only understates it.
  always_ff @(posedge clk) begin
    if (reset_replica[3])
      progress_valid <= 1'b0;
    else
      progress_valid <= context_valid[delay_context];
    progress_block <= 8'((context_global[delay_context] + 9'd3) >> 1);
    progress_columns <= delay_done ? 10'd1023 : delay_end - 10'd7;
  end

  // The group reads ahead of the late pass's takes
  always_ff @(posedge clk) begin
    if (!reset_replica[3]) begin
      assert (!progress_valid || (block_later_or_equal(progress_block, late_block) &&
                                  (progress_block != late_block || progress_columns >= late_taken)));
    end
  end

  // Window group
  logic        window_context;
  logic [5:0]  window_word;
  logic        window_part;
  logic        window_done;
  logic [5:0]  window_next_word;
  logic        window_last;
  logic [2:0]  window_count;
  logic [9:0]  window_end;                    // columns up to a full chunk's end
  logic [3:0]  window_grant;
  logic [3:0]  window_granted;
  logic        window_advance;

  logic window_done_context [2];

  always_comb begin
    for (int x = 0; x < 2; x++)
      window_done_context[x] = (window_word == context_end_word10[x]) & (window_part == context_end_part10[x]);
  end

  assign window_done = window_done_context[window_context];
  assign window_next_word = window_part ? window_word + 6'd1 : window_word;
  assign window_last = (window_next_word == context_end_word10[window_context]) &
                       (~window_part == context_end_part10[window_context]);
  assign window_count = window_last ? context_last_count10[window_context] : 3'd5;

  always_comb begin
    for (int l = 0; l < 4; l++)
      window_grant[l] = reference_grant[l];
  end

  logic [8:0] window_written_distance;
  logic       window_distance_valid;
  logic       window_columns_written;
  logic       window_restart;

  assign window_restart = !window_context && (promote || !context_valid[0] || window_done);
  // The columns check is registered too, for this chunk, the next one and the first one, and the group's move
  // in the previous cycle chooses the one for its chunk now.
  logic       window_written_this;
  logic       window_written_next;
  logic       window_written_first;
  logic       window_moved_on;
  logic       window_restarted;

  always_ff @(posedge clk) begin
    window_written_this <= reference_written_columns >= window_end;
    window_written_next <= reference_written_columns >= window_end + 10'd5;
    window_written_first <= reference_written_columns >= 10'd5;
    if (reset_replica[3]) begin
      window_moved_on <= 1'b0;
      window_restarted <= 1'b1;
    end else begin
      window_moved_on <= ~window_restart & window_advance;
      window_restarted <= window_restart;
    end
  end

  assign window_columns_written = window_restarted ? window_written_first : window_moved_on ? window_written_next : window_written_this;

  assign window_written_distance = reference_written - context_global[window_context];

  always_ff @(posedge clk) begin
    if (reset_replica[3])
      window_distance_valid <= 1'b0;
    else
      window_distance_valid <= ~window_restart & ~(prepare & window_context);
  end

  assign window_advance = context_valid[window_context] & ~window_done &
                          (&(window_granted | window_grant));

  always_ff @(posedge clk) begin
    if (reset_replica[3]) begin
      window_context <= 1'b0;
      window_word <= 6'd0;
      window_part <= 1'b0;
      window_end <= 10'd5;
      window_granted <= 4'd0;
    end else if (window_restart) begin
      window_context <= ~promote;
      window_word <= 6'd0;
      window_part <= 1'b0;
      window_end <= 10'd5;
      window_granted <= 4'd0;
    end else begin
      if (promote)
        window_context <= 1'b0;
      if (window_advance) begin
        window_word <= window_next_word;
        window_part <= ~window_part;
        window_end <= window_end + 10'd5;
        window_granted <= 4'd0;
      end else begin
        window_granted <= window_granted | window_grant;
      end
    end
  end

  // Read returns, decoded per buffer one cycle ahead
  logic [83:0] chunk_word [6];
  logic [5:0]  return_valid;
  logic [3:0]  return_target [6];             // current buffer 0 to 7, or 8 for the reference line
  logic [1:0]  return_part [6];
  logic [2:0]  return_chunk [6];              // one-hot part of the word
  logic [2:0]  return_current [8];            // one-hot macro b mod 2 + 2k of buffer b
  logic [4:0]  return_reference;              // reference line l + 4 from macro l
  logic        window_return_valid [2];
  logic [1:0]  window_return_line [2];
  logic        window_return_part [2];

  always_comb begin
    for (int m = 0; m < 6; m++)
      chunk_word[m] = ({84{return_chunk[m][0]}} & delay_read_data[256*m +: 84]) |
                      ({84{return_chunk[m][1]}} & delay_read_data[256*m + 84 +: 84]) |
                      ({84{return_chunk[m][2]}} & delay_read_data[256*m + 168 +: 84]);
  end

  // Addresses of the delay group's word in the four quarters
  logic [7:0] quarter_address [4];

  always_comb begin
    for (int q = 0; q < 4; q++)
      quarter_address[q] = 8'(q * 25) + {3'd0, delay_word};
  end

  generate
    for (genvar b = 0; b < 8; b++) begin : g_current_buffer
      assign current_request[b] = context_valid[delay_context] & ~delay_done & ~delay_granted[b] &
                                  ~current_in_flight[b] & current_low[b] & context_current_ready[delay_context];
      assign current_address[b] = quarter_address[context_current_quarter[delay_context][b]];
      assign current_macro[b] = context_current_macro[delay_context][b];
      assign current_load[b] = |return_current[b];
      assign current_load_word[b] = ({84{return_current[b][0]}} & chunk_word[b % 2]) |
                                    ({84{return_current[b][1]}} & chunk_word[b % 2 + 2]) |
                                    ({84{return_current[b][2]}} & chunk_word[b % 2 + 4]);

      always_ff @(posedge clk) begin
        if (reset_replica[4]) begin
          current_in_flight[b] <= 1'b0;
        end else if (current_grant[b]) begin
          current_in_flight[b] <= 1'b1;
          current_pending_count[b] <= delay_count;
        end else if (current_load[b]) begin
          current_in_flight[b] <= 1'b0;
        end
      end

      assign current_lanes_load[b] = current_load[b];
      assign current_lanes_load_word[84*b +: 84] = current_load_word[b];
      assign current_lanes_load_count[3*b +: 3] = current_pending_count[b];
      assign current_head[b] = current_lanes_head[12*b +: 12];
      assign current_available[b] = current_lanes_available[b];
      assign current_low[b] = current_lanes_low[b];
    end

    // The current buffers always consume together
    uele_store_buffer #(.SIZE(7), .LANES(8)) u_current_buffers (
      .clk(clk),
      .reset(reset_replica[6]),
      .load(current_lanes_load),
      .load_word(current_lanes_load_word),
      .load_count(current_lanes_load_count),
      .consume(out_load),
      .head(current_lanes_head),
      .available(current_lanes_available),
      .low(current_lanes_low)
    );

    for (genvar l = 0; l < 9; l++) begin : g_reference_buffer
      logic       fetch_context;
      logic       fetch_granted;
      logic [2:0] fetch_count;
      logic [8:0] fetch_distance;
      logic       fetch_distance_valid;
      logic       fetch_columns_written;
      logic [3:0] fetch_line_base;
      logic [3:0] fetch_offset;
      logic       fetch_past;
      logic       fetch_at_row;
      logic       fetch_past_now;
      logic       fetch_at_row_now;
      logic       fetch_written;

      if (l < 4) begin : g_window
        assign fetch_context = window_context;
        assign fetch_granted = window_granted[l] | window_done;
        assign fetch_count = window_count;
        assign fetch_distance = window_written_distance;
        assign fetch_distance_valid = window_distance_valid;
        assign fetch_columns_written = window_columns_written;
        assign reference_load[l] = window_return_valid[1] & (window_return_line[1] == 2'(l));
        assign window_lanes_load[l] = reference_load[l];
        assign window_lanes_load_word[60*l +: 60] = window_return_part[1] ? window_ref_read_data[119:60]
                                                                          : window_ref_read_data[59:0];
        assign window_lanes_load_count[3*l +: 3] = reference_pending_count[l];
        assign reference_head[l] = window_lanes_head[12*l +: 12];
        assign reference_available[l] = window_lanes_available[l];
        assign reference_low[l] = window_lanes_low[l];
      end else begin : g_delay
        assign fetch_context = delay_context;
        assign fetch_granted = delay_granted[l + 4] | delay_done;
        assign fetch_count = delay_count;
        assign fetch_distance = delay_written_distance;
        assign fetch_distance_valid = delay_distance_valid;
        assign fetch_columns_written = delay_columns_written;
        assign reference_load[l] = return_reference[l - 4];
        assign delay_lanes_load[l - 4] = reference_load[l];
        assign delay_lanes_load_word[84*(l - 4) +: 84] = chunk_word[l - 4];
        assign delay_lanes_load_count[3*(l - 4) +: 3] = reference_pending_count[l];
        assign reference_head[l] = delay_lanes_head[12*(l - 4) +: 12];
        assign reference_available[l] = delay_lanes_available[l - 4];
        assign reference_low[l] = delay_lanes_low[l - 4];
      end
      // The row written minus the row of this line, modulo 512, is 1 to 255 for a line already written, or 0
      // for the line being written. The distance is compared with the line's offset instead of subtracted,
      // and the offset is at most 8.
      assign fetch_line_base = context_line[fetch_context];
      assign fetch_offset = (4'(l) >= fetch_line_base) ? 4'(l) - fetch_line_base : 4'(l) + 4'd9 - fetch_line_base;
      assign fetch_past_now = fetch_distance[8] ? (fetch_distance[7:0] < {4'd0, fetch_offset})
                                                : (fetch_distance[7:0] > {4'd0, fetch_offset});
      assign fetch_at_row_now = fetch_distance == {5'd0, fetch_offset};

      always_ff @(posedge clk) begin
        fetch_past <= fetch_past_now;
        fetch_at_row <= fetch_at_row_now;
      end

      assign fetch_written = fetch_distance_valid & (fetch_past | (fetch_at_row & fetch_columns_written));
      // A line the block row does not use is fetched without the written check and consumed as well, so
      // that all lines of a group move in step
      assign reference_request[l] = context_valid[fetch_context] & ~fetch_granted & ~reference_in_flight[l] &
                                    reference_low[l] & (fetch_written | ~context_reference_used[fetch_context][l]);

      always_ff @(posedge clk) begin
        if (reset_replica[4]) begin
          reference_in_flight[l] <= 1'b0;
        end else if (reference_grant[l]) begin
          reference_in_flight[l] <= 1'b1;
          reference_pending_count[l] <= fetch_count;
        end else if (reference_load[l]) begin
          reference_in_flight[l] <= 1'b0;
        end
      end
    end
  endgenerate

  uele_store_buffer #(.SIZE(5), .LANES(4)) u_window_buffers (
    .clk(clk),
    .reset(reset_replica[7]),
    .load(window_lanes_load),
    .load_word(window_lanes_load_word),
    .load_count(window_lanes_load_count),
    .consume(out_load),
    .head(window_lanes_head),
    .available(window_lanes_available),
    .low(window_lanes_low)
  );

  uele_store_buffer #(.SIZE(7), .LANES(5)) u_delay_buffers (
    .clk(clk),
    .reset(reset_replica[7]),
    .load(delay_lanes_load),
    .load_word(delay_lanes_load_word),
    .load_count(delay_lanes_load_count),
    .consume(out_load),
    .head(delay_lanes_head),
    .available(delay_lanes_available),
    .low(delay_lanes_low)
  );

  // DELAY MACRO ARBITRATION
  // The requests of an own cycle are chosen in the engine's cycle before it from registered state and leave
  // flops, which keeps the choice out of the macro address path. Nothing chosen can be withdrawn in between,
  // since grants, loads and writes all fall in own cycles. Per macro the current word goes first, then current
  // reads in buffer order, then the reference read. The reference word takes a macro left free. Each macro's
  // choice is formed on its own, so the reference word looks only at its own macro's reads.
  logic [5:0]   decide_ce;
  logic [5:0]   decide_we;
  logic [7:0]   decide_address [6];
  logic [3:0]   decide_target [6];
  logic [1:0]   decide_part [6];
  logic [7:0]   decide_current_grant;
  logic [4:0]   decide_reference_grant;       // reference lines 4 to 8
  logic         decide_current_write;
  logic         decide_reference_write;
  logic         reference_head_window;
  logic         reference_write_wanted;

  assign reference_head_window = reference_queue_line < 4'd4;
  assign reference_write_wanted = reference_queue_full & ~window_ref_we;

  // Per macro: the current word, else a read, else the reference word when no current word goes anywhere. The
  // first requesting buffer is found in parallel, not by a chain.
  always_comb begin
    decide_current_write = current_write_wanted;
    decide_reference_write = 1'b0;
    decide_current_grant = 8'd0;
    decide_reference_grant = 5'd0;
    for (int m = 0; m < 6; m++) begin
      logic [3:0] hit;                        // current buffers m mod 2 + 2j that read from macro m
      logic [3:0] first;
      logic       current_read;
      logic       reference_wanted;
      logic       reference_read;
      logic       current_write_here;
      logic       reference_write_here;
      logic [7:0] read_address;
      logic [3:0] read_target;

      for (int j = 0; j < 4; j++)
        hit[j] = current_request[m % 2 + 2 * j] & current_macro[m % 2 + 2 * j][m / 2];
      first[0] = hit[0];
      first[1] = hit[1] & ~hit[0];
      first[2] = hit[2] & ~hit[0] & ~hit[1];
      first[3] = hit[3] & ~hit[0] & ~hit[1] & ~hit[2];
      current_read = |hit;
      reference_wanted = (m < 5) && reference_request[(m < 5 ? m : 0) + 4];
      reference_read = reference_wanted & ~current_read;
      current_write_here = current_write_wanted & current_write_macro[m];
      // One write word is shared by the macros, so the reference word waits for a cycle without a current write
      reference_write_here = ~current_write_wanted & reference_write_wanted & reference_queue_macro[m] &
                             ~current_read & ~reference_wanted;

      read_address = {8{reference_read}} & (8'd100 + {3'd0, delay_word});
      read_target = reference_read ? 4'd8 : 4'd0;
      for (int j = 0; j < 4; j++) begin
        read_address = read_address | ({8{first[j]}} & current_address[m % 2 + 2 * j]);
        read_target = read_target | ({4{first[j]}} & 4'(m % 2 + 2 * j));
      end

      decide_ce[m] = current_write_here | current_read | reference_wanted | reference_write_here;
      decide_we[m] = current_write_here | reference_write_here;
      decide_target[m] = read_target;
      decide_part[m] = delay_part;
      if (current_write_here)
        decide_address[m] = current_write_address;
      else if (current_read || reference_wanted)
        decide_address[m] = read_address;
      else
        decide_address[m] = 8'd100 + {2'd0, reference_queue_word};
      for (int j = 0; j < 4; j++)
        if (first[j] && !current_write_here)
          decide_current_grant[m % 2 + 2 * j] = 1'b1;
      if (m < 5)
        decide_reference_grant[m < 5 ? m : 0] = reference_read & ~current_write_here;
      if (reference_write_here)
        decide_reference_write = 1'b1;
    end
  end

  // Own requests, valid in the own cycle and cleared in the engine's
  logic [5:0]   own_ce;
  logic [5:0]   own_we;
  logic [7:0]   own_address [6];
  logic [3:0]   own_target [6];
  logic [1:0]   own_part [6];
  logic [7:0]   own_current_grant;
  logic [4:0]   own_reference_grant;
  logic         own_current_write;
  logic         own_reference_write;
  logic [3:0]   own_write_replica;            // own_reference_write, one copy per 63 data bits
  logic [251:0] own_write_data;

  always_ff @(posedge clk) begin
    if (reset_replica[0] || !engine_slot) begin
      own_ce <= 6'd0;
      own_we <= 6'd0;
      own_current_grant <= 8'd0;
      own_reference_grant <= 5'd0;
      own_current_write <= 1'b0;
      own_reference_write <= 1'b0;
    end else begin
      own_ce <= decide_ce;
      own_we <= decide_we;
      own_current_grant <= decide_current_grant;
      own_reference_grant <= decide_reference_grant;
      own_current_write <= decide_current_write;
      own_reference_write <= decide_reference_write;
    end
    own_address <= decide_address;
    own_target <= decide_target;
    own_part <= decide_part;
  end

  for (genvar k = 0; k < 4; k++) begin : g_write_copy
    always_ff @(posedge clk) begin
      if (reset_replica[0] || !engine_slot)
        own_write_replica[k] <= 1'b0;
      else
        own_write_replica[k] <= decide_reference_write;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      own_write_data[63*k +: 63] = own_write_replica[k] ? reference_queue_data[63*k +: 63]
                                                        : current_queue_data[current_queue_head_replica[k]][63*k +: 63];
  end

  // Engine requests in its own cycles, on addresses 128 to 255. Copy 2m of the slot selects the
  // request and the low half of the word of macro m, copy 2m + 1 the high half.
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      delay_ce[m] = engine_slot_replica[2*m] ? engine_ce[m] : own_ce[m];
      delay_we[m] = engine_slot_replica[2*m] ? engine_we[m] : own_we[m];
      delay_address[8*m +: 8] = engine_slot_replica[2*m] ? {1'b1, engine_address[7*m +: 7]} : own_address[m];
      delay_write_data[256*m +: 128] = engine_slot_replica[2*m] ? engine_write_data[256*m +: 128]
                                                                : own_write_data[127:0];
      delay_write_data[256*m + 128 +: 128] = engine_slot_replica[2*m + 1] ? engine_write_data[256*m + 128 +: 128]
                                                                          : {4'd0, own_write_data[251:128]};
    end
  end

  // WINDOW MACRO
  // Reads of reference lines 0 to 3 go first, in line order. The reference word waits for a cycle without one.
  // The request is chosen a cycle before it leaves, from flops, and the grant is counted when it is chosen. A
  // write is issued in the cycle it leaves, so the queue still holds its word then and it is not chosen twice.
  logic [1:0] window_line;
  logic       window_write;
  logic       window_choose_ce;
  logic [7:0] window_choose_address;
  logic [1:0] window_request_line;
  logic       window_request_part;
  logic [7:0] window_line_address [4];        // the chunk's word in each line
  logic [7:0] window_write_address;

  // Addresses are formed before the choice, which then selects one
  always_comb begin
    for (int l = 0; l < 4; l++)
      window_line_address[l] = 8'(l * 52) + {2'd0, window_word};
  end

  assign window_write_address = 8'(reference_queue_line * 52) + {2'd0, reference_queue_word};

  always_comb begin
    window_choose_ce = 1'b0;
    window_choose_address = 8'd0;
    window_line = 2'd0;
    window_write = 1'b0;
    for (int l = 0; l < 4; l++)
      reference_grant[l] = 1'b0;
    for (int l = 4; l < 9; l++)
      reference_grant[l] = own_reference_grant[l - 4];
    if (reference_request[0]) begin
      reference_grant[0] = 1'b1;
    end else if (reference_request[1]) begin
      reference_grant[1] = 1'b1;
      window_line = 2'd1;
    end else if (reference_request[2]) begin
      reference_grant[2] = 1'b1;
      window_line = 2'd2;
    end else if (reference_request[3]) begin
      reference_grant[3] = 1'b1;
      window_line = 2'd3;
    end else if (reference_write_wanted && reference_head_window) begin
      window_choose_ce = 1'b1;
      window_choose_address = window_write_address;
      window_write = 1'b1;
    end
    for (int l = 0; l < 4; l++) begin
      if (reference_grant[l]) begin
        window_choose_ce = 1'b1;
        window_choose_address = window_line_address[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_replica[4]) begin
      window_ref_ce <= 1'b0;
      window_ref_we <= 1'b0;
    end else begin
      window_ref_ce <= window_choose_ce;
      window_ref_we <= window_write;
    end
    window_ref_address <= window_choose_address;
    window_request_line <= window_line;
    window_request_part <= window_part;
  end

  // Bits 127:120 are not read. They repeat bits 119:112, so that their macro inputs share the registers of
  // those bits instead of one constant register for all eight.
  assign window_ref_write_data = {reference_queue_data[119:112], reference_queue_data[119:0]};

  always_comb begin
    for (int b = 0; b < 8; b++)
      current_grant[b] = own_current_grant[b];
  end

  assign current_write_issue = own_current_write;
  assign reference_write_issue = own_reference_write | window_ref_we;

  // READ RETURNS
  always_ff @(posedge clk) begin
    if (reset_replica[0]) begin
      return_valid <= 6'd0;
      for (int m = 0; m < 6; m++)
        return_chunk[m] <= 3'd0;
      for (int b = 0; b < 8; b++)
        return_current[b] <= 3'd0;
      return_reference <= 5'd0;
      window_return_valid[0] <= 1'b0;
      window_return_valid[1] <= 1'b0;
    end else begin
      return_valid <= own_ce & ~own_we;
      for (int m = 0; m < 6; m++)
        for (int k = 0; k < 3; k++)
          return_chunk[m][k] <= return_valid[m] & (return_part[m] == 2'(k));
      for (int b = 0; b < 8; b++)
        for (int k = 0; k < 3; k++)
          return_current[b][k] <= return_valid[b % 2 + 2 * k] & (return_target[b % 2 + 2 * k] == 4'(b));
      for (int m = 0; m < 5; m++)
        return_reference[m] <= return_valid[m] & (return_target[m] == 4'd8);
      window_return_valid[0] <= window_ref_ce & ~window_ref_we;
      window_return_valid[1] <= window_return_valid[0];
    end
    return_target <= own_target;
    return_part <= own_part;
    window_return_line[0] <= window_request_line;
    window_return_line[1] <= window_return_line[0];
    window_return_part[0] <= window_request_part;
    window_return_part[1] <= window_return_part[0];
  end

  // COLUMN OUTPUT
  function automatic logic [11:0] reference_column_sample(input logic [8:0] select);
    logic [11:0] sample;
    sample = 12'd0;
    for (int l = 0; l < 9; l++)
      sample = sample | ({12{select[l]}} & reference_head[l]);
    return sample;
  endfunction

  always_comb begin
    all_available = context_valid[0];
    for (int b = 0; b < 8; b++)
      if (!current_available[b])
        all_available = 1'b0;
    for (int l = 0; l < 9; l++)
      if (!reference_available[l])
        all_available = 1'b0;
  end

  assign column_free = ~column_valid | column_take;
  assign out_load = all_available & column_free;

  always_ff @(posedge clk) begin
    if (reset_replica[5]) begin
      column_valid <= 1'b0;
      out_column <= 9'd0;
    end else begin
      if (column_free)
        column_valid <= all_available;
      if (out_load)
        out_column <= out_block_end ? 9'd0 : out_column + 9'd1;
    end
  end

  // The column registers load whenever they are free, because their content is not used while
  // column_valid is low. That keeps the buffers' state out of their enable.
  always_ff @(posedge clk) begin
    if (column_free) begin
      for (int p = 0; p < 8; p++) begin
        column_current[12*p +: 12] <= current_head[3'(p) + {2'd0, current_rotate_replica[p / 2]}];
        column_reference[12*p +: 12] <= reference_column_sample(context_reference_select[p]);
      end
      column_index <= out_column;
      column_block_row <= context_block_row[0];
      column_first <= (out_column == 9'd0) & (context_block_row[0] == 11'd0);
      column_last_column <= {1'b0, out_column} + 10'd1 == context_width[0];
      column_last_block_row <= context_last_block_row[0];
      column_width <= context_width[0];
      column_chroma <= context_chroma[0];
      column_stripe <= context_stripe[0];
    end
  end

  // LATE PASS PROGRESS
  assign late_stripe_done = column_valid & column_take & column_last_column & column_last_block_row;

  always_ff @(posedge clk) begin
    if (reset_replica[5]) begin
      late_block <= 8'd0;
      late_taken <= 10'd0;
      late_entry <= 2'd0;
    end else if (column_valid && column_take) begin
      if (column_last_column) begin
        late_block <= late_block + 8'd1;
        late_taken <= 10'd0;
      end else begin
        late_taken <= late_taken + 10'd1;
      end
      if (late_stripe_done)
        late_entry <= late_entry + 2'd1;
    end
  end

  // BUSY
  always_comb begin
    busy = current_active | (current_queue_count != 2'd0) | reference_queue_full | reference_spare_full | column_valid;
    for (int k = 0; k < 4; k++)
      busy = busy | stripe_valid[k];
  end

endmodule
