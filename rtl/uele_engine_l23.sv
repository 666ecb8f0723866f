// Shared coarse engine: levels 2 and 3 of the current stream's lowpass.
module uele_engine_l23 #(
  parameter int GRAIN_BINS = 16
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,

  // LOWPASS SAMPLES
  input  logic          lowpass_valid,
  input  logic [15:0]   lowpass_data,
  input  logic [8:0]    lowpass_column,
  input  logic [11:0]   lowpass_row,
  input  logic          lowpass_first,
  input  logic          lowpass_last_column,
  input  logic          lowpass_last_row,
  input  logic [9:0]    lowpass_width,
  input  logic          lowpass_chroma,
  input  logic [3:0]    lowpass_stripe,
  output logic          lowpass_ready,

  // COARSE REQUESTS AND RESULTS
  output logic          coarse_valid,
  output logic [17:0]   coarse_magnitude,
  output logic [17:0]   coarse_parent,
  output logic [19:0]   coarse_signal,
  output logic          coarse_level,
  output logic          coarse_stripe_start,
  output logic [15:0]   coarse_tag,
  input  logic          coarse_ready,
  input  logic          shrunk_valid,
  input  logic [17:0]   shrunk_magnitude,
  input  logic [15:0]   shrunk_tag,

  // SIDE INFORMATION
  output logic          side_valid,
  output logic [19:0]   side_signal,
  output logic [107:0]  side_parent,
  output logic [10:0]   side_block_row,
  output logic [7:0]    side_block_column,
  output logic          side_component,
  output logic [3:0]    side_stripe,
  output logic          side_last,
  input  logic          side_ready,

  // COARSE MACROS
  output logic          coarse0_ce,
  output logic          coarse0_we,
  output logic [7:0]    coarse0_address,
  output logic [63:0]   coarse0_write_data,
  input  logic [63:0]   coarse0_read_data,
  output logic          coarse1_ce,
  output logic          coarse1_we,
  output logic [7:0]    coarse1_address,
  output logic [63:0]   coarse1_write_data,
  input  logic [63:0]   coarse1_read_data,

  // DELAY MACRO SHARE
  input  logic          engine_slot,
  output logic [5:0]    engine_ce,
  output logic [5:0]    engine_we,
  output logic [41:0]   engine_address,
  output logic [1535:0] engine_write_data,
  input  logic [1535:0] delay_read_data,

  output logic          busy
);

  // Macro numbers in request masks: 0 to 5 are the upper halves of the delay
  // macros, 6 is coarse 0, 7 is coarse 1.
  localparam int MACROS = 8;
  localparam int CLIENTS = 16;
  localparam int CLIENT_STATE_WRITE = 0;
  localparam int CLIENT_PENDING_WRITE = 1;
  // The packs cannot hold back their records, so no client may delay a pack's
  // write until a record meets the pack full. The z2 pack takes a record every
  // two cycles in odd rows, so its write comes before every other client of
  // macros 3 to 5 and is granted when it asks. The m2' pack takes a record at
  // most every six cycles and waits behind the record reads, but once it has no
  // room for another record its write comes next, where only the z2 write can
  // refuse it.
  localparam int CLIENT_Z_WRITE = 2;
  localparam int CLIENT_M2_URGENT = 3;
  localparam int CLIENT_S_WRITE = 4;
  localparam int CLIENT_BINS_WRITE = 5;
  localparam int CLIENT_RECORD_READ = 6;
  localparam int CLIENT_M3_WRITE = 7;
  localparam int CLIENT_M2_WRITE = 8;
  localparam int CLIENT_FETCH = 9;
  // The level-2 requests keep the coarse requests going, and with them the rate of
  // stripes taller than 16 rows. Their group read needs macros 3 to 5 at once, so
  // it comes before the side signal read, and both request reads come before the
  // level-3 fetch. All four yield to the level-3 fetch while level 3 is
  // urgent (see the level-3 rows).
  localparam int CLIENT_SIDE_GROUP = 10;
  localparam int CLIENT_REQUEST_GROUP = 11;
  localparam int CLIENT_SIDE_SIGNAL = 12;
  localparam int CLIENT_REQUEST_SIGNAL = 13;
  localparam int CLIENT_FETCH_3 = 14;
  localparam int CLIENT_PARENT_READ = 15;

  // Coarse 1: m3' rows of even and odd level-3 rows, then bit 16 of the
  // level-3 vertical states.
  localparam logic [7:0] PARENT_BASE_ODD = 8'd104;
  localparam logic [7:0] BITS_BASE = 8'd208;

  localparam int STRIPES = 4;
  // A level-3 fetch reserves the queue places of its records about 80 cycles
  // before they leave the queue, and fetches reserve one every eight cycles.
  // Twelve places keep a level-3 row of a narrow stripe from waiting for them.
  localparam int RECORDS_3 = 12;
  localparam int RECORD_INDEX = $clog2(RECORDS_3);

  // S rows and signal bins
  // Level 3 reads four whole S rows, and S row n sits in row slot n mod 4. The
  // side information and the level-2 requests need only the bin of each S
  // value, which waits longer, so bins row n sits in bins slot n mod 11. Word
  // index i of both is in macro 3 + i mod 3 at address 80 + i / 3: S row slot
  // s holds indices 16 s to 16 s + 15, bins slot b indices 64 + 7 b to
  // 64 + 7 b + 6, 40 bins of 6 bits a word.
  localparam int S_SLOTS = 4;
  localparam int BINS_SLOTS = 11;

  function automatic logic [9:0] word_location(input int index);
    return {2'(index % 3), 8'(80 + index / 3)};
  endfunction

  function automatic logic [9:0] s_location(input logic [1:0] slot);
    logic [9:0] location;
    case (slot)
      2'd0:    location = word_location(0);
      2'd1:    location = word_location(16);
      2'd2:    location = word_location(32);
      default: location = word_location(48);
    endcase
    return location;
  endfunction

  function automatic logic [9:0] bins_location(input logic [3:0] slot);
    logic [9:0] location;
    case (slot)
      4'd0:    location = word_location(64);
      4'd1:    location = word_location(71);
      4'd2:    location = word_location(78);
      4'd3:    location = word_location(85);
      4'd4:    location = word_location(92);
      4'd5:    location = word_location(99);
      4'd6:    location = word_location(106);
      4'd7:    location = word_location(113);
      4'd8:    location = word_location(120);
      4'd9:    location = word_location(127);
      default: location = word_location(134);
    endcase
    return location;
  endfunction

  function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic [3:0] offset);
    logic [4:0] sum;
    sum = {1'b0, slot} + {1'b0, offset};
    return (sum >= 5'(BINS_SLOTS)) ? 4'(sum - 5'(BINS_SLOTS)) : sum[3:0];
  endfunction

  // The bin of the shrinkage, and the smallest signal level of a bin, which
  // the shrinkage maps to the same bin again
  function automatic logic [5:0] signal_bin(input logic [15:0] value);
    if (value[15])
      return 6'd0;
    else if (value[14])
      return 6'(GRAIN_BINS - 1);
    else
      return 6'((21'(value[13:0]) * 21'(GRAIN_BINS)) >> 14);
  endfunction

  function automatic logic [13:0] bin_signal(input logic [5:0] bin);
    logic [13:0] value;
    value = '0;
    for (int b = 1; b < GRAIN_BINS; b++)
      value = value | ((bin == 6'(b)) ? 14'((b * 16384 + GRAIN_BINS - 1) / GRAIN_BINS) : 14'd0);
    return value;
  endfunction

  function automatic logic [2:0] zslot_next(input logic [2:0] slot);
    return (slot == 3'd4) ? 3'd0 : slot + 3'd1;
  endfunction

  // Horizontal sequences: level 2 uses 0 to 7, level 3 uses 8 to 23
  function automatic logic [4:0] sequence_number(input logic level, input logic component, input logic vtree,
                                                 input logic htree, input logic band);
    return level ? 5'd8 + {1'b0, component, vtree, htree, band} : {2'b00, component, htree, band};
  endfunction

  // RESET COPIES
  // The reset reaches most control registers of the engine, so each group of
  // them takes its own copy, one cycle after the unit's reset. Every copy has
  // a process of its own, because synthesis reduces a vector register whose
  // bits all load the same value to a single flop.
  localparam int RESET_INPUT = 0;
  localparam int RESET_FETCH = 1;
  localparam int RESET_VERTICAL = 2;
  localparam int RESET_HORIZONTAL = 3;
  localparam int RESET_S = 4;
  localparam int RESET_Z = 5;
  localparam int RESET_M2 = 6;
  localparam int RESET_M3 = 7;
  localparam int RESET_RECORDS = 8;
  localparam int RESET_REQUEST = 9;
  localparam int RESET_REQUEST_READ = 10;
  localparam int RESET_SIDE = 11;
  localparam int RESET_SIDE_READ = 12;
  localparam int RESET_ROWS = 13;
  localparam int RESET_GRANT = 14;
  localparam int RESET_GROUPS = 15;

  logic [RESET_GROUPS-1:0] reset_replica;

  for (genvar k = 0; k < RESET_GROUPS; k++) begin : g_reset_copy
    always_ff @(posedge clk) begin
      reset_replica[k] <= reset;
    end
  end

  // SLOT CYCLES
  // Requests to all eight macros are chosen in a slot cycle, granted in the
  // following cycle without engine_slot and leave registers in the slot cycle
  // after it; read data returns from the macros three cycles after the grant
  // and is used from its register a cycle later. A request is therefore raised
  // in the slot cycle before its grant, and nothing that a grant reads changes
  // between the choice and the grant.
  // A choice is kept only in a slot cycle, so the choice register is nonzero
  // only in the grant cycle that follows and is the grant itself.
  logic decide;
  assign decide = !engine_slot && !reset_replica[RESET_GRANT];

  // Macro read data
  // The macro outputs arrive late in the cycle, so they go straight into
  // registers on the free clock and no sum follows them directly. Macros 0 to
  // 2 hold only lattice states, which one register takes through a select.
  logic [767:0]  delay_read;              // macros 3 to 5
  logic [63:0]   coarse0_read;
  logic [63:0]   coarse1_read;

  always_ff @(posedge clk) begin
    delay_read <= delay_read_data[1535:768];
    coarse0_read <= coarse0_read_data;
    coarse1_read <= coarse1_read_data;
  end

  logic [CLIENTS-1:0] client_request;
  logic [MACROS-1:0]  client_mask [CLIENTS];
  logic [CLIENTS-1:0] client_grant;

  // Row counts of the whole stream, across stripes
  logic [11:0] level2_rows_written;      // S rows in the macros
  logic [11:0] coefficient_rows_written; // z2 rows with m2 in the macros
  logic [11:0] level3_rows_written;      // m3' rows in coarse 1
  logic [11:0] shrunk_rows_written;      // z2 rows with m2' in the macros
  logic [11:0] coefficient_rows_written_next;
  logic [11:0] level3_rows_written_next;
  logic [11:0] shrunk_rows_written_next;
  logic [11:0] request_rows_done;        // z2 rows whose level-2 requests left
  logic [11:0] side_rows_done;           // S rows whose side information left
  logic [11:0] level3_row;               // level-3 rows fetched
  logic [11:0] side_lead;                // input_level2_row - side_rows_done
  logic [11:0] walk_lead;                // input_level2_row - side_row
  logic [11:0] level3_row_lead;          // input_level2_row - 4 level3_row
  logic        level2_step;              // input_level2_row counts a row

  // ==========================================================================
  // STRIPE QUEUE
  // ==========================================================================
  logic [9:0]  stripe_width [STRIPES];
  logic        stripe_chroma [STRIPES];
  logic [3:0]  stripe_number [STRIPES];
  logic [11:0] stripe_base [STRIPES];      // stream S row of the stripe's row 0
  logic [11:0] stripe_rows [STRIPES];      // S rows, known once complete
  logic        stripe_complete [STRIPES];
  logic [1:0]  stripe_tail;
  logic [1:0]  stripe_input;
  logic [2:0]  stripe_count;
  logic        stripe_push;
  logic        stripe_pop;

  // ==========================================================================
  // INPUT
  // ==========================================================================
  logic        lowpass_take;
  logic        input_expect_first;
  logic [11:0] input_next_row;
  logic [8:0]  input_next_column;
  logic [3:0]  input_sslot;             // bins slot of the next level-2 row
  logic [2:0]  input_zslot;             // z2 slot of the next level-2 coefficient row
  logic [11:0] input_level2_row;        // stream number of the next level-2 row
  logic        input_chroma;
  logic [15:0] assembly [3];

  assign lowpass_take = lowpass_valid && lowpass_ready;
  assign stripe_push = lowpass_take && lowpass_first;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_INPUT]) begin
      stripe_tail <= 2'd0;
      stripe_count <= 3'd0;
    end else begin
      if (stripe_push)
        stripe_tail <= stripe_tail + 2'd1;
      stripe_count <= stripe_count + (stripe_push ? 3'd1 : 3'd0) - (stripe_pop ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (stripe_push) begin
      stripe_width[stripe_tail] <= lowpass_width;
      stripe_chroma[stripe_tail] <= lowpass_chroma;
      stripe_number[stripe_tail] <= lowpass_stripe;
      stripe_base[stripe_tail] <= input_level2_row;
      stripe_complete[stripe_tail] <= 1'b0;
      stripe_input <= stripe_tail;
    end
    if (lowpass_take && lowpass_last_column && lowpass_last_row) begin
      stripe_rows[stripe_input] <= 12'((13'(lowpass_row) + 13'd1) >> 1);
      stripe_complete[stripe_input] <= 1'b1;
    end
  end

  // Pending rows 4k and 4k + 1 in coarse 0
  logic        pending_valid;
  logic        pending_load;
  logic [63:0] pending_data;
  logic [7:0]  pending_address;

  // Level-2 vertical jobs, one group of four columns of rows 4k + 2 or 4k + 3
  localparam int JOBS = 2;
  logic [63:0] job_p [JOBS];
  logic [6:0]  job_group [JOBS];
  logic        job_tree [JOBS];
  logic        job_clear [JOBS];
  logic        job_chroma [JOBS];
  logic [3:0]  job_sslot [JOBS];
  logic [2:0]  job_zslot [JOBS];
  logic        job_last [JOBS];
  logic        job_head;
  logic        job_tail;
  logic        job_pop;
  logic [1:0]  job_count;
  logic        job_push;

  assign job_push = lowpass_take && lowpass_row[1] && lowpass_column[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (lowpass_take && lowpass_column[1:0] != 2'd3)
      assembly[lowpass_column[1:0]] <= lowpass_data;
  end

  always_ff @(posedge clk) begin
    if (lowpass_take && lowpass_first)
      input_chroma <= lowpass_chroma;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_INPUT]) begin
      input_expect_first <= 1'b1;
      input_next_row <= 12'd0;
      input_next_column <= 9'd0;
      input_sslot <= 4'd0;
      input_zslot <= 3'd0;
      input_level2_row <= 12'd0;
      pending_valid <= 1'b0;
    end else begin
      if (lowpass_take) begin
        input_expect_first <= lowpass_last_column && lowpass_last_row;
        input_next_column <= lowpass_last_column ? 9'd0 : lowpass_column + 9'd1;
        if (lowpass_last_column)
          input_next_row <= lowpass_last_row ? 12'd0 : lowpass_row + 12'd1;
        if (lowpass_last_column && lowpass_row[1]) begin
          input_level2_row <= input_level2_row + 12'd1;
          input_sslot <= slot_add(input_sslot, 4'd1);
          if (lowpass_row[0])
            input_zslot <= zslot_next(input_zslot);
        end
      end
      if (client_grant[CLIENT_PENDING_WRITE])
        pending_valid <= 1'b0;
      if (pending_load)
        pending_valid <= 1'b1;
    end
  end

  assign pending_load = lowpass_take && !lowpass_row[1] && lowpass_column[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_data <= {lowpass_data, assembly[2], assembly[1], assembly[0]};
      pending_address <= {lowpass_row[0], lowpass_column[8:2]};
    end
  end

  // Job queue
  always_ff @(posedge clk) begin
    if (reset_replica[RESET_INPUT]) begin
      job_head <= 1'b0;
      job_tail <= 1'b0;
      job_count <= 2'd0;
    end else begin
      if (job_push)
        job_tail <= !job_tail;
      if (job_pop)
        job_head <= !job_head;
      job_count <= job_count + (job_push ? 2'd1 : 2'd0) - (job_pop ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_p[job_tail] <= {lowpass_data, assembly[2], assembly[1], assembly[0]};
      job_group[job_tail] <= lowpass_column[8:2];
      job_tree[job_tail] <= lowpass_row[0];
      job_clear[job_tail] <= lowpass_row[11:2] == 10'd0;
      job_chroma[job_tail] <= lowpass_first ? lowpass_chroma : input_chroma;
      job_sslot[job_tail] <= input_sslot;
      job_zslot[job_tail] <= input_zslot;
      job_last[job_tail] <= lowpass_last_column;
    end
  end

  // Ready from a flop, computed for the sample that follows
  // The slot test holds back a row of level-2 work until the bins slot and the
  // part of the z2 slot it writes have been read out by the side information,
  // and the S row slot it writes has been read by level 3.
  // The last-column and last-row flags of a taken sample arrive late from
  // u_fwd_low, and the take itself drives a wide fan-out, so the test is
  // formed for each position the next sample can have, from registers and the
  // taken sample's row and column, and the take and the flags only choose
  // among the results. The row distances of the slot test are kept in
  // counters.
  function automatic logic ready_at(input logic [11:0] row, input logic [8:0] column, input logic rows_free,
                                    input logic coefficients_free, input logic stripes_full, input logic jobs_full,
                                    input logic pending);
    logic completes_group;
    completes_group = column[1:0] == 2'd3;
    return (!row[1] || (rows_free && (row[0] || coefficients_free))) &&
           !(row == 12'd0 && column == 9'd0 && stripes_full) &&
           !(completes_group && row[1] && jobs_full) &&
           !(completes_group && !row[1] && pending);
  endfunction

  logic [1:0]  rows_free;               // index: level-2 row counted by the take
  logic [4:0]  coefficient_groups_free; // z2 groups of the input row's slot read out
  logic        coefficients_free_hold;
  logic        coefficients_free_column;
  logic        coefficients_free_row;
  logic        step;
  logic [2:0]  stripes_left;
  logic [1:0]  jobs_left;
  logic        stripes_full_hold;
  logic        stripes_full_take;
  logic        jobs_full;
  logic        pending_left;
  logic        ready_hold;
  logic        ready_column;
  logic        ready_row;
  logic        ready_stripe;
  logic        ready_next;

  assign level2_step = lowpass_take && lowpass_last_column && lowpass_row[1];

  // Slot distances
  // A take that counts a level-2 row moves the input to row 4k + 3 or 4k + 4,
  // where the z2 groups are not tested, so they are needed only for the present
  // count. Group g holds z2 positions 8g to 8g + 7, whose records are formed
  // only after lowpass column 32g + 3 of the row is taken, so column c needs
  // group c >> 5 of the slot.
  always_comb begin
    for (int k = 0; k < 2; k++)
      rows_free[k] = (12'(side_lead + 12'(k)) < 12'(BINS_SLOTS)) && (12'(level3_row_lead + 12'(k)) < 12'(S_SLOTS));
    coefficients_free_hold = coefficient_groups_free > {1'b0, input_next_column[8:5]};
    coefficients_free_column = coefficient_groups_free > {1'b0, 4'((lowpass_column + 9'd1) >> 5)};
    coefficients_free_row = coefficient_groups_free != 5'd0;
  end

  // Queue room
  // A take that fills a job or the pending row ends a group, and the group of
  // the next sample is then only starting, so of the take's own pushes only the
  // stripe push counts.
  always_comb begin
    stripes_left = stripe_count - (stripe_pop ? 3'd1 : 3'd0);
    stripes_full_hold = stripes_left == 3'(STRIPES);
    stripes_full_take = stripes_left + (lowpass_first ? 3'd1 : 3'd0) == 3'(STRIPES);
    jobs_left = job_count - (job_pop ? 2'd1 : 2'd0);
    jobs_full = jobs_left == 2'(JOBS);
    pending_left = pending_valid && !client_grant[CLIENT_PENDING_WRITE];
  end

  // Test at each next position
  always_comb begin
    step = lowpass_row[1];
    ready_hold = ready_at(input_next_row, input_next_column, rows_free[0], coefficients_free_hold,
                          stripes_full_hold, jobs_full, pending_left);
    ready_column = ready_at(input_next_row, lowpass_column + 9'd1, rows_free[0], coefficients_free_column,
                            stripes_full_take, jobs_full, pending_left);
    ready_row = ready_at(lowpass_row + 12'd1, 9'd0, rows_free[step], coefficients_free_row,
                         stripes_full_take, jobs_full, pending_left);
    ready_stripe = ready_at(12'd0, 9'd0, rows_free[step], coefficients_free_row,
                            stripes_full_take, jobs_full, pending_left);
    if (!lowpass_take)
      ready_next = ready_hold;
    else if (!lowpass_last_column)
      ready_next = ready_column;
    else if (!lowpass_last_row)
      ready_next = ready_row;
    else
      ready_next = ready_stripe;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_INPUT])
      lowpass_ready <= 1'b0;
    else
      lowpass_ready <= ready_next;
  end

  // ==========================================================================
  // LEVEL-3 ROWS
  // ==========================================================================
  // Level-3 row k runs down S rows 4k to 4k + 3, tree a on rows 4k and 4k + 2,
  // tree b on 4k + 1 and 4k + 3, group by group of four S columns with the two
  // trees interleaved. It starts when the level-2 requests have read the m3' row
  // two rows back, whose buffer it overwrites, and S rows 4k to 4k + 2 and the
  // first word of S row 4k + 3 are written. A tree-b fetch waits for the word of
  // row 4k + 3 that it reads, and the last group for the whole row, so the row
  // counts never pass each other. The level-3 row then overlaps the end of the
  // level-2 row, which stripes 64 samples wide need to keep the rate.
  logic        level3_active;
  logic [1:0]  level3_entry;
  logic [5:0]  level3_group;
  logic        level3_tree;
  logic [6:0]  level3_groups;
  logic        level3_chroma;
  logic        level3_first_row;
  logic        level3_last_row;
  logic [RECORD_INDEX:0] level3_reserved;   // request records promised to fetched groups
  logic [11:0] level3_local;
  logic        level3_start;
  logic        level3_advance;
  logic [11:0] level3_lead;             // level2_rows_written - 4 level3_row
  logic [4:0]  s_words_written;         // words of the S row in progress written
  logic        level3_priority;         // the level-3 fetch goes before the walks' reads
  logic        walks_yield;
  logic        level3_words_ready;      // the S row 4k + 3 words of the group are written
  logic [11:0] level3_gap;              // 2 level3_row - request_rows_done
  logic [1:0]  level3_records;
  logic        level3_last_group;
  logic        level3_credit;
  logic        level3_release;
  logic [9:0]  level3_q_location;
  logic [9:0]  level3_p_location;
  logic [9:0]  level3_location [4];

  assign level3_local = 12'({level3_row, 2'b00}) - stripe_base[level3_entry];
  assign level3_start = !level3_active && level3_gap <= 12'd2 &&
                        (level3_lead >= 12'd4 || (level3_lead == 12'd3 && s_words_written != 5'd0));
  // Level 3 is urgent while the input waits for the S row slot, and when its
  // remaining groups, at eight cycles each and a margin, would outlast the
  // input's rows without level-2 fetches. The level-3 row's width stands for
  // the input's, which only moves the priority.
  logic [10:0] level3_cycles_needed;
  logic [10:0] level3_cycles_left;

  assign level3_cycles_needed = {1'b0, 7'(level3_groups - {1'b0, level3_group}), 3'b000} + 11'd32;
  assign level3_cycles_left = (input_next_row[0] ? {1'b0, level3_groups, 3'b000} : {level3_groups, 4'b0000}) -
                              {2'b00, input_next_column};

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_FETCH])
      level3_priority <= 1'b0;
    else
      level3_priority <= level3_active && !level3_advance &&
                         (input_next_row[1] ? level3_row_lead >= 12'(S_SLOTS) : level3_cycles_needed >= level3_cycles_left);
  end

  assign level3_words_ready = level3_lead >= 12'd4 ||
                              (!level3_last_group && s_words_written > {1'b0, level3_group[5:2]});
  assign level3_advance = client_grant[CLIENT_FETCH_3] && level3_tree && level3_last_group;
  assign level3_last_group = {1'b0, level3_group} == level3_groups - 7'd1;
  assign level3_records = !level3_tree ? 2'd0 : (!level3_chroma ? 2'd1 : (level3_group[0] ? 2'd2 : 2'd0));
  assign level3_credit = 5'(level3_reserved) + 5'(level3_records) <= 5'(RECORDS_3);
  assign level3_q_location = level3_tree ? level3_location[1] : level3_location[0];
  assign level3_p_location = level3_tree ? level3_location[3] : level3_location[2];

  // S word locations of the four rows at the current group
  // They are kept in registers, stepped with the group, so that the macro
  // choice does not wait for the slot arithmetic. Rows 4k to 4k + 3 are in
  // row slots 0 to 3.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (level3_start)
        level3_location[k] <= s_location(2'(k));
      else if (client_grant[CLIENT_FETCH_3] && level3_tree && level3_group[1:0] == 2'd3) begin
        if (level3_location[k][9:8] == 2'd2)
          level3_location[k] <= {2'd0, level3_location[k][7:0] + 8'd1};
        else
          level3_location[k] <= {level3_location[k][9:8] + 2'd1, level3_location[k][7:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_FETCH]) begin
      level3_active <= 1'b0;
      level3_row <= 12'd0;
      level3_entry <= 2'd0;
      level3_reserved <= '0;
    end else begin
      level3_reserved <= level3_reserved + (client_grant[CLIENT_FETCH_3] ? (RECORD_INDEX+1)'(level3_records) : '0) -
                         (level3_release ? (RECORD_INDEX+1)'(1) : '0);
      if (level3_start) begin
        level3_active <= 1'b1;
        level3_group <= 6'd0;
        level3_tree <= 1'b0;
        level3_groups <= 7'(stripe_width[level3_entry] >> 3);
        level3_chroma <= stripe_chroma[level3_entry];
        level3_first_row <= level3_local == 12'd0;
        level3_last_row <= stripe_complete[level3_entry] && level3_local + 12'd4 == stripe_rows[level3_entry];
      end else if (level3_active) begin
        // The stripe's height may become known after an early start
        level3_last_row <= stripe_complete[level3_entry] && level3_local + 12'd4 == stripe_rows[level3_entry];
      end
      if (client_grant[CLIENT_FETCH_3]) begin
        level3_tree <= !level3_tree;
        if (level3_tree) begin
          level3_group <= level3_group + 6'd1;
          if (level3_last_group) begin
            level3_active <= 1'b0;
            level3_row <= level3_row + 12'd1;
            if (level3_last_row)
              level3_entry <= level3_entry + 2'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // VERTICAL LATTICE
  // ==========================================================================
  // A group is fetched in one grant cycle (states and the pending row, or for
  // level 3 the states and two S words), its data is registered four cycles
  // later and its four columns enter the lattice in the next four cycles.
  // Fetches are four cycles apart, so the fourth column leaves the lattice in a
  // slot cycle, 31 cycles after the fetch. Its states wait three cycles in the
  // retire register and are written back 34 cycles after the fetch, in the
  // grant cycle between two fetches. Fetches take only every other grant cycle,
  // the same ones at all times, so no fetch ever meets a write-back. A fetch
  // free to move by one grant cycle would meet the write-backs of the fetches
  // before it, and each such loss moves the next fetch again, so a full job
  // queue could hold the input for tens of cycles.
  //
  // Level-2 rows need every fourth cycle of the lattice. Level 3 fetches only
  // while the input is in rows 4k and 4k + 1, or is not flowing: a level-3 group
  // between two level-2 groups would cost an input cycle for every group.
  logic        fetch_skip;
  logic        fetch_want;
  logic        fetch_want_3;
  logic        fetch_go;
  logic [1:0]  fetch_wait;
  logic        fetch_busy;
  logic        fetch_return;
  logic        fetch_level;
  logic [63:0] fetch_p;
  logic [6:0]  fetch_group;
  logic        fetch_tree;
  logic        fetch_clear;
  logic        fetch_chroma;
  logic [3:0]  fetch_sslot;
  logic [2:0]  fetch_zslot;
  logic        fetch_last;
  logic [1:0]  fetch_p_macro;
  logic [1:0]  fetch_q_macro;

  logic        step_active;
  logic [1:0]  step_lane;
  logic [1:0][3:0] step_lane_replica;   // one-hot copies: p and q, states
  logic [15:0] step_p [4];
  logic [15:0] step_q [4];
  logic [67:0] step_states [4];
  logic        step_level;
  logic [6:0]  step_group;
  logic        step_tree;
  logic        step_clear;
  logic        step_chroma;
  logic [3:0]  step_sslot;
  logic [2:0]  step_zslot;
  logic        step_last;

  // Bit 16 of the level-3 states, one coarse-1 word per 16 columns and tree
  logic [63:0] bits_read [2];

  // The lattice is free for the next grant once the wait ends in the slot cycle.
  logic fetch_free;
  assign fetch_free = !fetch_busy || fetch_wait == 2'd0;
  // A job pushed in the slot cycle is at the head by the grant.
  assign fetch_want = !fetch_skip && fetch_free && (job_count != 2'd0 || job_push);
  logic level2_quiet;
  assign level2_quiet = !input_next_row[1] || !lowpass_valid || !lowpass_ready;
  assign fetch_want_3 = !fetch_skip && fetch_free && job_count == 2'd0 && !job_push && level3_active && level3_credit &&
                        level2_quiet && (!level3_tree || level3_words_ready);
  assign fetch_go = client_grant[CLIENT_FETCH] || client_grant[CLIENT_FETCH_3];
  assign walks_yield = level3_priority && !fetch_skip;
  assign job_pop = client_grant[CLIENT_FETCH];

  logic [MACROS-1:0] fetch_mask;
  logic [MACROS-1:0] fetch_mask_3;
  logic fetch_macro;
  assign fetch_macro = (job_count != 2'd0) ? job_group[job_head][0] : lowpass_column[2];
  assign fetch_mask = {2'b01, 4'b0000, fetch_macro, !fetch_macro};
  assign fetch_mask_3 = {level3_group[1:0] == 2'd0, 1'b0,
                         6'b000100 | 6'(6'b001000 << level3_q_location[9:8]) |
                         6'(6'b001000 << level3_p_location[9:8])};

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_FETCH]) begin
      fetch_skip <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_wait <= 2'd0;
      fetch_return <= 1'b0;
      step_active <= 1'b0;
      step_lane <= 2'd0;
    end else begin
      if (decide)
        fetch_skip <= !fetch_skip;
      if (fetch_go) begin
        fetch_busy <= 1'b1;
        fetch_wait <= 2'd2;
      end else if (fetch_busy) begin
        fetch_wait <= fetch_wait - 2'd1;
        if (fetch_wait == 2'd0)
          fetch_busy <= 1'b0;
      end
      fetch_return <= fetch_busy && fetch_wait == 2'd0;
      if (fetch_return) begin
        step_active <= 1'b1;
        step_lane <= 2'd0;
      end else if (step_active) begin
        step_lane <= step_lane + 2'd1;
        if (step_lane == 2'd3)
          step_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (client_grant[CLIENT_FETCH]) begin
      fetch_level <= 1'b0;
      fetch_p <= job_p[job_head];
      fetch_group <= job_group[job_head];
      fetch_tree <= job_tree[job_head];
      fetch_clear <= job_clear[job_head];
      fetch_chroma <= job_chroma[job_head];
      fetch_sslot <= job_sslot[job_head];
      fetch_zslot <= job_zslot[job_head];
      fetch_last <= job_last[job_head];
    end
    if (client_grant[CLIENT_FETCH_3]) begin
      fetch_level <= 1'b1;
      fetch_group <= {1'b0, level3_group};
      fetch_tree <= level3_tree;
      fetch_clear <= level3_first_row;
      fetch_chroma <= level3_chroma;
      fetch_sslot <= {2'b00, level3_first_row, level3_row[0]};
      fetch_zslot <= 3'd0;
      fetch_last <= level3_last_group;
      fetch_q_macro <= level3_q_location[9:8];
      fetch_p_macro <= level3_p_location[9:8];
    end
  end

  // Return selects
  // The fetch registers hold from the grant until after the return, so the
  // selects of the state read and the return are decoded from them in the
  // cycle after the grant. Choice 4m + g of p and q is group g of macro 3 + m,
  // choice 12 the level-2 source. Bit 16 of a state comes from the level-2
  // sign (choice 0), coarse 1 at group 0 (choice 1) or bits_read[t] at group g
  // (choice 3t + g + 1). Each pair of lanes and each state lane has its own copy.
  logic [1:0][12:0] fetch_p_select_replica;
  logic [1:0][12:0] fetch_q_select_replica;
  logic [1:0][7:0]  fetch_bit_select_replica;
  logic [3:0][2:0]  state_select_replica;

  function automatic logic macro_match(input logic [1:0] macro, input int index);
    return (index == 2) ? macro[1] : macro == 2'(index);
  endfunction

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int m = 0; m < 3; m++) begin
        for (int g = 0; g < 4; g++) begin
          fetch_p_select_replica[copy][4*m + g] <= fetch_level && macro_match(fetch_p_macro, m) && fetch_group[1:0] == 2'(g);
          fetch_q_select_replica[copy][4*m + g] <= fetch_level && macro_match(fetch_q_macro, m) && fetch_group[1:0] == 2'(g);
        end
      end
      fetch_p_select_replica[copy][12] <= !fetch_level;
      fetch_q_select_replica[copy][12] <= !fetch_level;
      fetch_bit_select_replica[copy][0] <= !fetch_level;
      fetch_bit_select_replica[copy][1] <= fetch_level && fetch_group[1:0] == 2'd0;
      for (int t = 0; t < 2; t++)
        for (int g = 1; g < 4; g++)
          fetch_bit_select_replica[copy][3*t + g + 1] <= fetch_level && fetch_tree == 1'(t) && fetch_group[1:0] == 2'(g);
    end
    for (int lane = 0; lane < 4; lane++) begin
      state_select_replica[lane][0] <= !fetch_level && !fetch_group[0];
      state_select_replica[lane][1] <= !fetch_level && fetch_group[0];
      state_select_replica[lane][2] <= fetch_level;
    end
  end

  function automatic logic [15:0] return_value(input logic [12:0] select, input logic [15:0] level2_value,
                                               input logic [767:0] read, input int lane);
    logic [15:0] value;
    value = select[12] ? level2_value : 16'd0;
    for (int m = 0; m < 3; m++)
      for (int g = 0; g < 4; g++)
        value = value | (select[4*m + g] ? read[256*m + 64*g + 16*lane +: 16] : 16'd0);
    return value;
  endfunction

  // State word of a fetch
  logic [255:0] state_read;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      state_read[64*lane +: 64] <= (state_select_replica[lane][0] ? delay_read_data[64*lane +: 64] : 64'd0) |
                                   (state_select_replica[lane][1] ? delay_read_data[256 + 64*lane +: 64] : 64'd0) |
                                   (state_select_replica[lane][2] ? delay_read_data[512 + 64*lane +: 64] : 64'd0);
  end

  // Read returns: states, the pending row and the new row, or two S rows
  // A fetch in the cycle of a return changes the fetch registers only after it.
  logic [3:0] state_high [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < 4; s++) begin
        state_high[lane][s] = (fetch_bit_select_replica[lane / 2][0] && state_read[64*lane + 16*s + 15]) ||
                              (fetch_bit_select_replica[lane / 2][1] && coarse1_read[4*lane + s]);
        for (int t = 0; t < 2; t++)
          for (int g = 1; g < 4; g++)
            state_high[lane][s] = state_high[lane][s] ||
                                  (fetch_bit_select_replica[lane / 2][3*t + g + 1] && bits_read[t][16*g + 4*lane + s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_return) begin
      for (int lane = 0; lane < 4; lane++) begin
        step_p[lane] <= return_value(fetch_p_select_replica[lane / 2], fetch_p[16*lane +: 16], delay_read, lane);
        step_q[lane] <= return_value(fetch_q_select_replica[lane / 2], coarse0_read[16*lane +: 16], delay_read, lane);
        for (int s = 0; s < 4; s++)
          step_states[lane][17*s +: 17] <= {state_high[lane][s], state_read[64*lane + 16*s +: 16]};
      end
      if (fetch_level && fetch_group[1:0] == 2'd0)
        bits_read[fetch_tree] <= coarse1_read;
      step_level <= fetch_level;
      step_group <= fetch_group;
      step_tree <= fetch_tree;
      step_clear <= fetch_clear;
      step_chroma <= fetch_chroma;
      step_sslot <= fetch_sslot;
      step_zslot <= fetch_zslot;
      step_last <= fetch_last;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_lane_copy
    always_ff @(posedge clk) begin
      if (reset_replica[RESET_FETCH] || fetch_return)
        step_lane_replica[copy] <= 4'd1;
      else if (step_active)
        step_lane_replica[copy] <= {step_lane_replica[copy][2:0], step_lane_replica[copy][3]};
    end
  end

  // Column of the current lane
  logic [15:0] lane_p;
  logic [15:0] lane_q;
  logic [67:0] lane_states;

  always_comb begin
    lane_p = '0;
    lane_q = '0;
    lane_states = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_p = lane_p | (step_lane_replica[0][lane] ? step_p[lane] : 16'd0);
      lane_q = lane_q | (step_lane_replica[0][lane] ? step_q[lane] : 16'd0);
      lane_states = lane_states | (step_lane_replica[1][lane] ? step_states[lane] : 68'd0);
    end
  end

  // S[4i][4j] of each level-3 position waits for its magnitudes
  localparam int SIGNALS_3 = 16;
  logic [15:0] signal_queue [SIGNALS_3];
  logic [3:0]  signal_head;
  logic [3:0]  signal_tail;
  logic [4:0]  signal_count;
  logic        signal_push;
  logic        signal_pop;

  assign signal_push = step_active && step_level && !step_tree &&
                       (step_chroma ? (!step_group[0] && !step_lane[1]) : step_lane == 2'd0);

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_VERTICAL]) begin
      signal_head <= 4'd0;
      signal_tail <= 4'd0;
      signal_count <= 5'd0;
    end else begin
      if (signal_push)
        signal_tail <= signal_tail + 4'd1;
      if (signal_pop)
        signal_head <= signal_head + 4'd1;
      signal_count <= signal_count + (signal_push ? 5'd1 : 5'd0) - (signal_pop ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (signal_push)
      signal_queue[signal_tail] <= lane_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_VERTICAL]) begin
      assert (!(signal_push && signal_count == 5'(SIGNALS_3)));
      assert (!(signal_pop && signal_count == 5'd0));
    end
  end

  // Group information waits beside the lattice
  // The lattice holds up to seven groups: a group enters 26 cycles before its
  // fourth column leaves, and groups are four cycles apart.
  localparam int GROUP_INFO = 1 + 7 + 1 + 1 + 4 + 3 + 1;
  localparam int INFOS = 8;
  logic [GROUP_INFO-1:0] info_queue [INFOS];
  logic [2:0]            info_head;
  logic [2:0]            info_tail;

  logic        vertical_out_valid;
  logic [19:0] vertical_out_low;
  logic [19:0] vertical_out_high;
  logic [67:0] vertical_out_states;
  logic [1:0]  vertical_out_lane;

  logic        info_level;
  logic [6:0]  info_group;
  logic        info_tree;
  logic        info_chroma;
  logic [3:0]  info_sslot;
  logic [2:0]  info_zslot;
  logic        info_last;
  assign {info_level, info_group, info_tree, info_chroma, info_sslot, info_zslot, info_last} = info_queue[info_head];

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_VERTICAL]) begin
      info_head <= 3'd0;
      info_tail <= 3'd0;
    end else begin
      if (step_active && step_lane == 2'd0)
        info_tail <= info_tail + 3'd1;
      if (vertical_out_valid && vertical_out_lane == 2'd3)
        info_head <= info_head + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step_active && step_lane == 2'd0)
      info_queue[info_tail] <= {step_level, step_group, step_tree, step_chroma, step_sslot, step_zslot, step_last};
  end

  // The vertical lattice's outputs are not needed a cycle early
  /* verilator lint_off PINCONNECTEMPTY */
  uele_lattice #(
    .LOCAL_STATE   (0),
    .SEQUENCE_BITS (1),
    .STATE_BITS    (17),
    .TAG_BITS      (2)
  ) u_vertical (
    .clk         (clk),
    .reset       (reset_replica[RESET_VERTICAL]),
    .in_valid    (step_active),
    .in_p        (20'(signed'(lane_p))),
    .in_q        (20'(signed'(lane_q))),
    .in_tree     (step_tree),
    .in_sequence (1'b0),
    .in_clear    (step_clear),
    .in_states   (lane_states),
    .in_tag      (step_lane),
    .out_valid   (vertical_out_valid),
    .out_low     (vertical_out_low),
    .out_high    (vertical_out_high),
    .out_states  (vertical_out_states),
    .out_tag     (vertical_out_lane),
    .next_valid  (),
    .next_tag    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // State write-back
  // Level 2 writes a word of macro 0 or 1. Level 3 writes the low 16 bits to
  // macro 2 and collects bit 16 of four groups before writing it to coarse 1,
  // which it does in the same slot as the fourth group's word. The retire
  // register holds a group's states from its fourth column until its slot,
  // while the next group's columns leave the lattice.
  logic [67:0]  writeback [3];
  logic [255:0] retire_complement;
  logic [15:0]  retire_bits;
  logic         retire_level;
  logic         retire_tree;
  logic [6:0]   retire_group;
  logic         retire_last;
  logic [2:0]   retire_wait;
  logic         retire_load;
  logic [63:0]  bits_collect [2];
  logic [63:0]  bits_write_word;
  logic         writeback_now;

  assign retire_load = vertical_out_valid && vertical_out_lane == 2'd3;

  always_ff @(posedge clk) begin
    if (vertical_out_valid && vertical_out_lane != 2'd3)
      writeback[vertical_out_lane] <= vertical_out_states;
  end

  always_ff @(posedge clk) begin
    if (retire_load) begin
      for (int s = 0; s < 4; s++) begin
        for (int lane = 0; lane < 3; lane++) begin
          retire_complement[64*lane + 16*s +: 16] <= ~writeback[lane][17*s +: 16];
          retire_bits[4*lane + s] <= writeback[lane][17*s + 16];
        end
        retire_complement[192 + 16*s +: 16] <= ~vertical_out_states[17*s +: 16];
        retire_bits[12 + s] <= vertical_out_states[17*s + 16];
      end
      retire_level <= info_level;
      retire_tree <= info_tree;
      retire_group <= info_group;
      retire_last <= info_last;
    end
  end

  // Constant slices, as for the macro addresses below
  always_comb begin
    bits_write_word = bits_collect[retire_tree];
    for (int k = 0; k < 4; k++) begin
      if (retire_group[1:0] == 2'(k))
        bits_write_word[16*k +: 16] = retire_bits;
    end
  end

  logic              state_write_request;
  logic [MACROS-1:0] state_write_mask;
  logic              state_write_bits;
  assign state_write_request = retire_wait[2];
  assign state_write_bits = retire_level && (retire_group[1:0] == 2'd3 || retire_last);
  assign state_write_mask = retire_level ? {state_write_bits, 7'b000_0100} : {6'd0, retire_group[0], !retire_group[0]};

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_GRANT]) begin
      retire_wait <= 3'd0;
      writeback_now <= 1'b0;
    end else begin
      retire_wait <= {retire_wait[1:0], retire_load};
      writeback_now <= client_grant[CLIENT_STATE_WRITE];
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_now && retire_level)
      bits_collect[retire_tree] <= bits_write_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_GRANT] && state_write_request) begin
      assert (decide && client_grant[CLIENT_STATE_WRITE]);
    end
    if (!reset_replica[RESET_GRANT] && engine_slot && client_request[CLIENT_STATE_WRITE]) begin
      assert (fetch_skip);
    end
    if (!reset_replica[RESET_GRANT]) begin
      assert (!(retire_load && retire_wait[1:0] != 2'd0));
    end
  end

  // ==========================================================================
  // HORIZONTAL LATTICE
  // ==========================================================================
  // Each column out of the vertical lattice gives a VL and a VH value. Columns
  // 4k and 4k + 1 of a component wait as q; columns 4k + 2 and 4k + 3 make one
  // horizontal step per band.
  typedef struct packed {
    logic       level;
    logic       component;
    logic       vtree;
    logic       htree;
    logic       band;
    logic [6:0] step;
    logic       chroma;
    logic [3:0] sslot;
    logic [2:0] zslot;
    logic       last;
  } step_tag_t;

  localparam int STEP_TAG = $bits(step_tag_t);

  logic        column_valid;
  logic [16:0] column_low;
  logic [16:0] column_high;
  // Registers that pass a value on to another register hold its complement,
  // so that the inverted flop output needs no inverter. So do the collected
  // tree values, the level-3 record queue and the copies of walk records.
  logic [16:0] column_low_complement;
  logic [16:0] column_high_complement;
  logic [8:0]  column_index;
  logic        column_level;
  logic        column_tree;
  logic        column_chroma;
  logic [3:0]  column_sslot;
  logic [2:0]  column_zslot;
  logic        column_last;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_HORIZONTAL])
      column_valid <= 1'b0;
    else
      column_valid <= vertical_out_valid;
  end

  always_ff @(posedge clk) begin
    column_low_complement <= ~vertical_out_low[16:0];
    column_high_complement <= ~vertical_out_high[16:0];
    column_index <= {info_group, vertical_out_lane};
    column_level <= info_level;
    column_tree <= info_tree;
    column_chroma <= info_chroma;
    column_sslot <= info_sslot;
    column_zslot <= info_zslot;
    column_last <= info_last && vertical_out_lane == 2'd3;
  end

  // Waiting pair of the column, one-hot, and whether it is column 4k + 2 or
  // 4k + 3 of its component
  logic [11:0] column_pair_select;
  logic        column_second;
  logic        info_component;
  logic        info_within;
  logic [3:0]  info_pair;

  assign info_component = info_chroma && vertical_out_lane[0];
  assign info_within = info_chroma ? vertical_out_lane[1] : vertical_out_lane[0];
  assign info_pair = info_level ? 4'd4 + {1'b0, info_component, info_tree, info_within} :
                                  {2'b00, info_component, info_within};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++)
      column_pair_select[k] <= info_pair == 4'(k);
    column_second <= info_chroma ? info_group[0] : vertical_out_lane[1];
  end

  assign column_low = ~column_low_complement;
  assign column_high = ~column_high_complement;

  logic       column_component;
  logic       column_htree;
  logic [6:0] column_step;
  assign column_component = column_chroma & column_index[0];
  assign column_htree = column_chroma ? column_index[1] : column_index[0];
  assign column_step = column_chroma ? {1'b0, column_index[8:3]} : column_index[8:2];

  logic [16:0] waiting_q [24];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      if (column_valid && !column_second && column_pair_select[k]) begin
        waiting_q[2*k] <= column_low;
        waiting_q[2*k + 1] <= column_high;
      end
    end
  end

  logic [16:0] waiting_low;
  logic [16:0] waiting_high;

  always_comb begin
    waiting_low = '0;
    waiting_high = '0;
    for (int k = 0; k < 12; k++) begin
      waiting_low = waiting_low | (column_pair_select[k] ? waiting_q[2*k] : 17'd0);
      waiting_high = waiting_high | (column_pair_select[k] ? waiting_q[2*k + 1] : 17'd0);
    end
  end

  // Step queue
  localparam int STEPS = 16;
  logic [16:0] queue_p [STEPS];
  logic [16:0] queue_q [STEPS];
  step_tag_t   queue_tag [STEPS/2];      // one per pair, band 0 then band 1
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  step_tag_t   push_tag;

  assign queue_push = column_valid && column_second;
  assign queue_pop = queue_count != 5'd0;
  always_comb begin
    push_tag.level = column_level;
    push_tag.component = column_component;
    push_tag.vtree = column_tree;
    push_tag.htree = column_htree;
    push_tag.band = 1'b0;
    push_tag.step = column_step;
    push_tag.chroma = column_chroma;
    push_tag.sslot = column_sslot;
    push_tag.zslot = column_zslot;
    push_tag.last = column_last;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_HORIZONTAL]) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 4'd2;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + (queue_push ? 5'd2 : 5'd0) - (queue_pop ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_p[queue_tail] <= column_low;
      queue_q[queue_tail] <= waiting_low;
      queue_tag[queue_tail[3:1]] <= push_tag;
      queue_p[queue_tail + 4'd1] <= column_high;
      queue_q[queue_tail + 4'd1] <= waiting_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_HORIZONTAL]) begin
      assert (!(queue_push && queue_count > 5'(STEPS - 2)));
    end
  end

  // The pair's two steps share a tag; pairs start at even entries.
  step_tag_t head_tag;
  always_comb begin
    head_tag = queue_tag[queue_head[3:1]];
    head_tag.band = queue_head[0];
  end

  logic                horizontal_valid;
  logic [19:0]         horizontal_low;
  logic [19:0]         horizontal_high;
  logic [STEP_TAG-1:0] horizontal_tag;
  logic                horizontal_next_valid;
  logic [STEP_TAG-1:0] horizontal_next_tag;
  // The step and chroma fields are read only from the next tag
  /* verilator lint_off UNUSEDSIGNAL */
  step_tag_t           out;
  // The slot field is read only from the output tag
  step_tag_t           next_out;
  /* verilator lint_on UNUSEDSIGNAL */
  // Carry-mode state port is not used in local mode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [67:0]         horizontal_states;
  /* verilator lint_on UNUSEDSIGNAL */

  assign out = step_tag_t'(horizontal_tag);
  assign next_out = step_tag_t'(horizontal_next_tag);

  uele_lattice #(
    .LOCAL_STATE   (1),
    .SEQUENCE_BITS (5),
    .SEQUENCES     (24),
    .STATE_BITS    (17),
    .TAG_BITS      (STEP_TAG)
  ) u_horizontal (
    .clk         (clk),
    .reset       (reset_replica[RESET_HORIZONTAL]),
    .in_valid    (queue_pop),
    .in_p        (20'(signed'(queue_p[queue_head]))),
    .in_q        (20'(signed'(queue_q[queue_head]))),
    .in_tree     (head_tag.htree),
    .in_sequence (sequence_number(head_tag.level, head_tag.component, head_tag.vtree, head_tag.htree, head_tag.band)),
    .in_clear    (head_tag.step == 7'd0),
    .in_states   ('0),
    .in_tag      (STEP_TAG'(head_tag)),
    .out_valid   (horizontal_valid),
    .out_low     (horizontal_low),
    .out_high    (horizontal_high),
    .out_states  (horizontal_states),
    .out_tag     (horizontal_tag),
    .next_valid  (horizontal_next_valid),
    .next_tag    (horizontal_next_tag)
  );

  // Output controls of the next cycle
  // The pack inputs and record flags are decoded from the lattice register
  // before its output, so that the pack requests and the macro arbitration
  // start at flops.
  logic       s_in_valid_next;
  logic       level2_even_next;
  logic       level2_odd_next;
  logic       level3_complete_next;
  logic [6:0] record_position_next;
  logic       s_in_valid;
  logic       s_first_next;
  logic       s_first;
  logic [9:0] s_base_next;
  logic [9:0] s_base;
  logic       level2_even;
  logic       level2_odd;
  logic       level3_complete;
  logic [6:0] record_position;

  assign s_in_valid_next = horizontal_next_valid && !next_out.level && !next_out.band;
  assign level2_even_next = horizontal_next_valid && !next_out.level && next_out.band && next_out.htree && !next_out.vtree;
  assign level2_odd_next = horizontal_next_valid && !next_out.level && next_out.band && next_out.htree && next_out.vtree;
  assign level3_complete_next = horizontal_next_valid && next_out.level && next_out.band && next_out.htree && next_out.vtree;
  assign record_position_next = next_out.chroma ? {next_out.step[5:0], next_out.component} : next_out.step;
  assign s_first_next = next_out.step == 7'd0 && !next_out.htree && !next_out.component;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_HORIZONTAL]) begin
      s_in_valid <= 1'b0;
      level2_even <= 1'b0;
      level2_odd <= 1'b0;
      level3_complete <= 1'b0;
    end else begin
      s_in_valid <= s_in_valid_next;
      level2_even <= level2_even_next;
      level2_odd <= level2_odd_next;
      level3_complete <= level3_complete_next;
    end
  end

  always_ff @(posedge clk) begin
    s_first <= s_first_next;
    record_position <= record_position_next;
  end

  // ==========================================================================
  // LEVEL-2 OUTPUTS
  // ==========================================================================
  // S rows
  // S values of a row leave at most every other cycle, so the row slot counted
  // at a row's last value is in s_base before the next row's first value.
  logic         s_request;
  logic [1:0]   s_macro;
  logic [1:0]   s_grant_macro;
  logic [7:0]   s_address;
  logic [255:0] s_word;
  logic         s_row_done;
  logic         s_empty;
  logic [1:0]   s_slot;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_S])
      s_slot <= 2'd0;
    else if (s_in_valid && out.last)
      s_slot <= s_slot + 2'd1;
  end

  assign s_base_next = s_location(s_slot);

  always_ff @(posedge clk) begin
    s_base <= s_base_next;
  end

  // Words of the row in progress, counted at their grants. The count of a
  // row ends with its row_done, two cycles after its last grant.
  always_ff @(posedge clk) begin
    if (reset_replica[RESET_S])
      s_words_written <= 5'd0;
    else if (s_row_done)
      s_words_written <= client_grant[CLIENT_S_WRITE] ? 5'd1 : 5'd0;
    else if (client_grant[CLIENT_S_WRITE])
      s_words_written <= s_words_written + 5'd1;
  end

  // Only the m2' pack's write takes its urgency, and S rows carry no user bits
  /* verilator lint_off PINCONNECTEMPTY */
  uele_engine_pack #(
    .UNIT (16), .RECORD (16), .WORD (256), .PACK (320), .MACROS (3), .USER (1)
  ) u_s_pack (
    .clk             (clk),
    .reset           (reset_replica[RESET_S]),
    .in_valid        (s_in_valid),
    .in_valid_next   (s_in_valid_next),
    .in_record       (horizontal_low[15:0]),
    .in_first        (s_first),
    .in_first_next   (s_first_next),
    .in_last         (out.last),
    .in_last_next    (next_out.last),
    .in_macro        (s_base[9:8]),
    .in_macro_next   (s_base_next[9:8]),
    .in_address      (s_base[7:0]),
    .in_user         (1'b0),
    .request         (s_request),
    .urgent          (),
    .request_macro   (s_macro),
    .grant_macro     (s_grant_macro),
    .request_address (s_address),
    .word            (s_word),
    .grant           (client_grant[CLIENT_S_WRITE]),
    .row_done        (s_row_done),
    .row_user        (),
    .empty           (s_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Signal bins, one cycle behind the S values
  // The pack holds eight bins beyond a word, which leaves at least 16 cycles
  // for the word's grant.
  logic         bins_in_valid;
  logic [5:0]   bins_in_record;
  logic         bins_in_first;
  logic         bins_in_last;
  logic [9:0]   bins_base_next;
  logic [9:0]   bins_base;
  logic         bins_request;
  logic [1:0]   bins_macro;
  logic [1:0]   bins_grant_macro;
  logic [7:0]   bins_address;
  logic [239:0] bins_word;
  logic         bins_empty;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_S])
      bins_in_valid <= 1'b0;
    else
      bins_in_valid <= s_in_valid;
  end

  assign bins_base_next = bins_location(out.sslot);

  always_ff @(posedge clk) begin
    bins_in_record <= signal_bin(horizontal_low[15:0]);
    bins_in_first <= s_first;
    bins_in_last <= out.last;
    bins_base <= bins_base_next;
  end

  // Bins rows end with their S rows, which are counted, so those outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  uele_engine_pack #(
    .UNIT (6), .RECORD (6), .WORD (240), .PACK (288), .MACROS (3), .USER (1)
  ) u_bins_pack (
    .clk             (clk),
    .reset           (reset_replica[RESET_S]),
    .in_valid        (bins_in_valid),
    .in_valid_next   (s_in_valid),
    .in_record       (bins_in_record),
    .in_first        (bins_in_first),
    .in_first_next   (s_first),
    .in_last         (bins_in_last),
    .in_last_next    (out.last),
    .in_macro        (bins_base[9:8]),
    .in_macro_next   (bins_base_next[9:8]),
    .in_address      (bins_base[7:0]),
    .in_user         (1'b0),
    .request         (bins_request),
    .urgent          (),
    .request_macro   (bins_macro),
    .grant_macro     (bins_grant_macro),
    .request_address (bins_address),
    .word            (bins_word),
    .grant           (client_grant[CLIENT_BINS_WRITE]),
    .row_done        (),
    .row_user        (),
    .empty           (bins_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Tree values of a z2 position: band 0 from VL high, bands 1 and 2 from VH
  logic [15:0] collect_complement [2][3][2]; // component, band, tree
  logic [15:0] record_first [3];             // a or c
  logic [15:0] record_second [3];            // b or d

  always_ff @(posedge clk) begin
    if (horizontal_valid && !out.level) begin
      if (!out.band) begin
        collect_complement[out.component][0][out.htree] <= ~horizontal_high[15:0];
      end else begin
        collect_complement[out.component][1][out.htree] <= ~horizontal_low[15:0];
        collect_complement[out.component][2][out.htree] <= ~horizontal_high[15:0];
      end
    end
  end

  always_comb begin
    record_first[0] = ~collect_complement[out.component][0][0];
    record_second[0] = ~collect_complement[out.component][0][1];
    record_first[1] = ~collect_complement[out.component][1][0];
    record_second[1] = horizontal_low[15:0];
    record_first[2] = ~collect_complement[out.component][2][0];
    record_second[2] = horizontal_high[15:0];
  end

  logic [95:0] tree_record;
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      tree_record[32*band +: 16] = record_first[band];
      tree_record[32*band + 16 +: 16] = record_second[band];
    end
  end

  // Odd rows: c and d wait for a and b from the z2 slot
  // c and d are level-2 band values, kept in 16 bits like a and b.
  localparam int CD = 1 + 7 + 3 + 1 + 96;
  localparam int CDS = 4;
  logic [CD-1:0] cd_queue [CDS];
  logic [1:0]    cd_head;
  logic [1:0]    cd_issue;
  logic [1:0]    cd_tail;
  logic [2:0]    cd_count;
  logic [1:0]    cd_in_flight;
  logic          cd_push;
  logic          cd_return;
  logic [3:0]    cd_return_pipe;
  logic [95:0]   cd_push_values;

  assign cd_push = level2_odd;
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      cd_push_values[32*band +: 16] = record_first[band];
      cd_push_values[32*band + 16 +: 16] = record_second[band];
    end
  end

  logic          cd_issue_level;
  logic [6:0]    cd_issue_position;
  logic [2:0]    cd_issue_zslot;
  assign {cd_issue_level, cd_issue_position, cd_issue_zslot} = cd_queue[cd_issue][CD-1 -: 11];

  logic record_read_request;
  assign record_read_request = (cd_count != {1'b0, cd_in_flight} || cd_push) && cd_in_flight != 2'd3;

  logic [7:0] record_read_address;
  assign record_read_address = {1'b0, cd_issue_zslot, cd_issue_position[6:3]};

  assign cd_return = cd_return_pipe[3];

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_RECORDS]) begin
      cd_head <= 2'd0;
      cd_issue <= 2'd0;
      cd_tail <= 2'd0;
      cd_count <= 3'd0;
      cd_in_flight <= 2'd0;
      cd_return_pipe <= 4'd0;
    end else begin
      cd_return_pipe <= {cd_return_pipe[2:0], client_grant[CLIENT_RECORD_READ]};
      if (cd_push)
        cd_tail <= cd_tail + 2'd1;
      if (client_grant[CLIENT_RECORD_READ])
        cd_issue <= cd_issue + 2'd1;
      if (cd_return)
        cd_head <= cd_head + 2'd1;
      cd_count <= cd_count + (cd_push ? 3'd1 : 3'd0) - (cd_return ? 3'd1 : 3'd0);
      cd_in_flight <= cd_in_flight + (client_grant[CLIENT_RECORD_READ] ? 2'd1 : 2'd0) - (cd_return ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (cd_push)
      cd_queue[cd_tail] <= {1'b0, record_position, out.zslot, out.last, cd_push_values};
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_RECORDS]) begin
      assert (!(cd_push && cd_count == 3'(CDS)));
    end
  end

  // ==========================================================================
  // LEVEL-3 OUTPUTS
  // ==========================================================================
  // Trees a and b of level 3 are interleaved per group, so a and b (vertical
  // tree a) meet c and d (vertical tree b) here.
  logic [16:0] level3_complement [2][2][3][2];  // component, vertical tree, band, horizontal tree
  logic [50:0] level3_a;
  logic [50:0] level3_b;
  logic [50:0] level3_c;
  logic [50:0] level3_d;

  always_ff @(posedge clk) begin
    if (horizontal_valid && out.level) begin
      if (!out.band) begin
        level3_complement[out.component][out.vtree][0][out.htree] <= ~horizontal_high[16:0];
      end else begin
        level3_complement[out.component][out.vtree][1][out.htree] <= ~horizontal_low[16:0];
        level3_complement[out.component][out.vtree][2][out.htree] <= ~horizontal_high[16:0];
      end
    end
  end

  always_comb begin
    for (int band = 0; band < 3; band++) begin
      level3_a[17*band +: 17] = ~level3_complement[out.component][0][band][0];
      level3_b[17*band +: 17] = ~level3_complement[out.component][0][band][1];
      level3_c[17*band +: 17] = ~level3_complement[out.component][1][band][0];
    end
    level3_d[0 +: 17] = ~level3_complement[out.component][1][0][1];
    level3_d[17 +: 17] = horizontal_low[16:0];
    level3_d[34 +: 17] = horizontal_high[16:0];
  end

  // Level-3 records wait here while level-2 records return from the macros.
  // The magnitude unit takes two cycles a record, so a held record also keeps
  // clear of the cycles next to a return. In odd chroma rows the returns can keep
  // the unit busy in every cycle, so the hold has room for every record that the
  // level-3 fetch's credit lets into the lattice.
  localparam int HOLD = 4 * 51 + 11;
  logic [HOLD-1:0] hold_entry [RECORDS_3];
  logic [HOLD-1:0] hold_head;
  logic [RECORD_INDEX-1:0] hold_write;
  logic [RECORDS_3-1:0] hold_read_select;    // one-hot read pointer
  logic [RECORD_INDEX:0] hold_count;
  logic [RECORD_INDEX:0] hold_kept;
  logic        hold_valid;
  logic [50:0] hold_a;
  logic [50:0] hold_b;
  logic [50:0] hold_c;
  logic [50:0] hold_d;
  logic [10:0] hold_tag;                     // below the level-3 flag, which is always set
  logic        hold_issue;
  logic        magnitude_taken;

  assign hold_issue = hold_valid && !cd_return && !cd_return_pipe[2] && !magnitude_taken;
  assign hold_kept = hold_count - (hold_issue ? (RECORD_INDEX+1)'(1) : '0);
  assign {hold_a, hold_b, hold_c, hold_d, hold_tag} = hold_head;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_RECORDS])
      magnitude_taken <= 1'b0;
    else
      magnitude_taken <= cd_return || hold_issue;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_RECORDS]) begin
      hold_count <= '0;
      hold_valid <= 1'b0;
      hold_write <= '0;
      hold_read_select <= RECORDS_3'(1);
    end else begin
      hold_count <= hold_kept + (level3_complete ? (RECORD_INDEX+1)'(1) : '0);
      hold_valid <= hold_kept != '0 || level3_complete;
      if (level3_complete)
        hold_write <= hold_write == RECORD_INDEX'(RECORDS_3 - 1) ? '0 : hold_write + 1'b1;
      if (hold_issue)
        hold_read_select <= {hold_read_select[RECORDS_3-2:0], hold_read_select[RECORDS_3-1]};
    end
  end

  // Write in place
  always_ff @(posedge clk) begin
    if (level3_complete)
      hold_entry[hold_write] <= {level3_a, level3_b, level3_c, level3_d,
                                 record_position, 1'b0, out.sslot[1:0], out.last};
  end

  // Head at the read pointer
  always_comb begin
    hold_head = '0;
    for (int entry = 0; entry < RECORDS_3; entry++)
      hold_head = hold_head | (hold_read_select[entry] ? hold_entry[entry] : '0);
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_RECORDS]) begin
      assert (!(level3_complete && hold_kept == (RECORD_INDEX+1)'(RECORDS_3)));
      assert (hold_count <= level3_reserved);
    end
  end

  // ==========================================================================
  // MAGNITUDES
  // ==========================================================================
  logic [50:0]   magnitude_a;
  logic [50:0]   magnitude_b;
  logic [50:0]   magnitude_c;
  logic [50:0]   magnitude_d;
  logic [11:0]   magnitude_in_tag;
  logic          magnitude_valid;
  logic [107:0]  magnitude_out;
  // The z2 slot bits are read only from the next tag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]   magnitude_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          magnitude_next_valid;
  logic [11:0]   magnitude_next_tag;

  // Input selects of the next cycle
  // A record read returns four cycles after its grant, and returns are at
  // least two cycles apart, so the head entry and the position of its a and b
  // in the read words are known a cycle ahead. The selects are one-hot: the
  // record at 96 k of the three read words for position k, the head entry of
  // the c and d queue, and the held level-3 record when no record returns.
  // Each band value of a, b, c and d has its own copy.
  logic [2:0]           cd_head_position;
  logic [1:0][7:0]      record_select_replica;
  logic [1:0][CDS-1:0]  cd_select_replica;
  logic [3:0]           hold_select_replica;

  assign cd_head_position = cd_queue[cd_head][CD-6 -: 3];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int k = 0; k < 8; k++)
        record_select_replica[copy][k] <= cd_return_pipe[2] && cd_head_position == 3'(k);
      for (int entry = 0; entry < CDS; entry++)
        cd_select_replica[copy][entry] <= cd_return_pipe[2] && cd_head == 2'(entry);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hold_copy
    always_ff @(posedge clk) begin
      hold_select_replica[k] <= !cd_return_pipe[2];
    end
  end

  logic [95:0]  ab_record;
  logic [95:0]  cd_values;
  logic [10:0]  cd_tag;

  always_comb begin
    ab_record = '0;
    cd_values = '0;
    cd_tag = '0;
    for (int band = 0; band < 3; band++) begin
      for (int k = 0; k < 8; k++) begin
        ab_record[32*band +: 16] = ab_record[32*band +: 16] |
                                   (record_select_replica[0][k] ? delay_read[96*k + 32*band +: 16] : 16'd0);
        ab_record[32*band + 16 +: 16] = ab_record[32*band + 16 +: 16] |
                                        (record_select_replica[1][k] ? delay_read[96*k + 32*band + 16 +: 16] : 16'd0);
      end
      for (int entry = 0; entry < CDS; entry++) begin
        cd_values[32*band +: 16] = cd_values[32*band +: 16] |
                                   (cd_select_replica[0][entry] ? cd_queue[entry][32*band +: 16] : 16'd0);
        cd_values[32*band + 16 +: 16] = cd_values[32*band + 16 +: 16] |
                                        (cd_select_replica[1][entry] ? cd_queue[entry][32*band + 16 +: 16] : 16'd0);
      end
    end
    for (int entry = 0; entry < CDS; entry++)
      cd_tag = cd_tag | (cd_select_replica[1][entry] ? cd_queue[entry][CD-2 -: 11] : 11'd0);
    for (int band = 0; band < 3; band++) begin
      magnitude_a[17*band +: 17] = 17'(signed'(ab_record[32*band +: 16])) | (hold_select_replica[0] ? hold_a[17*band +: 17] : 17'd0);
      magnitude_b[17*band +: 17] = 17'(signed'(ab_record[32*band + 16 +: 16])) |
                                   (hold_select_replica[1] ? hold_b[17*band +: 17] : 17'd0);
      magnitude_c[17*band +: 17] = 17'(signed'(cd_values[32*band +: 16])) | (hold_select_replica[2] ? hold_c[17*band +: 17] : 17'd0);
      magnitude_d[17*band +: 17] = 17'(signed'(cd_values[32*band + 16 +: 16])) |
                                   (hold_select_replica[3] ? hold_d[17*band +: 17] : 17'd0);
    end
    magnitude_in_tag = {1'b0, cd_tag} | (hold_select_replica[3] ? {1'b1, hold_tag} : 12'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_RECORDS]) begin
      assert (!(cd_return_pipe[2] && cd_return));
    end
  end

  uele_engine_magnitude #(.TAG (12)) u_magnitude (
    .clk           (clk),
    .reset         (reset_replica[RESET_RECORDS]),
    .in_valid      (cd_return || hold_issue),
    .in_a          (magnitude_a),
    .in_b          (magnitude_b),
    .in_c          (magnitude_c),
    .in_d          (magnitude_d),
    .in_tag        (magnitude_in_tag),
    .out_valid     (magnitude_valid),
    .out_magnitude (magnitude_out),
    .out_tag       (magnitude_tag),
    .next_valid    (magnitude_next_valid),
    .next_tag      (magnitude_next_tag)
  );

  // z2 slots: a and b on even rows, m2 in place on odd rows
  logic         z_in_valid;
  logic [95:0]  z_in_record;
  logic         z_in_first;
  logic         z_in_last;
  logic [2:0]   z_in_zslot;
  logic         z_in_odd;
  logic         z_request;
  logic [1:0]   z_macro;
  logic [1:0]   z_grant_macro;
  logic [7:0]   z_address;
  logic [255:0] z_word;
  logic         z_row_done;
  logic         z_row_odd;
  logic         z_empty;
  logic [95:0]  magnitude_record;
  logic         magnitude_level2_next;
  logic         magnitude_level2;
  logic [2:0]   magnitude_record_replica;
  logic         z_in_valid_next;
  logic         z_in_first_next;
  logic         z_in_last_next;
  logic [2:0]   z_in_zslot_next;

  // Pack inputs of the next cycle
  // Like the lattice outputs, the magnitude outputs are decoded a cycle early
  // into the z2 pack's controls, with one record select copy per 32 bits.
  assign magnitude_level2_next = magnitude_next_valid && !magnitude_next_tag[11];
  assign z_in_valid_next = magnitude_level2_next || level2_even_next;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_RECORDS]) begin
      magnitude_level2 <= 1'b0;
      magnitude_record_replica <= 3'd0;
    end else begin
      magnitude_level2 <= magnitude_level2_next;
      magnitude_record_replica <= {3{magnitude_level2_next}};
    end
  end

  always_comb begin
    if (magnitude_level2_next) begin
      z_in_first_next = magnitude_next_tag[10:4] == 7'd0;
      z_in_last_next = magnitude_next_tag[0];
      z_in_zslot_next = magnitude_next_tag[3:1];
    end else begin
      z_in_first_next = record_position_next == 7'd0;
      z_in_last_next = next_out.last;
      z_in_zslot_next = next_out.zslot;
    end
  end

  always_ff @(posedge clk) begin
    z_in_first <= z_in_first_next;
    z_in_last <= z_in_last_next;
    z_in_zslot <= z_in_zslot_next;
  end

  always_comb begin
    for (int o = 0; o < 6; o++)
      magnitude_record[16*o +: 16] = magnitude_out[18*o +: 16];
  end

  assign z_in_valid = magnitude_level2 || level2_even;
  assign z_in_odd = magnitude_level2;
  always_comb begin
    for (int part = 0; part < 3; part++)
      z_in_record[32*part +: 32] = magnitude_record_replica[part] ? magnitude_record[32*part +: 32] : tree_record[32*part +: 32];
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_Z]) begin
      assert (!(magnitude_level2 && level2_even));
    end
  end

  // The z2 write comes first and needs no urgency
  /* verilator lint_off PINCONNECTEMPTY */
  uele_engine_pack #(
    .UNIT (32), .RECORD (96), .WORD (256), .PACK (512), .MACROS (3), .USER (1)
  ) u_z_pack (
    .clk             (clk),
    .reset           (reset_replica[RESET_Z]),
    .in_valid        (z_in_valid),
    .in_valid_next   (z_in_valid_next),
    .in_record       (z_in_record),
    .in_first        (z_in_first),
    .in_first_next   (z_in_first_next),
    .in_last         (z_in_last),
    .in_last_next    (z_in_last_next),
    .in_macro        (2'd0),
    .in_macro_next   (2'd0),
    .in_address      ({1'b0, z_in_zslot, 4'd0}),
    .in_user         (z_in_odd),
    .request         (z_request),
    .urgent          (),
    .request_macro   (z_macro),
    .grant_macro     (z_grant_macro),
    .request_address (z_address),
    .word            (z_word),
    .grant           (client_grant[CLIENT_Z_WRITE]),
    .row_done        (z_row_done),
    .row_user        (z_row_odd),
    .empty           (z_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // LEVEL-3 REQUESTS
  // ==========================================================================
  // Records from the magnitude unit with S[4i][4j]; each gives six requests with
  // the magnitude as its own parent.
  logic [101:0] level3_complement_magnitudes [RECORDS_3];
  logic [15:0]  level3_signal [RECORDS_3];
  logic [6:0]   level3_position [RECORDS_3];
  logic [2:0]   level3_flags [RECORDS_3];          // first row, parity, last
  logic [RECORD_INDEX-1:0] level3_head;
  logic [RECORD_INDEX-1:0] level3_tail;
  logic [RECORD_INDEX:0]   level3_count;
  logic [RECORD_INDEX:0]   level3_count_next;
  logic                    level3_waiting;     // level3_count != 0
  logic         level3_push;
  logic [2:0]   level3_orientation;
  logic         level3_emit;
  // One-hot copies of the head and the orientation select the request values
  logic [RECORDS_3-1:0] level3_head_select;
  logic [5:0]   level3_orientation_select;
  logic [101:0] level3_push_magnitudes;

  assign level3_push = magnitude_valid && magnitude_tag[11];
  assign signal_pop = level3_push;
  assign level3_release = level3_emit && level3_orientation_select[5];

  always_comb begin
    for (int o = 0; o < 6; o++)
      level3_push_magnitudes[17*o +: 17] = magnitude_out[18*o +: 17];
  end

  assign level3_count_next = level3_count + (level3_push ? (RECORD_INDEX+1)'(1) : '0) -
                             (level3_release ? (RECORD_INDEX+1)'(1) : '0);

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_RECORDS]) begin
      level3_head <= '0;
      level3_tail <= '0;
      level3_count <= '0;
      level3_waiting <= 1'b0;
      level3_orientation <= 3'd0;
      level3_head_select <= RECORDS_3'(1);
      level3_orientation_select <= 6'd1;
    end else begin
      if (level3_push)
        level3_tail <= level3_tail == RECORD_INDEX'(RECORDS_3 - 1) ? '0 : level3_tail + 1'b1;
      if (level3_release) begin
        level3_head <= level3_head == RECORD_INDEX'(RECORDS_3 - 1) ? '0 : level3_head + 1'b1;
        level3_head_select <= {level3_head_select[RECORDS_3-2:0], level3_head_select[RECORDS_3-1]};
      end
      level3_count <= level3_count_next;
      level3_waiting <= level3_count_next != '0;
      if (level3_emit) begin
        level3_orientation <= level3_release ? 3'd0 : level3_orientation + 3'd1;
        level3_orientation_select <= level3_release ? 6'd1 : {level3_orientation_select[4:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level3_push) begin
      level3_complement_magnitudes[level3_tail] <= ~level3_push_magnitudes;
      level3_signal[level3_tail] <= signal_queue[signal_head];
      level3_position[level3_tail] <= magnitude_tag[10:4];
      level3_flags[level3_tail] <= magnitude_tag[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_RECORDS]) begin
      assert (!(level3_push && level3_count == (RECORD_INDEX+1)'(RECORDS_3)));
    end
  end

  // ==========================================================================
  // LEVEL-2 REQUESTS
  // ==========================================================================
  // z2 row z is requested once its m2 and m3' row z >> 1 are written. A unit is
  // positions 2u and 2u + 1 with their S[2i][2j]; parents stream from coarse 1
  // in record order, one record per unit in luma and two per two units in
  // chroma. The walk and the parent reader start the next row once the last
  // unit of a row holds its records and parents, while that unit is still sent,
  // so the requests of consecutive rows follow without a gap. The row's fields
  // wait in the next-row registers until the sending takes it.
  logic         request_active;
  logic [11:0]  request_row;
  logic [1:0]   request_entry;
  logic [2:0]   request_zslot;            // z2 slot of the next row to start
  logic [2:0]   request_emit_zslot;       // z2 slot of the row being requested
  logic [3:0]   request_sslot;            // bins slot of row 2z
  logic [6:0]   request_units;
  logic         request_chroma;
  logic         request_first_row;
  logic [11:0]  request_local;
  logic [11:0]  request_row_next;
  logic         request_rows_ready;       // z2 row request_row and its m3' row written
  logic         request_start;
  logic         request_started;
  logic         request_take_row;
  logic         request_unit_done;        // the last unit of the row has its records and parents
  logic         request_next_valid;
  logic [6:0]   request_next_units;
  logic         request_next_chroma;
  logic         request_next_first_row;
  logic         request_next_last_row;
  logic [2:0]   request_walk_zslot;       // z2 slot of the row the walk reads

  logic         request_walk_group;
  logic         request_walk_signal;
  logic [3:0]   request_walk_word;
  logic [9:0]   request_signal_location;
  logic [1:0]   request_signal_macro;
  logic         request_unit_valid;
  logic [191:0] request_unit_records;
  logic         request_pair_return;
  logic [23:0]  request_unit_signal;
  logic         request_unit_take;
  logic         request_walk_busy;

  logic         parent_request;
  logic [7:0]   parent_address;
  logic         parent_valid;
  logic [103:0] parent_record;
  logic         parent_take;
  logic         parent_idle;

  logic         request_loaded;
  logic [191:0] request_records;
  logic [191:0] request_records_complement;
  logic [11:0]  request_signal;
  logic [6:0]   request_unit;
  logic         request_half;
  logic [2:0]   request_orientation;
  logic [5:0]   request_orientation_select;   // one-hot copy
  logic         request_unit_last;
  logic [1:0]   request_parent_need;
  logic         request_parent_index;
  logic [101:0] request_parent [2];
  logic [101:0] request_parent_complement [2];
  logic         request_ready;
  logic         request_emit;
  logic         request_row_end;

  assign request_local = 12'({request_row, 1'b0}) - stripe_base[request_entry];
  assign request_row_next = request_start ? request_row + 12'd1 : request_row;
  assign request_unit_done = request_loaded && request_unit_last && request_parent_need == 2'd0;
  // A parent read granted in the cycle of the start would return into the new
  // row's pool, so the start waits for it.
  assign request_start = !request_next_valid && (!request_active || request_unit_done) && request_rows_ready &&
                         parent_idle && !client_grant[CLIENT_PARENT_READ] && !request_walk_busy;
  assign request_take_row = request_next_valid && (!request_active || request_row_end);
  assign request_unit_take = request_active && !request_loaded && request_unit_valid;
  assign parent_take = request_parent_need != 2'd0 && parent_valid;
  assign request_ready = request_loaded && request_parent_need == 2'd0;
  assign request_row_end = request_emit && request_orientation_select[5] && request_half && request_unit_last;

  uele_engine_walk u_request_walk (
    .clk            (clk),
    .reset          (reset_replica[RESET_REQUEST_READ]),
    .start          (request_start),
    .start_units    (7'(stripe_width[request_entry] >> 3)),
    .start_location (bins_location(request_sslot)),
    .group_request  (request_walk_group),
    .signal_request (request_walk_signal),
    .word           (request_walk_word),
    .location       (request_signal_location),
    .request_macro  (request_signal_macro),
    .group_grant    (client_grant[CLIENT_REQUEST_GROUP]),
    .signal_grant   (client_grant[CLIENT_REQUEST_SIGNAL]),
    .read_data      (delay_read),
    .pair_return    (request_pair_return),
    .unit_valid     (request_unit_valid),
    .unit_records   (request_unit_records),
    .unit_signal    (request_unit_signal),
    .unit_take      (request_unit_take),
    .busy           (request_walk_busy)
  );

  uele_engine_unpack u_parent (
    .clk           (clk),
    .reset         (reset_replica[RESET_REQUEST_READ]),
    .start         (request_start),
    .start_address (request_row[1] ? PARENT_BASE_ODD : 8'd0),
    .request       (parent_request),
    .address       (parent_address),
    .grant         (client_grant[CLIENT_PARENT_READ]),
    .read_data     (coarse1_read),
    .record_valid  (parent_valid),
    .record        (parent_record),
    .take          (parent_take),
    .idle          (parent_idle)
  );

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_REQUEST]) begin
      request_active <= 1'b0;
      request_next_valid <= 1'b0;
      request_started <= 1'b0;
      request_row <= 12'd0;
      request_entry <= 2'd0;
      request_zslot <= 3'd0;
      request_walk_zslot <= 3'd0;
      request_sslot <= 4'd0;
      request_loaded <= 1'b0;
      request_parent_need <= 2'd0;
      request_rows_done <= 12'd0;
    end else begin
      // The entry moves on a cycle after the start, from the registered last-row
      // flag, and no start can follow that soon.
      request_started <= request_start;
      if (request_start) begin
        request_next_valid <= 1'b1;
        request_walk_zslot <= request_zslot;
        request_zslot <= zslot_next(request_zslot);
        request_sslot <= slot_add(request_sslot, 4'd2);
      end
      if (request_started && request_next_last_row)
        request_entry <= request_entry + 2'd1;
      if (request_unit_take) begin
        request_loaded <= 1'b1;
        request_half <= 1'b0;
        request_orientation <= 3'd0;
        request_orientation_select <= 6'd1;
        request_parent_need <= !request_chroma ? 2'd1 : (request_unit[0] ? 2'd0 : 2'd2);
        request_parent_index <= 1'b0;
      end
      if (parent_take) begin
        request_parent_need <= request_parent_need - 2'd1;
        request_parent_index <= 1'b1;
      end
      if (request_emit) begin
        request_orientation <= request_orientation_select[5] ? 3'd0 : request_orientation + 3'd1;
        request_orientation_select <= request_orientation_select[5] ? 6'd1 : {request_orientation_select[4:0], 1'b0};
        if (request_orientation_select[5]) begin
          request_half <= !request_half;
          if (request_half) begin
            request_loaded <= 1'b0;
            request_unit <= request_unit + 7'd1;
            request_unit_last <= request_unit + 7'd2 == request_units;
          end
        end
      end
      // A row taken at the end of the previous one overrides its unit count
      if (request_take_row) begin
        request_next_valid <= 1'b0;
        request_units <= request_next_units;
        request_chroma <= request_next_chroma;
        request_first_row <= request_next_first_row;
        request_emit_zslot <= request_walk_zslot;
        request_unit <= 7'd0;
        request_unit_last <= request_next_units == 7'd1;
      end
      request_row <= request_row_next;
      if (request_row_end)
        request_rows_done <= request_rows_done + 12'd1;
      if (request_take_row)
        request_active <= 1'b1;
      else if (request_row_end)
        request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      request_next_units <= 7'(stripe_width[request_entry] >> 3);
      request_next_chroma <= stripe_chroma[request_entry];
      request_next_first_row <= request_local == 12'd0;
      request_next_last_row <= stripe_complete[request_entry] && request_local + 12'd2 == stripe_rows[request_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_REQUEST]) begin
      assert (!(request_start && request_started));
    end
  end

  // Row test of the start
  // The start feeds the macro choice through the walk's first request, so its
  // row test is registered from the row counts of the next cycle rather than
  // comparing 12-bit counts in front of the choice.
  always_ff @(posedge clk) begin
    if (reset_replica[RESET_REQUEST])
      request_rows_ready <= 1'b0;
    else
      request_rows_ready <= coefficient_rows_written_next != request_row_next &&
                            level3_rows_written_next[10:0] != request_row_next[11:1];
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_REQUEST]) begin
      assert (request_rows_ready == (coefficient_rows_written != request_row &&
                                     level3_rows_written[10:0] != request_row[11:1]));
    end
  end

  always_ff @(posedge clk) begin
    if (request_unit_take) begin
      request_records_complement <= ~request_unit_records;
      request_signal <= request_chroma ? request_unit_signal[11:0] :
                                         {request_unit_signal[17:12], request_unit_signal[5:0]};
    end
    if (parent_take)
      request_parent_complement[request_parent_index] <= ~parent_record[101:0];
  end

  assign request_records = ~request_records_complement;
  assign request_parent[0] = ~request_parent_complement[0];
  assign request_parent[1] = ~request_parent_complement[1];

  // Coarse request register, level 3 first
  logic        coarse_load;
  logic [95:0] request_record;
  logic [101:0] request_parents;

  assign coarse_load = !coarse_valid || coarse_ready;
  assign level3_emit = coarse_load && level3_waiting;
  assign request_emit = coarse_load && !level3_waiting && request_ready;
  assign request_record = request_records[96*request_half +: 96];
  assign request_parents = (request_chroma && request_half) ? request_parent[1] : request_parent[0];

  logic [101:0] level3_head_magnitudes;
  logic [15:0]  level3_head_signal;
  logic [2:0]   level3_head_flags;
  logic [6:0]   level3_head_position;
  logic [16:0]  level3_value;
  logic [15:0]  request_value;
  logic [16:0]  request_parent_value;

  always_comb begin
    level3_head_magnitudes = '0;
    level3_head_signal = '0;
    level3_head_flags = '0;
    level3_head_position = '0;
    for (int r = 0; r < RECORDS_3; r++) begin
      level3_head_magnitudes = level3_head_magnitudes | (level3_head_select[r] ? ~level3_complement_magnitudes[r] : 102'd0);
      level3_head_signal = level3_head_signal | (level3_head_select[r] ? level3_signal[r] : 16'd0);
      level3_head_flags = level3_head_flags | (level3_head_select[r] ? level3_flags[r] : 3'd0);
      level3_head_position = level3_head_position | (level3_head_select[r] ? level3_position[r] : 7'd0);
    end
    level3_value = '0;
    request_value = '0;
    request_parent_value = '0;
    for (int o = 0; o < 6; o++) begin
      level3_value = level3_value | (level3_orientation_select[o] ? level3_head_magnitudes[17*o +: 17] : 17'd0);
      request_value = request_value | (request_orientation_select[o] ? request_record[16*o +: 16] : 16'd0);
      request_parent_value = request_parent_value | (request_orientation_select[o] ? request_parents[17*o +: 17] : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_REQUEST])
      coarse_valid <= 1'b0;
    else if (coarse_load)
      coarse_valid <= level3_emit || request_emit;
  end

  // Output registers hold the complement of the data, which their inverted
  // flop outputs then drive. Bits that are zero in every record, bit 17 of the
  // magnitude and parent and bit 3 of the tag, are not held.
  logic [16:0] coarse_magnitude_complement;
  logic [16:0] coarse_parent_complement;
  logic [19:0] coarse_signal_complement;
  logic [14:0] coarse_tag_complement;

  always_ff @(posedge clk) begin
    if (level3_emit) begin
      coarse_magnitude_complement <= ~level3_value;
      coarse_parent_complement <= ~level3_value;
      coarse_signal_complement <= ~20'(signed'(level3_head_signal));
      coarse_level <= 1'b1;
      coarse_stripe_start <= level3_head_flags[2] && level3_head_position == 7'd0 && level3_orientation_select[0];
      coarse_tag_complement <= ~{1'b1, level3_head_flags[0], level3_orientation, level3_head_position, 2'd0,
                                 level3_head_flags[1]};
    end else if (request_emit) begin
      coarse_magnitude_complement <= ~{1'b0, request_value};
      coarse_parent_complement <= ~request_parent_value;
      coarse_signal_complement <= ~20'(bin_signal(request_signal[6*request_half +: 6]));
      coarse_level <= 1'b0;
      coarse_stripe_start <= request_first_row && request_unit == 7'd0 && !request_half && request_orientation_select[0];
      coarse_tag_complement <= ~{1'b0, request_unit_last && request_half, request_orientation,
                                 request_unit[5:0], request_half, request_emit_zslot};
    end
  end

  assign coarse_magnitude = {1'b0, ~coarse_magnitude_complement};
  assign coarse_parent = {1'b0, ~coarse_parent_complement};
  assign coarse_signal = ~coarse_signal_complement;
  assign coarse_tag = {~coarse_tag_complement[14:3], 1'b0, ~coarse_tag_complement[2:0]};

  // ==========================================================================
  // SHRUNK RESULTS
  // ==========================================================================
  // Results return in request order per level. m3' records are packed into
  // coarse 1, m2' records overwrite m2 in their z2 slot. They are registered
  // at the engine's edge, with the orientation and record flags decoded in
  // front of the registers.
  logic [2:0]   shrunk_orientation;
  logic         shrunk_3_next;
  logic         shrunk_2_next;
  logic         shrunk_3_record;
  logic         shrunk_2_record;
  logic [4:0]   shrunk_3_part;
  logic [4:0]   shrunk_2_part;
  logic [16:0]  result_magnitude;
  logic         result_first_next;
  logic         result_first;
  logic         result_last;
  logic [2:0]   result_slot;

  assign shrunk_orientation = shrunk_tag[13:11];
  assign shrunk_3_next = shrunk_valid && shrunk_tag[15] && shrunk_orientation == 3'd5;
  assign shrunk_2_next = shrunk_valid && !shrunk_tag[15] && shrunk_orientation == 3'd5;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_M3]) begin
      shrunk_3_record <= 1'b0;
      shrunk_2_record <= 1'b0;
      shrunk_3_part <= 5'd0;
      shrunk_2_part <= 5'd0;
    end else begin
      shrunk_3_record <= shrunk_3_next;
      shrunk_2_record <= shrunk_2_next;
      for (int o = 0; o < 5; o++) begin
        shrunk_3_part[o] <= shrunk_valid && shrunk_tag[15] && shrunk_orientation == 3'(o);
        shrunk_2_part[o] <= shrunk_valid && !shrunk_tag[15] && shrunk_orientation == 3'(o);
      end
    end
  end

  assign result_first_next = shrunk_tag[10:4] == 7'd0;

  always_ff @(posedge clk) begin
    result_magnitude <= shrunk_magnitude[16:0];
    result_first <= result_first_next;
    result_last <= shrunk_tag[14];
    result_slot <= shrunk_tag[2:0];
  end

  logic [84:0]  shrunk_3;
  logic [79:0]  shrunk_2;
  logic         m3_request;
  logic [7:0]   m3_address;
  logic [63:0]  m3_word;
  logic         m3_row_done;
  logic         m3_empty;
  logic         m2_request;
  logic         m2_urgent;
  logic         m2_grant;
  logic [1:0]   m2_macro;
  logic [1:0]   m2_grant_macro;
  logic [7:0]   m2_address;
  logic [255:0] m2_word;
  logic         m2_row_done;
  logic         m2_empty;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 5; o++) begin
      if (shrunk_3_part[o])
        shrunk_3[17*o +: 17] <= result_magnitude[16:0];
      if (shrunk_2_part[o])
        shrunk_2[16*o +: 16] <= result_magnitude[15:0];
    end
  end

  // Coarse 1 is one macro and the results carry no user bits, so those outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  uele_engine_pack #(
    .UNIT (8), .RECORD (104), .WORD (64), .PACK (256), .MACROS (1), .USER (1)
  ) u_m3_pack (
    .clk             (clk),
    .reset           (reset_replica[RESET_M3]),
    .in_valid        (shrunk_3_record),
    .in_valid_next   (shrunk_3_next),
    .in_record       ({2'b00, result_magnitude[16:0], shrunk_3}),
    .in_first        (result_first),
    .in_first_next   (result_first_next),
    .in_last         (result_last),
    .in_last_next    (shrunk_tag[14]),
    .in_macro        (2'd0),
    .in_macro_next   (2'd0),
    .in_address      (result_slot[0] ? PARENT_BASE_ODD : 8'd0),
    .in_user         (1'b0),
    .request         (m3_request),
    .urgent          (),
    .request_macro   (),
    .grant_macro     (),
    .request_address (m3_address),
    .word            (m3_word),
    .grant           (client_grant[CLIENT_M3_WRITE]),
    .row_done        (m3_row_done),
    .row_user        (),
    .empty           (m3_empty)
  );

  assign m2_grant = client_grant[CLIENT_M2_URGENT] || client_grant[CLIENT_M2_WRITE];

  uele_engine_pack #(
    .UNIT (32), .RECORD (96), .WORD (256), .PACK (512), .MACROS (3), .USER (1)
  ) u_m2_pack (
    .clk             (clk),
    .reset           (reset_replica[RESET_M2]),
    .in_valid        (shrunk_2_record),
    .in_valid_next   (shrunk_2_next),
    .in_record       ({result_magnitude[15:0], shrunk_2}),
    .in_first        (result_first),
    .in_first_next   (result_first_next),
    .in_last         (result_last),
    .in_last_next    (shrunk_tag[14]),
    .in_macro        (2'd0),
    .in_macro_next   (2'd0),
    .in_address      ({1'b0, result_slot, 4'd0}),
    .in_user         (1'b0),
    .request         (m2_request),
    .urgent          (m2_urgent),
    .request_macro   (m2_macro),
    .grant_macro     (m2_grant_macro),
    .request_address (m2_address),
    .word            (m2_word),
    .grant           (m2_grant),
    .row_done        (m2_row_done),
    .row_user        (),
    .empty           (m2_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Completed rows
  assign coefficient_rows_written_next = (z_row_done && z_row_odd) ? coefficient_rows_written + 12'd1 :
                                                                    coefficient_rows_written;
  assign level3_rows_written_next = m3_row_done ? level3_rows_written + 12'd1 : level3_rows_written;
  assign shrunk_rows_written_next = m2_row_done ? shrunk_rows_written + 12'd1 : shrunk_rows_written;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_ROWS]) begin
      level2_rows_written <= 12'd0;
      coefficient_rows_written <= 12'd0;
      level3_rows_written <= 12'd0;
      shrunk_rows_written <= 12'd0;
    end else begin
      if (s_row_done)
        level2_rows_written <= level2_rows_written + 12'd1;
      coefficient_rows_written <= coefficient_rows_written_next;
      level3_rows_written <= level3_rows_written_next;
      shrunk_rows_written <= shrunk_rows_written_next;
    end
  end

  // Level-3 start distances
  // The two row distances of the level-3 start test are counted here, so that
  // the start needs no subtraction.
  always_ff @(posedge clk) begin
    if (reset_replica[RESET_FETCH]) begin
      level3_lead <= 12'd0;
      level3_gap <= 12'd0;
    end else begin
      level3_lead <= level3_lead + (s_row_done ? 12'd1 : 12'd0) - (level3_advance ? 12'd4 : 12'd0);
      level3_gap <= level3_gap + (level3_advance ? 12'd2 : 12'd0) - (request_row_end ? 12'd1 : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_FETCH]) begin
      assert (level3_lead == level2_rows_written - 12'({level3_row, 2'b00}));
      assert (level3_gap == 12'({level3_row, 1'b0}) - request_rows_done);
    end
  end

  // ==========================================================================
  // SIDE INFORMATION
  // ==========================================================================
  // Block row b reads bins row b and m2' row b >> 1 once that is written. A
  // unit is blocks 4u to 4u + 3 of the walk order; they use records 2u and
  // 2u + 1. The walk starts the next row once it has handed over the last unit
  // of a row, while that unit is still sent, so rows follow without a gap. The
  // row's fields wait in the next-row registers until the sending takes it.
  logic         side_active;
  logic [11:0]  side_row;                 // next row to walk
  logic [1:0]   side_entry;
  logic [3:0]   side_sslot;
  logic [2:0]   side_zslot;
  logic [2:0]   side_walk_zslot;          // z2 slot of the row being walked
  logic         side_next_valid;
  logic [6:0]   side_next_units;
  logic         side_next_chroma;
  logic [3:0]   side_next_stripe_number;
  logic [10:0]  side_next_local;
  logic         side_next_last_row;
  logic [6:0]   side_units;
  logic         side_chroma;
  logic [3:0]   side_stripe_number;
  logic [10:0]  side_local;
  logic         side_last_row;
  logic [11:0]  side_local_next;
  logic         side_last_row_next;
  logic [11:0]  side_row_next;
  logic         side_rows_ready;          // m2' row of side_row written
  logic         side_start;
  logic         side_started;
  logic         side_take_row;

  logic         side_walk_group;
  logic         side_walk_signal;
  logic [3:0]   side_walk_word;
  logic [9:0]   side_signal_location;
  logic [1:0]   side_signal_macro;
  logic         side_unit_valid;
  logic [191:0] side_unit_records;
  logic         side_pair_return;
  logic [23:0]  side_unit_signal;
  logic         side_unit_take;
  logic         side_walk_busy;

  logic         side_loaded;
  logic [191:0] side_records;
  logic [23:0]  side_signals;
  logic [191:0] side_records_complement;
  logic [23:0]  side_signals_complement;
  logic [6:0]   side_unit;
  logic         side_unit_last;
  logic [1:0]   side_block;
  logic         side_emit;
  logic         side_row_end;
  logic [8:0]   side_column;
  logic [95:0]  side_record;

  assign side_local_next = side_row - stripe_base[side_entry];
  assign side_last_row_next = stripe_complete[side_entry] && side_local_next + 12'd1 == stripe_rows[side_entry];
  assign side_row_next = side_start ? side_row + 12'd1 : side_row;
  assign side_start = !side_next_valid && side_rows_ready && !side_walk_busy;
  assign side_take_row = side_next_valid && (!side_active || side_row_end);
  assign side_unit_take = side_active && !side_loaded && side_unit_valid;
  assign side_emit = side_loaded && (!side_valid || side_ready);
  assign side_row_end = side_emit && side_block == 2'd3 && side_unit_last;
  assign stripe_pop = side_row_end && side_last_row;
  assign side_column = {side_unit[6:0], side_block};
  assign side_records = ~side_records_complement;
  assign side_signals = ~side_signals_complement;
  assign side_record = (side_chroma ? side_block[0] : side_block[1]) ? side_records[191:96] : side_records[95:0];

  uele_engine_walk #(.AHEAD (1'b1)) u_side_walk (
    .clk            (clk),
    .reset          (reset_replica[RESET_SIDE_READ]),
    .start          (side_start),
    .start_units    (7'(stripe_width[side_entry] >> 3)),
    .start_location (bins_location(side_sslot)),
    .group_request  (side_walk_group),
    .signal_request (side_walk_signal),
    .word           (side_walk_word),
    .location       (side_signal_location),
    .request_macro  (side_signal_macro),
    .group_grant    (client_grant[CLIENT_SIDE_GROUP]),
    .signal_grant   (client_grant[CLIENT_SIDE_SIGNAL]),
    .read_data      (delay_read),
    .pair_return    (side_pair_return),
    .unit_valid     (side_unit_valid),
    .unit_records   (side_unit_records),
    .unit_signal    (side_unit_signal),
    .unit_take      (side_unit_take),
    .busy           (side_walk_busy)
  );

  always_ff @(posedge clk) begin
    if (side_start) begin
      side_walk_zslot <= side_zslot;
      side_next_units <= 7'(stripe_width[side_entry] >> 3);
      side_next_chroma <= stripe_chroma[side_entry];
      side_next_stripe_number <= stripe_number[side_entry];
      side_next_local <= side_local_next[10:0];
      side_next_last_row <= side_last_row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_SIDE]) begin
      side_active <= 1'b0;
      side_next_valid <= 1'b0;
      side_started <= 1'b0;
      side_row <= 12'd0;
      side_entry <= 2'd0;
      side_sslot <= 4'd0;
      side_zslot <= 3'd0;
      side_loaded <= 1'b0;
      side_rows_done <= 12'd0;
      side_valid <= 1'b0;
    end else begin
      // The entry moves on a cycle after the start, from the registered last-row
      // flag, and no start can follow that soon.
      side_started <= side_start;
      side_row <= side_row_next;
      if (side_start) begin
        side_next_valid <= 1'b1;
        side_sslot <= slot_add(side_sslot, 4'd1);
        if (side_row[0])
          side_zslot <= zslot_next(side_zslot);
      end
      if (side_started && side_next_last_row)
        side_entry <= side_entry + 2'd1;
      if (side_unit_take) begin
        side_loaded <= 1'b1;
        side_block <= 2'd0;
      end
      if (side_emit) begin
        side_block <= side_block + 2'd1;
        if (side_block == 2'd3) begin
          side_loaded <= 1'b0;
          side_unit <= side_unit + 7'd1;
          side_unit_last <= side_unit + 7'd2 == side_units;
        end
      end
      if (side_emit)
        side_valid <= 1'b1;
      else if (side_ready)
        side_valid <= 1'b0;
      // A row taken at the end of the previous one overrides its unit count
      if (side_take_row) begin
        side_next_valid <= 1'b0;
        side_units <= side_next_units;
        side_chroma <= side_next_chroma;
        side_stripe_number <= side_next_stripe_number;
        side_local <= side_next_local;
        side_last_row <= side_next_last_row;
        side_unit <= 7'd0;
        side_unit_last <= side_next_units == 7'd1;
      end
      if (side_row_end)
        side_rows_done <= side_rows_done + 12'd1;
      if (side_take_row)
        side_active <= 1'b1;
      else if (side_row_end)
        side_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_SIDE]) begin
      assert (!(side_start && side_started));
    end
  end

  // Row test of the start, registered as for the level-2 requests
  always_ff @(posedge clk) begin
    if (reset_replica[RESET_SIDE])
      side_rows_ready <= 1'b0;
    else
      side_rows_ready <= shrunk_rows_written_next[10:0] != side_row_next[11:1];
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_SIDE]) begin
      assert (side_rows_ready == (shrunk_rows_written[10:0] != side_row[11:1]));
    end
  end

  // Slot test distances
  always_ff @(posedge clk) begin
    if (reset_replica[RESET_INPUT]) begin
      side_lead <= 12'd0;
      walk_lead <= 12'd0;
      level3_row_lead <= 12'd0;
    end else begin
      side_lead <= side_lead + (level2_step ? 12'd1 : 12'd0) - (side_row_end ? 12'd1 : 12'd0);
      walk_lead <= walk_lead + (level2_step ? 12'd1 : 12'd0) - (side_start ? 12'd1 : 12'd0);
      level3_row_lead <= level3_row_lead + (level2_step ? 12'd1 : 12'd0) - (level3_advance ? 12'd4 : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_INPUT]) begin
      assert (side_lead == input_level2_row - side_rows_done);
      assert (walk_lead == input_level2_row - side_row);
      assert (level3_row_lead == input_level2_row - 12'({level3_row, 2'b00}));
    end
  end

  // z2 groups free for the input
  // The z2 row z, tested in input level-2 row 2z, shares its slot with row
  // z - 5, which the walk reads for the last time in block row 2z - 9. Once
  // the walk has started a later block row, or the side information of block
  // row 2z - 9 has left, the whole slot is free. While the walk reads block
  // row 2z - 9, the groups whose last unit it has been granted are free. The
  // count only grows while the input stays in one level-2 row, so registering
  // it leaves it a cycle late, never early, and a step moves the input to a
  // row that is not tested.
  logic [6:0] side_walk_units_read;       // units of the walk's row granted

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_SIDE_READ])
      side_walk_units_read <= 7'd0;
    else if (side_start)
      side_walk_units_read <= 7'd0;
    else if (client_grant[CLIENT_SIDE_GROUP])
      side_walk_units_read <= side_walk_units_read + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_INPUT])
      coefficient_groups_free <= 5'd0;
    else if (side_lead <= 12'd8 || walk_lead <= 12'd7)
      coefficient_groups_free <= 5'd16;
    else if (walk_lead == 12'd8)
      coefficient_groups_free <= side_walk_units_read[6:2];
    else
      coefficient_groups_free <= 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_SIDE_READ]) begin
      assert (!(side_start && client_grant[CLIENT_SIDE_GROUP]));
    end
  end

  // Output registers hold the complement of the data, which their inverted
  // flop outputs then drive. The signal's top six bits and the top two bits of
  // each parent are zero and not held.
  logic [13:0]  side_signal_complement;
  logic [95:0]  side_parent_complement;
  logic [10:0]  side_block_row_complement;
  logic [7:0]   side_block_column_complement;
  logic [3:0]   side_stripe_complement;

  always_ff @(posedge clk) begin
    if (side_unit_take) begin
      side_records_complement <= ~side_unit_records;
      side_signals_complement <= ~side_unit_signal;
    end
    if (side_emit) begin
      side_signal_complement <= ~bin_signal(side_signals[6*side_block +: 6]);
      side_parent_complement <= ~side_record;
      side_block_row_complement <= ~side_local;
      side_block_column_complement <= ~(side_chroma ? side_column[8:1] : side_column[7:0]);
      side_component <= side_chroma && side_column[0];
      side_stripe_complement <= ~side_stripe_number;
      side_last <= side_last_row && side_block == 2'd3 && side_unit_last;
    end
  end

  assign side_signal = {6'd0, ~side_signal_complement};

  always_comb begin
    for (int o = 0; o < 6; o++)
      side_parent[18*o +: 18] = {2'b00, ~side_parent_complement[16*o +: 16]};
  end

  assign side_block_row = ~side_block_row_complement;
  assign side_block_column = ~side_block_column_complement;
  assign side_stripe = ~side_stripe_complement;

  // The record reads and the group reads of both walks use all three macros,
  // so at most one of them returns in a cycle.
  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_GRANT]) begin
      assert (32'(request_pair_return) + 32'(side_pair_return) + 32'(cd_return) <= 1);
    end
  end

  // ==========================================================================
  // MACRO ARBITRATION
  // ==========================================================================
  // Clients are chosen in priority order, each when none of its macros is
  // taken. A client whose mask holds at most one macro takes it exactly when it
  // asks, since it is refused only for a macro already taken. The macros taken
  // before a client are therefore formed from the requests of such clients and
  // the choices of the others, so only the six clients with several macros
  // remain in a serial chain.
  localparam logic [CLIENTS-1:0] SINGLE_MACRO = (CLIENTS'(1) << CLIENT_PENDING_WRITE) | (CLIENTS'(1) << CLIENT_S_WRITE) |
                                                (CLIENTS'(1) << CLIENT_BINS_WRITE) | (CLIENTS'(1) << CLIENT_Z_WRITE) |
                                                (CLIENTS'(1) << CLIENT_M2_URGENT) |
                                                (CLIENTS'(1) << CLIENT_M3_WRITE) | (CLIENTS'(1) << CLIENT_M2_WRITE) |
                                                (CLIENTS'(1) << CLIENT_SIDE_SIGNAL) |
                                                (CLIENTS'(1) << CLIENT_REQUEST_SIGNAL) | (CLIENTS'(1) << CLIENT_PARENT_READ);

  // Choice through the whole serial chain, for the check below
  function automatic logic [CLIENTS-1:0] serial_choice(input logic [CLIENTS-1:0] request,
                                                       input logic [MACROS-1:0] mask [CLIENTS]);
    logic [MACROS-1:0]  used;
    logic [CLIENTS-1:0] choice;
    used = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      choice[c] = request[c] && ((mask[c] & used) == '0);
      used = used | (choice[c] ? mask[c] : '0);
    end
    return choice;
  endfunction

  logic [MACROS-1:0]  taken [CLIENTS];
  logic [CLIENTS-1:0] client_choice;
  logic [CLIENTS-1:0] client_chosen;

  always_comb begin
    client_request[CLIENT_STATE_WRITE] = retire_wait[1];
    client_mask[CLIENT_STATE_WRITE] = state_write_mask;
    client_request[CLIENT_PENDING_WRITE] = pending_valid || pending_load;
    client_mask[CLIENT_PENDING_WRITE] = 8'b0100_0000;
    client_request[CLIENT_S_WRITE] = s_request;
    client_mask[CLIENT_S_WRITE] = {2'b00, 6'(6'b001000 << s_macro)};
    client_request[CLIENT_BINS_WRITE] = bins_request;
    client_mask[CLIENT_BINS_WRITE] = {2'b00, 6'(6'b001000 << bins_macro)};
    client_request[CLIENT_Z_WRITE] = z_request;
    client_mask[CLIENT_Z_WRITE] = {2'b00, 6'(6'b001000 << z_macro)};
    client_request[CLIENT_RECORD_READ] = record_read_request;
    client_mask[CLIENT_RECORD_READ] = 8'b0011_1000;
    client_request[CLIENT_M3_WRITE] = m3_request;
    client_mask[CLIENT_M3_WRITE] = 8'b1000_0000;
    client_request[CLIENT_M2_URGENT] = m2_urgent;
    client_mask[CLIENT_M2_URGENT] = {2'b00, 6'(6'b001000 << m2_macro)};
    client_request[CLIENT_M2_WRITE] = m2_request;
    client_mask[CLIENT_M2_WRITE] = {2'b00, 6'(6'b001000 << m2_macro)};
    client_request[CLIENT_FETCH] = fetch_want;
    client_mask[CLIENT_FETCH] = fetch_mask;
    client_request[CLIENT_SIDE_GROUP] = side_walk_group && !walks_yield;
    client_mask[CLIENT_SIDE_GROUP] = 8'b0011_1000;
    client_request[CLIENT_SIDE_SIGNAL] = side_walk_signal && !walks_yield;
    client_mask[CLIENT_SIDE_SIGNAL] = {2'b00, 6'(6'b001000 << side_signal_macro)};
    client_request[CLIENT_FETCH_3] = fetch_want_3;
    client_mask[CLIENT_FETCH_3] = fetch_mask_3;
    client_request[CLIENT_REQUEST_GROUP] = request_walk_group && !walks_yield;
    client_mask[CLIENT_REQUEST_GROUP] = 8'b0011_1000;
    client_request[CLIENT_REQUEST_SIGNAL] = request_walk_signal && !walks_yield;
    client_mask[CLIENT_REQUEST_SIGNAL] = {2'b00, 6'(6'b001000 << request_signal_macro)};
    client_request[CLIENT_PARENT_READ] = parent_request;
    client_mask[CLIENT_PARENT_READ] = 8'b1000_0000;
    taken[0] = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      client_choice[c] = client_request[c] && ((client_mask[c] & taken[c]) == '0);
      if (c + 1 < CLIENTS)
        taken[c + 1] = taken[c] | ((SINGLE_MACRO[c] ? client_request[c] : client_choice[c]) ? client_mask[c] : '0);
    end
  end

  // The z2 write is never refused, and the urgent m2' write never twice in a row
  logic m2_urgent_refused;

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_GRANT])
      m2_urgent_refused <= 1'b0;
    else if (engine_slot)
      m2_urgent_refused <= client_request[CLIENT_M2_URGENT] && !client_choice[CLIENT_M2_URGENT];
  end

  always_ff @(posedge clk) begin
    if (!reset_replica[RESET_GRANT]) begin
      for (int c = 0; c < CLIENTS; c++)
        assert (!SINGLE_MACRO[c] || $countones(client_mask[c]) <= 1);
      assert (client_choice == serial_choice(client_request, client_mask));
      assert (!(engine_slot && client_request[CLIENT_Z_WRITE] && !client_choice[CLIENT_Z_WRITE]));
      assert (!(engine_slot && m2_urgent_refused && client_request[CLIENT_M2_URGENT] &&
                !client_choice[CLIENT_M2_URGENT]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_GRANT])
      client_chosen <= '0;
    else
      client_chosen <= engine_slot ? client_choice : '0;
  end

  assign client_grant = client_chosen;

  // Registered requests for the slot cycle
  // Write data matters only with a write enable, so macros 0 to 2 always see
  // the retired states and macros 3 to 5 the word of their last writer.
  // One copy of the source per 64 data bits, copy 4m + q for bits 64q to
  // 64q + 63 of macro 3 + m: 0 S, 1 z2, 2 m2', 3 bins. The copies are packed,
  // since synthesis turns an unpacked array into a memory and merges its words.
  logic [23:0] write_source_replica;
  logic [255:0] bins_padded;
  logic [63:0] coarse0_write_complement;
  logic       coarse1_source;       // 0 bit-16 states, 1 m3' word

  always_ff @(posedge clk) begin
    if (reset_replica[RESET_GRANT]) begin
      engine_ce <= 6'd0;
      engine_we <= 6'd0;
      coarse0_ce <= 1'b0;
      coarse0_we <= 1'b0;
      coarse1_ce <= 1'b0;
      coarse1_we <= 1'b0;
    end else begin
      engine_ce <= 6'd0;
      engine_we <= 6'd0;
      coarse0_ce <= 1'b0;
      coarse0_we <= 1'b0;
      coarse1_ce <= 1'b0;
      coarse1_we <= 1'b0;
      if (client_grant[CLIENT_STATE_WRITE]) begin
        if (retire_level) begin
          engine_ce[2] <= 1'b1;
          engine_we[2] <= 1'b1;
          if (state_write_bits) begin
            coarse1_ce <= 1'b1;
            coarse1_we <= 1'b1;
          end
        end else begin
          engine_ce[{2'd0, retire_group[0]}] <= 1'b1;
          engine_we[{2'd0, retire_group[0]}] <= 1'b1;
        end
      end
      if (client_grant[CLIENT_PENDING_WRITE]) begin
        coarse0_ce <= 1'b1;
        coarse0_we <= 1'b1;
      end
      if (client_grant[CLIENT_S_WRITE]) begin
        engine_ce[3 + int'(s_grant_macro)] <= 1'b1;
        engine_we[3 + int'(s_grant_macro)] <= 1'b1;
      end
      if (client_grant[CLIENT_BINS_WRITE]) begin
        engine_ce[3 + int'(bins_grant_macro)] <= 1'b1;
        engine_we[3 + int'(bins_grant_macro)] <= 1'b1;
      end
      if (client_grant[CLIENT_Z_WRITE]) begin
        engine_ce[3 + int'(z_grant_macro)] <= 1'b1;
        engine_we[3 + int'(z_grant_macro)] <= 1'b1;
      end
      if (client_grant[CLIENT_RECORD_READ] || client_grant[CLIENT_SIDE_GROUP] || client_grant[CLIENT_REQUEST_GROUP])
        engine_ce[5:3] <= 3'b111;
      if (client_grant[CLIENT_M3_WRITE]) begin
        coarse1_ce <= 1'b1;
        coarse1_we <= 1'b1;
      end
      if (m2_grant) begin
        engine_ce[3 + int'(m2_grant_macro)] <= 1'b1;
        engine_we[3 + int'(m2_grant_macro)] <= 1'b1;
      end
      if (client_grant[CLIENT_FETCH]) begin
        engine_ce[{2'd0, job_group[job_head][0]}] <= 1'b1;
        coarse0_ce <= 1'b1;
      end
      if (client_grant[CLIENT_SIDE_SIGNAL])
        engine_ce[3 + int'(side_signal_location[9:8])] <= 1'b1;
      if (client_grant[CLIENT_FETCH_3]) begin
        engine_ce[2] <= 1'b1;
        engine_ce[3 + int'(level3_q_location[9:8])] <= 1'b1;
        engine_ce[3 + int'(level3_p_location[9:8])] <= 1'b1;
        if (level3_group[1:0] == 2'd0)
          coarse1_ce <= 1'b1;
      end
      if (client_grant[CLIENT_REQUEST_SIGNAL])
        engine_ce[3 + int'(request_signal_location[9:8])] <= 1'b1;
      if (client_grant[CLIENT_PARENT_READ])
        coarse1_ce <= 1'b1;
    end
  end

  // Each macro's address is written through a constant slice. Yosys writes a slice at
  // a variable offset as a read that starts below bit 0, which Verilator gets wrong.
  always_ff @(posedge clk) begin
    if (client_grant[CLIENT_STATE_WRITE]) begin
      if (retire_level) begin
        engine_address[14 +: 7] <= {retire_tree, retire_group[5:0]};
        if (state_write_bits) begin
          coarse1_address <= BITS_BASE + {3'd0, retire_tree, retire_group[5:2]};
          coarse1_source <= 1'b0;
        end
      end else begin
        for (int m = 0; m < 2; m++) begin
          if (retire_group[0] == 1'(m))
            engine_address[7*m +: 7] <= {retire_tree, retire_group[6:1]};
        end
      end
    end
    if (client_grant[CLIENT_PENDING_WRITE]) begin
      coarse0_address <= pending_address;
      coarse0_write_complement <= ~pending_data;
    end
    if (client_grant[CLIENT_S_WRITE]) begin
      for (int m = 3; m < 6; m++) begin
        if (s_grant_macro == 2'(m - 3))
          engine_address[7*m +: 7] <= s_address[6:0];
      end
      for (int k = 0; k < 12; k++) begin
        if (s_grant_macro == 2'(k / 4))
          write_source_replica[2*k +: 2] <= 2'd0;
      end
    end
    if (client_grant[CLIENT_BINS_WRITE]) begin
      for (int m = 3; m < 6; m++) begin
        if (bins_grant_macro == 2'(m - 3))
          engine_address[7*m +: 7] <= bins_address[6:0];
      end
      for (int k = 0; k < 12; k++) begin
        if (bins_grant_macro == 2'(k / 4))
          write_source_replica[2*k +: 2] <= 2'd3;
      end
    end
    if (client_grant[CLIENT_Z_WRITE]) begin
      for (int m = 3; m < 6; m++) begin
        if (z_grant_macro == 2'(m - 3))
          engine_address[7*m +: 7] <= z_address[6:0];
      end
      for (int k = 0; k < 12; k++) begin
        if (z_grant_macro == 2'(k / 4))
          write_source_replica[2*k +: 2] <= 2'd1;
      end
    end
    if (client_grant[CLIENT_RECORD_READ]) begin
      for (int m = 3; m < 6; m++)
        engine_address[7*m +: 7] <= record_read_address[6:0];
    end
    if (client_grant[CLIENT_M3_WRITE]) begin
      coarse1_address <= m3_address;
      coarse1_source <= 1'b1;
    end
    if (m2_grant) begin
      for (int m = 3; m < 6; m++) begin
        if (m2_grant_macro == 2'(m - 3))
          engine_address[7*m +: 7] <= m2_address[6:0];
      end
      for (int k = 0; k < 12; k++) begin
        if (m2_grant_macro == 2'(k / 4))
          write_source_replica[2*k +: 2] <= 2'd2;
      end
    end
    if (client_grant[CLIENT_FETCH]) begin
      for (int m = 0; m < 2; m++) begin
        if (job_group[job_head][0] == 1'(m))
          engine_address[7*m +: 7] <= {job_tree[job_head], job_group[job_head][6:1]};
      end
      coarse0_address <= {job_tree[job_head], job_group[job_head]};
    end
    if (client_grant[CLIENT_SIDE_GROUP]) begin
      for (int m = 3; m < 6; m++)
        engine_address[7*m +: 7] <= {side_walk_zslot, side_walk_word};
    end
    if (client_grant[CLIENT_SIDE_SIGNAL]) begin
      for (int m = 3; m < 6; m++) begin
        if (side_signal_location[9:8] == 2'(m - 3))
          engine_address[7*m +: 7] <= side_signal_location[6:0];
      end
    end
    if (client_grant[CLIENT_FETCH_3]) begin
      engine_address[14 +: 7] <= {level3_tree, level3_group};
      for (int m = 3; m < 6; m++) begin
        if (level3_q_location[9:8] == 2'(m - 3))
          engine_address[7*m +: 7] <= level3_q_location[6:0];
      end
      for (int m = 3; m < 6; m++) begin
        if (level3_p_location[9:8] == 2'(m - 3))
          engine_address[7*m +: 7] <= level3_p_location[6:0];
      end
      if (level3_group[1:0] == 2'd0)
        coarse1_address <= BITS_BASE + {3'd0, level3_tree, level3_group[5:2]};
    end
    if (client_grant[CLIENT_REQUEST_GROUP]) begin
      for (int m = 3; m < 6; m++)
        engine_address[7*m +: 7] <= {request_walk_zslot, request_walk_word};
    end
    if (client_grant[CLIENT_REQUEST_SIGNAL]) begin
      for (int m = 3; m < 6; m++) begin
        if (request_signal_location[9:8] == 2'(m - 3))
          engine_address[7*m +: 7] <= request_signal_location[6:0];
      end
    end
    if (client_grant[CLIENT_PARENT_READ])
      coarse1_address <= parent_address;
  end

  assign coarse0_write_data = ~coarse0_write_complement;

  assign bins_padded = {16'd0, bins_word};

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      engine_write_data[256*m +: 256] = ~retire_complement;
      for (int q = 0; q < 4; q++) begin
        case (write_source_replica[2*(4*m + q) +: 2])
          2'd0:    engine_write_data[256*(m + 3) + 64*q +: 64] = s_word[64*q +: 64];
          2'd1:    engine_write_data[256*(m + 3) + 64*q +: 64] = z_word[64*q +: 64];
          2'd2:    engine_write_data[256*(m + 3) + 64*q +: 64] = m2_word[64*q +: 64];
          default: engine_write_data[256*(m + 3) + 64*q +: 64] = bins_padded[64*q +: 64];
        endcase
      end
    end
    coarse1_write_data = coarse1_source ? m3_word : bits_write_word;
  end

  assign busy = stripe_count != 3'd0 || !input_expect_first || job_count != 2'd0 || fetch_busy || fetch_return ||
                step_active || info_head != info_tail || retire_wait != 3'd0 || queue_count != 5'd0 || cd_count != 3'd0 ||
                !s_empty || !bins_empty || !z_empty || !m3_empty || !m2_empty;

endmodule
