// Reset synchronizer, asserted asynchronously and released through a chain of flops.
module uele_reset_sync #(
  parameter int HOLD_CYCLES = 0  // edges that the reset lasts beyond the two-flop release
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // These flops and the hold stages below are the only asynchronous logic in the
  // design.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // HOLD
  // The hold stages extend the chain, so that a pin pulse of any length gives a
  // reset of at least HOLD_CYCLES + 2 edges. Scan takes the reset straight from
  // the pin so that it stays controllable.
  if (HOLD_CYCLES > 0) begin : g_hold
    logic [HOLD_CYCLES-1:0] hold_stage;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        hold_stage <= '0;
      end else begin
        hold_stage[0] <= second_stage;
        for (int k = 1; k < HOLD_CYCLES; k++) begin
          hold_stage[k] <= hold_stage[k - 1];
        end
      end
    end

    assign reset_out_n = test_mode ? reset_in_n : hold_stage[HOLD_CYCLES-1];
  end else begin : g_direct
    assign reset_out_n = test_mode ? reset_in_n : second_stage;
  end

endmodule
