// Reads a row of level-2 records and signal bins, two positions at a time.
module uele_engine_walk #(
  parameter bit AHEAD = 1'b0            // hold one more unit read ahead
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [6:0]   start_units,
  input  logic [9:0]   start_location,   // bins word 0 of the row: macro minus 3, address
  output logic         group_request,    // three words of a z2 slot group
  output logic         signal_request,   // one bins word
  output logic [3:0]   word,             // group of the unit being read
  output logic [9:0]   location,         // macro minus 3 and address of its bins word
  output logic [1:0]   request_macro,    // macro minus 3 of the bins word asked for now
  input  logic         group_grant,
  input  logic         signal_grant,
  input  logic [767:0] read_data,        // macros 3 to 5
  output logic         pair_return,      // group read data in read_data
  output logic         unit_valid,
  output logic [191:0] unit_records,     // records 2u and 2u + 1
  output logic [23:0]  unit_signal,      // bins of S values 4u to 4u + 3
  input  logic         unit_take,
  output logic         busy
);

  // Unit u holds records 2u and 2u + 1 of the row, which share one group of
  // three words, and the bins of S values 4u to 4u + 3 at bit 24 (u mod 10) of
  // bins word u / 10. The next unit is read while the consumer works on its
  // own copy of this one. With AHEAD, a finished read waits in a unit buffer and
  // the unit after it is read at once, which leaves one more unit of time for
  // the reads when the macros are busy.
  logic [6:0]   remaining;
  logic         last_unit;            // remaining == 1
  logic [5:0]   unit;
  logic [3:0]   signal_unit;          // u mod 10
  logic         reading;
  logic         group_asked;
  logic         signal_asked;
  logic         group_have;
  logic         signal_have;
  logic [3:0]   group_return;
  logic [3:0]   signal_return;
  logic         move;                 // the read unit is handed on
  logic         read_valid;
  logic [191:0] read_records;
  logic [23:0]  read_signal;
  logic         follow;
  logic [9:0]   location_next;

  // The first unit is asked for in the cycle of the start and the next unit in
  // the cycle of a move already, so that neither waits for another slot cycle.
  // Both requests feed the engine's macro choice, so the last unit is flagged
  // in a register, and busy is reading alone, since remaining is zero
  // whenever no row is read.
  assign word = unit[5:2];
  assign pair_return = group_return[3];
  assign follow = start || (move && !last_unit);
  assign group_request = (reading && !group_asked) || follow;
  assign signal_request = (reading && !signal_asked) || follow;
  assign request_macro = start ? start_location[9:8] : (move ? location_next[9:8] : location[9:8]);
  assign read_valid = reading && group_have && signal_have;
  assign busy = reading;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 7'd0;
      last_unit <= 1'b0;
      unit <= 6'd0;
      reading <= 1'b0;
      group_asked <= 1'b0;
      signal_asked <= 1'b0;
      group_have <= 1'b0;
      signal_have <= 1'b0;
      group_return <= 4'd0;
      signal_return <= 4'd0;
    end else begin
      group_return <= {group_return[2:0], group_grant};
      signal_return <= {signal_return[2:0], signal_grant};
      if (start) begin
        remaining <= start_units;
        last_unit <= start_units == 7'd1;
        unit <= 6'd0;
        reading <= 1'b1;
        group_asked <= 1'b0;
        signal_asked <= 1'b0;
        group_have <= 1'b0;
        signal_have <= 1'b0;
      end
      if (group_grant)
        group_asked <= 1'b1;
      if (signal_grant)
        signal_asked <= 1'b1;
      if (group_return[3])
        group_have <= 1'b1;
      if (signal_return[3])
        signal_have <= 1'b1;
      if (move) begin
        reading <= !last_unit;
        last_unit <= remaining == 7'd2;
        group_asked <= 1'b0;
        signal_asked <= 1'b0;
        group_have <= 1'b0;
        signal_have <= 1'b0;
        remaining <= remaining - 7'd1;
        unit <= unit + 6'd1;
      end
    end
  end

  // Bins word location
  // Consecutive bins words rotate over macros 3 to 5 and step the address
  // after macro 5.
  always_comb begin
    location_next = location;
    if (signal_unit == 4'd9) begin
      if (location[9:8] == 2'd2)
        location_next = {2'd0, location[7:0] + 8'd1};
      else
        location_next = {location[9:8] + 2'd1, location[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      location <= start_location;
      signal_unit <= 4'd0;
    end else if (move) begin
      location <= location_next;
      signal_unit <= (signal_unit == 4'd9) ? 4'd0 : signal_unit + 4'd1;
    end
  end

  // Records and bins of the unit within their reads
  // The unit does not move while its reads are in flight, so the selects are
  // decoded a cycle ahead, one copy for each half of the records.
  logic [1:0][3:0] pair_select_replica;
  logic [29:0]     signal_select;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++)
      pair_select_replica[copy] <= 4'd1 << unit[1:0];
    for (int m = 0; m < 3; m++)
      for (int k = 0; k < 10; k++)
        signal_select[10*m + k] <= location[9:8] == 2'(m) && signal_unit == 4'(k);
  end

  logic [191:0] pair_records;
  logic [23:0]  signal_bins;

  always_comb begin
    pair_records = '0;
    for (int copy = 0; copy < 2; copy++)
      for (int pair = 0; pair < 4; pair++)
        pair_records[96*copy +: 96] = pair_records[96*copy +: 96] |
                                      (pair_select_replica[copy][pair] ? read_data[192*pair + 96*copy +: 96] : 96'd0);
    signal_bins = '0;
    for (int m = 0; m < 3; m++)
      for (int k = 0; k < 10; k++)
        signal_bins = signal_bins | (signal_select[10*m + k] ? read_data[256*m + 24*k +: 24] : 24'd0);
  end

  always_ff @(posedge clk) begin
    if (group_return[3])
      read_records <= pair_records;
    if (signal_return[3])
      read_signal <= signal_bins;
  end

  // UNIT BUFFER
  if (AHEAD) begin : g_ahead
    logic buffer_valid;

    assign move = read_valid && (!buffer_valid || unit_take);
    assign unit_valid = buffer_valid;

    always_ff @(posedge clk) begin
      if (reset)
        buffer_valid <= 1'b0;
      else if (move)
        buffer_valid <= 1'b1;
      else if (unit_take)
        buffer_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (move) begin
        unit_records <= read_records;
        unit_signal <= read_signal;
      end
    end
  end else begin : g_direct
    assign move = unit_take;
    assign unit_valid = read_valid;
    assign unit_records = read_records;
    assign unit_signal = read_signal;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && busy));
      assert (!(unit_take && !unit_valid));
      assert (!(group_return[2] && move));
      assert (reading || remaining == 7'd0);
      assert (last_unit == (remaining == 7'd1));
    end
  end

endmodule
