// Checks that every group of a z2 slot holds at most one z2 row still to be read.
module uele_engine_slot_check #(
  parameter int SLOTS = 5,
  parameter int GROUPS = 16
) (
  input logic       clk,
  input logic       reset,
  input logic       record_valid,         // a and b of an even level-2 row formed
  input logic [6:0] record_position,
  input logic [2:0] record_slot,
  input logic       record_last,
  input logic       walk_start,
  input logic       walk_final,           // the walk's row is the second of its z2 row
  input logic [6:0] walk_units,
  input logic [2:0] walk_slot,
  input logic       walk_grant
);

  // A z2 row takes group g of its slot with its first record there, eight
  // positions a group, and gives it back when the side information's walk is
  // granted the last unit of group g in the second block row that reads the z2
  // row. A row that takes a group still held overwrites a row that has not been
  // read, and a slot number beyond the slots built means more rows in flight
  // than slots.
  int         holder [SLOTS][GROUPS];   // z2 row holding the group, -1 when free
  int         row;
  logic       final_row;
  logic [6:0] units;
  logic [6:0] unit;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLOTS; s++)
        for (int g = 0; g < GROUPS; g++)
          holder[s][g] <= -1;
      row <= 0;
      final_row <= 1'b0;
      units <= 7'd0;
      unit <= 7'd0;
    end else begin
      automatic int take_group = record_position[6:3];
      automatic int give_group = unit[6:2];
      automatic logic give = walk_grant && final_row && (unit[1:0] == 2'd3 || unit + 7'd1 == units);

      if (record_valid) begin
        if (record_slot >= 3'(SLOTS))
          $fatal(1, "z2 slot check: row %0d writes slot %0d, and %0d slots are built", row, record_slot, SLOTS);
        else if (holder[record_slot][take_group] != row && holder[record_slot][take_group] != -1)
          $fatal(1, "z2 slot check: row %0d takes group %0d of slot %0d while row %0d still holds it", row,
                 take_group, record_slot, holder[record_slot][take_group]);
        else
          holder[record_slot][take_group] <= row;
      end
      if (give) begin
        if (walk_slot >= 3'(SLOTS) || holder[walk_slot][give_group] == -1)
          $fatal(1, "z2 slot check: the walk frees group %0d of slot %0d, which no row holds", give_group, walk_slot);
        else
          holder[walk_slot][give_group] <= -1;
      end
      if (record_valid && record_last)
        row <= row + 1;

      if (walk_start) begin
        final_row <= walk_final;
        units <= walk_units;
        unit <= 7'd0;
      end else if (walk_grant) begin
        unit <= unit + 7'd1;
      end
    end
  end

endmodule

bind uele_engine_l23 uele_engine_slot_check u_slot_check (
  .clk             (clk),
  .reset           (reset),
  .record_valid    (level2_even),
  .record_position (record_position),
  .record_slot     (out.zslot),
  .record_last     (out.last),
  .walk_start      (side_start),
  .walk_final      (side_row[0]),
  .walk_units      (7'(stripe_width[side_entry] >> 3)),
  .walk_slot       (side_walk_zslot),
  .walk_grant      (client_grant[CLIENT_SIDE_GROUP])
);
