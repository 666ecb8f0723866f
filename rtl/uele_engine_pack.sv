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
  input  logic              in_last,         // last record of a row
  input  logic [1:0]        in_macro,        // location of the row's first word
  input  logic [7:0]        in_address,
  input  logic [USER-1:0]   in_user,
  output logic              request,         // a word is ready in the next cycle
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

  // Fill after appending a row's last record, rounded up to a whole word
  function automatic int rounded_fill(input int fill_units);
    return ((fill_units + RECORD_UNITS + WORD_UNITS - 1) / WORD_UNITS) * WORD_UNITS;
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
  logic [UNITS:0]       fill_plain;
  logic [UNITS:0]       fill_rounded;
  logic [UNITS:0]       fill_appended;
  logic [UNITS:0]       fill_next;
  logic [2:0]           appended_words;
  logic [PACK-1:0]      pack_appended;
  logic [PACK-1:0]      pack_next;
  logic [1:0]           macro_next;

  // The engine chooses a write one cycle before its grant, so the request and
  // its macro are those of the next cycle. No grant can come in a cycle that
  // writes, since grants are two cycles apart.
  assign request = |fill_next[UNITS:WORD_UNITS];
  assign request_macro = macro_next;
  assign grant_macro = current_macro;
  assign request_address = current_address;
  assign word = pack[WORD-1:0];
  assign empty = fill[0] && (tail_words == 3'd0);

  // FILL COUNT
  // A row ends on a word boundary so that the next row starts a new word.
  always_comb begin
    fill_plain = '0;
    fill_rounded = '0;
    for (int f = 0; f + RECORD_UNITS <= UNITS; f++)
      fill_plain[f + RECORD_UNITS] = fill[f];
    for (int f = 0; rounded_fill(f) <= UNITS; f++)
      fill_rounded[rounded_fill(f)] = fill_rounded[rounded_fill(f)] | fill[f];
    if (!in_valid)
      fill_appended = fill;
    else if (in_last)
      fill_appended = fill_rounded;
    else
      fill_appended = fill_plain;
    fill_next = writing ? (fill_appended >> WORD_UNITS) : fill_appended;
    appended_words = '0;
    for (int f = 0; f <= UNITS; f++)
      if (fill_appended[f])
        appended_words = appended_words | 3'(f / WORD_UNITS);
  end

  // APPEND AND SHIFT
  // The insert position is registered from the next fill count, so that the
  // record mux starts at a flop.
  logic [UNITS-1:0]     covered;
  logic [PACK-1:0]      inserted;

  always_ff @(posedge clk) begin
    if (reset)
      insert_at <= '0;
    else
      insert_at <= in_valid_next ? fill_next : '0;
  end

  always_comb begin
    covered = '0;
    inserted = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int j = 0; j < RECORD_UNITS && j <= u; j++) begin
        covered[u] = covered[u] | insert_at[u - j];
        inserted[UNIT*u +: UNIT] = inserted[UNIT*u +: UNIT] | (insert_at[u - j] ? in_record[UNIT*j +: UNIT] : '0);
      end
      pack_appended[UNIT*u +: UNIT] = covered[u] ? inserted[UNIT*u +: UNIT] : pack[UNIT*u +: UNIT];
    end
    pack_next = writing ? (pack_appended >> WORD) : pack_appended;
  end

  always_ff @(posedge clk) begin
    pack <= pack_next;
  end

  // ROW LOCATIONS
  always_comb begin
    macro_next = current_macro;
    if (writing) begin
      macro_next = (current_macro == 2'(MACROS - 1)) ? 2'd0 : current_macro + 2'd1;
      if (tail_words == 3'd1 && next_valid)
        macro_next = next_macro;
    end
    if (in_valid && in_first && (tail_words == 3'd0 || (writing && tail_words == 3'd1)))
      macro_next = in_macro;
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

      if (writing) begin
        if (current_macro == 2'(MACROS - 1)) begin
          current_macro <= 2'd0;
          current_address <= current_address + 8'd1;
        end else begin
          current_macro <= current_macro + 2'd1;
        end
        if (tail_words != 3'd0) begin
          tail_words <= tail_words - 3'd1;
          if (tail_words == 3'd1) begin
            row_done <= 1'b1;
            if (next_valid) begin
              current_macro <= next_macro;
              current_address <= next_address;
              next_valid <= 1'b0;
            end
          end
        end
      end

      if (in_valid && in_first) begin
        if (tail_words == 3'd0 || (writing && tail_words == 3'd1)) begin
          current_macro <= in_macro;
          current_address <= in_address;
        end else begin
          next_macro <= in_macro;
          next_address <= in_address;
          next_valid <= 1'b1;
        end
      end

      if (in_valid && in_last) begin
        tail_words <= appended_words - (writing ? 3'd1 : 3'd0);
        tail_user <= in_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_user <= tail_user;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && fill_appended == '0));
      assert (insert_at == (in_valid ? fill : '0));
      assert (!(in_valid && in_last && tail_words != 3'd0 && !(writing && tail_words == 3'd1)));
      assert (!(grant && writing));
      assert (!(grant && macro_next != current_macro));
    end
  end

endmodule
