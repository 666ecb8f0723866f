// Packs records into whole macro words and writes them in order, row by row.
module uele_engine_pack #(
  parameter int UNIT = 16,               // bits of the fill granularity
  parameter int RECORD = 96,             // record bits, a multiple of UNIT
  parameter int WORD = 256,              // word bits, a multiple of UNIT
  parameter int PACK = 512,              // buffer bits, a multiple of UNIT
  parameter int MACROS = 3,              // words rotate over this many macros
  parameter int USER = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic              in_valid_next,   // in_valid of the next cycle, unless reset
  input  logic [RECORD-1:0] in_record,
  input  logic              in_first,        // first record of a row
  input  logic              in_first_next,   // in_first of the next cycle
  input  logic              in_last,         // last record of a row
  input  logic              in_last_next,    // in_last of the next cycle
  input  logic [1:0]        in_macro,        // location of the row's first word
  input  logic [1:0]        in_macro_next,   // in_macro of the next cycle
  input  logic [7:0]        in_address,
  input  logic [USER-1:0]   in_user,
  output logic              request,         // a word is ready in the next cycle
  output logic              urgent,          // and no room for another record
  output logic [1:0]        request_macro,   // its macro, in the next cycle
  output logic [1:0]        grant_macro,     // macro of the word granted in this cycle
  output logic [7:0]        request_address,
  output logic [WORD-1:0]   word,
  input  logic              grant,           // the word is written in the next cycle
  output logic              row_done,        // last word of a row written
  output logic [USER-1:0]   row_user,
  output logic              empty
);

  localparam int UNITS = PACK / UNIT;
  localparam int WORD_UNITS = WORD / UNIT;
  localparam int RECORD_UNITS = RECORD / UNIT;
  localparam int URGENT_UNITS = (UNITS - RECORD_UNITS + 1 > WORD_UNITS) ? UNITS - RECORD_UNITS + 1 : WORD_UNITS;

  // Fill after appending a row's last record, rounded up to a whole word
  function automatic int rounded_fill(input int fill_units);
    return ((fill_units + RECORD_UNITS + WORD_UNITS - 1) / WORD_UNITS) * WORD_UNITS;
  endfunction

  // Fill count after the input of a cycle
  function automatic logic [UNITS:0] appended_fill(input logic [UNITS:0] fill_now, input logic valid, input logic last);
    logic [UNITS:0] plain;
    logic [UNITS:0] rounded;
    plain = '0;
    rounded = '0;
    for (int f = 0; f + RECORD_UNITS <= UNITS; f++)
      plain[f + RECORD_UNITS] = fill_now[f];
    for (int f = 0; rounded_fill(f) <= UNITS; f++)
      rounded[rounded_fill(f)] = rounded[rounded_fill(f)] | fill_now[f];
    if (!valid)
      return fill_now;
    else if (last)
      return rounded;
    else
      return plain;
  endfunction

  // Macro of the word at the bottom after a cycle
  function automatic logic [1:0] following_macro(input logic [1:0] macro, input logic write, input logic [2:0] tail,
                                                 input logic queued, input logic [1:0] queued_macro, input logic valid,
                                                 input logic first, input logic [1:0] first_macro);
    logic [1:0] result;
    result = macro;
    if (write) begin
      result = (macro == 2'(MACROS - 1)) ? 2'd0 : macro + 2'd1;
      if (tail == 3'd1 && queued)
        result = queued_macro;
    end
    if (valid && first && (tail == 3'd0 || (write && tail == 3'd1)))
      result = first_macro;
    return result;
  endfunction

  // The fill count is one-hot, so that the insert position and the next count
  // need no decode or adder.
  logic [PACK-1:0]      pack;
  logic [UNITS:0]       fill;
  logic                 writing;
  logic [1:0]           current_macro;
  logic [7:0]           current_address;
  logic [1:0]           next_macro;
  logic [7:0]           next_address;
  logic                 next_valid;
  logic [2:0]           tail_words;      // words at the bottom that end a row
  logic [USER-1:0]      tail_user;

  logic [UNITS:0]       insert_at;
  logic [UNITS:0]       fill_shifted;
  logic [UNITS:0]       fill_next;
  logic [2:0]           appended_words;
  logic [PACK-1:0]      pack_shifted;
  logic [PACK-1:0]      pack_next;
  logic [1:0]           macro_next;
  logic [2:0]           tail_words_next;
  logic                 next_valid_next;
  logic [1:0]           next_macro_next;
  // Only the fill counts of a whole word and of no room are read from the fill ahead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [UNITS:0]       fill_ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 request_ahead;
  logic [1:0]           macro_ahead;

  // The engine chooses a write one cycle before its grant, so the request and
  // its macro are those of the next cycle. No grant can come in a cycle that
  // writes, since grants are two cycles apart.
  assign grant_macro = current_macro;
  assign request_address = current_address;
  assign word = pack[WORD-1:0];
  assign empty = fill[0] && (tail_words == 3'd0);

  // FILL COUNT
  // A row ends on a word boundary so that the next row starts a new word. The
  // word written in a cycle leaves before that cycle's record is appended, so a
  // record meets the room of a whole word more when its write is granted late.
  always_comb begin
    fill_shifted = writing ? (fill >> WORD_UNITS) : fill;
    fill_next = appended_fill(fill_shifted, in_valid, in_last);
    appended_words = '0;
    for (int f = 0; f <= UNITS; f++)
      if (fill_next[f])
        appended_words = appended_words | 3'(f / WORD_UNITS);
  end

  // REQUEST REGISTERS
  // The request and its macro feed the engine's macro choice, so they are
  // formed a cycle ahead from the next fill count and row state, the input
  // flags of the next cycle and the grant, which sets the next cycle's write.
  always_comb begin
    fill_ahead = appended_fill(grant ? (fill_next >> WORD_UNITS) : fill_next, in_valid_next, in_last_next);
    request_ahead = |fill_ahead[UNITS:WORD_UNITS];
    macro_ahead = following_macro(macro_next, grant, tail_words_next, next_valid_next, next_macro_next, in_valid_next,
                                  in_first_next, in_macro_next);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      urgent <= 1'b0;
      request_macro <= 2'd0;
    end else begin
      request <= request_ahead;
      urgent <= |fill_ahead[UNITS:URGENT_UNITS];
      request_macro <= macro_ahead;
    end
  end

  // APPEND AND SHIFT
  // The insert position is registered from the next fill count after the
  // next cycle's write, so that the record mux starts at a flop.
  logic [UNITS-1:0]     covered;
  logic [PACK-1:0]      inserted;

  always_ff @(posedge clk) begin
    if (reset)
      insert_at <= '0;
    else
      insert_at <= in_valid_next ? (grant ? (fill_next >> WORD_UNITS) : fill_next) : '0;
  end

  always_comb begin
    pack_shifted = writing ? (pack >> WORD) : pack;
    covered = '0;
    inserted = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int j = 0; j < RECORD_UNITS && j <= u; j++) begin
        covered[u] = covered[u] | insert_at[u - j];
        inserted[UNIT*u +: UNIT] = inserted[UNIT*u +: UNIT] | (insert_at[u - j] ? in_record[UNIT*j +: UNIT] : '0);
      end
      pack_next[UNIT*u +: UNIT] = covered[u] ? inserted[UNIT*u +: UNIT] : pack_shifted[UNIT*u +: UNIT];
    end
  end

  always_ff @(posedge clk) begin
    pack <= pack_next;
  end

  // ROW LOCATIONS
  // A row's first record waits in the next-row registers while the words of
  // the row before it are still to be written.
  logic row_waits;
  assign row_waits = in_valid && in_first && !(tail_words == 3'd0 || (writing && tail_words == 3'd1));

  always_comb begin
    macro_next = following_macro(current_macro, writing, tail_words, next_valid, next_macro, in_valid, in_first, in_macro);
    tail_words_next = tail_words;
    if (writing && tail_words != 3'd0)
      tail_words_next = tail_words - 3'd1;
    if (in_valid && in_last)
      tail_words_next = appended_words;
    next_valid_next = next_valid;
    if (writing && tail_words == 3'd1)
      next_valid_next = 1'b0;
    if (row_waits)
      next_valid_next = 1'b1;
    next_macro_next = row_waits ? in_macro : next_macro;
  end

  // The next row's address is read only while next_valid is set, but it is
  // reset all the same. Bits that every row address of a caller shares would
  // otherwise start undefined, and synthesis would tie them to their value.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= (UNITS+1)'(1);
      writing <= 1'b0;
      tail_words <= 3'd0;
      next_valid <= 1'b0;
      row_done <= 1'b0;
      current_macro <= 2'd0;
      current_address <= 8'd0;
      next_address <= 8'd0;
    end else begin
      fill <= fill_next;
      writing <= grant;
      row_done <= 1'b0;

      current_macro <= macro_next;
      tail_words <= tail_words_next;
      next_valid <= next_valid_next;

      if (writing) begin
        if (current_macro == 2'(MACROS - 1))
          current_address <= current_address + 8'd1;
        if (tail_words == 3'd1) begin
          row_done <= 1'b1;
          if (next_valid)
            current_address <= next_address;
        end
      end

      if (in_valid && in_first) begin
        if (row_waits) begin
          next_macro <= in_macro;
          next_address <= in_address;
        end else begin
          current_address <= in_address;
        end
      end

      if (in_valid && in_last)
        tail_user <= in_user;
    end
  end

  always_ff @(posedge clk) begin
    row_user <= tail_user;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && fill_next == '0));
      assert (insert_at == (in_valid ? fill_shifted : '0));
      assert (!(in_valid && in_last && tail_words != 3'd0 && !(writing && tail_words == 3'd1)));
      assert (!(grant && writing));
      assert (!(grant && macro_next != current_macro));
      assert (request == |fill_next[UNITS:WORD_UNITS]);
      assert (urgent == |fill_next[UNITS:URGENT_UNITS]);
      assert (request_macro == macro_next);
    end
  end

endmodule
