// Reads packed 104-bit records of a row in order from a 64-bit macro.
module uele_engine_unpack (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [7:0]   start_address,
  output logic         request,
  output logic [7:0]   address,
  input  logic         grant,
  input  logic [63:0]  read_data,
  output logic         record_valid,
  output logic [103:0] record,
  input  logic         take,
  output logic         idle
);

  // Pool of 34 bytes: two records, which a chroma unit takes back to back, and one word
  localparam int POOL = 34;
  localparam int RECORD_BYTES = 13;

  // The byte count is kept in binary for the room and one-hot for the insert
  // position, so that the pool's shift and insert need no decode.
  logic [8*POOL-1:0] pool;
  logic [5:0]        bytes;
  logic [POOL:0]     position;
  logic              record_ready;
  logic [1:0]        in_flight;
  logic [3:0]        returning;
  logic              active;

  logic [8*POOL-1:0] pool_taken;
  logic [POOL:0]     position_taken;
  logic [POOL-1:0]   covered;
  logic [8*POOL-1:0] inserted;
  logic [8*POOL-1:0] pool_next;
  logic [POOL:0]     position_next;
  logic [5:0]        bytes_next;

  // The engine chooses a read one cycle before its grant, so the room counted
  // is that of the next cycle.
  function automatic logic fits(input logic [5:0] count, input logic taking, input logic [1:0] flight,
                                input logic arriving);
    logic [5:0] count_next;
    count_next = count - (taking ? 6'(RECORD_BYTES) : 6'd0) + (arriving ? 6'd8 : 6'd0);
    return count_next + 6'd8 * (6'(flight) - (arriving ? 6'd1 : 6'd0) + 6'd1) <= 6'(POOL);
  endfunction

  // REQUEST REGISTERS
  // The request feeds the engine's macro choice, so the room test is formed a
  // cycle ahead for both outcomes of the next cycle's take, and the take only
  // chooses between them.
  logic [5:0] bytes_ahead;
  logic [1:0] in_flight_ahead;
  logic       active_ahead;
  logic       fits_hold;
  logic       fits_take;

  assign bytes_ahead = start ? 6'd0 : bytes_next;
  assign in_flight_ahead = in_flight + (grant ? 2'd1 : 2'd0) - (returning[3] ? 2'd1 : 2'd0);
  assign active_ahead = active || start;

  always_ff @(posedge clk) begin
    if (reset) begin
      fits_hold <= 1'b0;
      fits_take <= 1'b0;
    end else begin
      fits_hold <= active_ahead && fits(bytes_ahead, 1'b0, in_flight_ahead, returning[2]);
      fits_take <= active_ahead && fits(bytes_ahead, 1'b1, in_flight_ahead, returning[2]);
    end
  end

  assign request = take ? fits_take : fits_hold;
  assign record_valid = record_ready;
  assign record = pool[103:0];
  assign idle = in_flight == 2'd0;

  // TAKE AND INSERT
  always_comb begin
    bytes_next = bytes - (take ? 6'(RECORD_BYTES) : 6'd0) + (returning[3] ? 6'd8 : 6'd0);
    pool_taken = take ? (pool >> (8*RECORD_BYTES)) : pool;
    position_taken = take ? (position >> RECORD_BYTES) : position;
    covered = '0;
    inserted = '0;
    for (int b = 0; b < POOL; b++) begin
      for (int j = 0; j < 8 && j <= b; j++) begin
        covered[b] = covered[b] | (returning[3] && position_taken[b - j]);
        inserted[8*b +: 8] = inserted[8*b +: 8] | ((returning[3] && position_taken[b - j]) ? read_data[8*j +: 8] : 8'd0);
      end
      pool_next[8*b +: 8] = covered[b] ? inserted[8*b +: 8] : pool_taken[8*b +: 8];
    end
    position_next = returning[3] ? (position_taken << 8) : position_taken;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      bytes <= 6'd0;
      position <= (POOL+1)'(1);
      record_ready <= 1'b0;
      in_flight <= 2'd0;
      returning <= 4'd0;
    end else begin
      returning <= {returning[2:0], grant};
      in_flight <= in_flight + (grant ? 2'd1 : 2'd0) - (returning[3] ? 2'd1 : 2'd0);
      bytes <= bytes_next;
      position <= position_next;
      record_ready <= bytes_next >= 6'(RECORD_BYTES);
      if (grant)
        address <= address + 8'd1;
      if (start) begin
        active <= 1'b1;
        bytes <= 6'd0;
        position <= (POOL+1)'(1);
        record_ready <= 1'b0;
        address <= start_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    pool <= pool_next;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && !idle));
      assert (!(take && !record_valid));
      assert (request == (active && fits(bytes, take, in_flight, returning[3])));
    end
  end

endmodule
