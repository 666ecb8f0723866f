// Register ring node on clk_ring with its crossing to the pixel domain.
module uele_ring_node #(
  parameter int REFERENCE_LAG = 16,
  parameter int GRAIN_BINS = 32
) (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [49:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [49:0] ring_out_data,
  input  logic        ring_out_ready,
  input  logic        clk_pix,
  input  logic        reset_pix,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_status
);

  localparam logic [31:0] IDENT = 32'h5545_4C45;
  localparam logic [31:0] CONFIG_FIXED = {REFERENCE_LAG[15:0], GRAIN_BINS[7:0], 8'h00};

  // A completion is taken only after the acknowledge has matched for this many
  // cycles, so that pixel_clearing, which changes on the same clk_pix edge, is
  // already visible when an acknowledge is cleared by a pixel reset.
  localparam int CONFIRM_CYCLES = 3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    RESPOND
  } state_t;

  logic                      reset_n;
  logic                      reset;      // registered, so that every flop takes it on one edge

  logic                      accept;
  logic                      local_request;
  logic                      forward_push;
  logic                      response_push;
  logic                      push;
  logic [49:0]               push_data;
  logic                      pop;
  logic [1:0]                count_after_pop;
  logic [1:0]                count_next;
  logic                      skid_valid;
  logic                      output_valid;
  logic                      input_ready;
  logic [49:0]               skid_data;

  state_t                    state;
  state_t                    state_next;
  logic                      held_write;
  logic [3:0]                held_node;
  logic [9:0]                held_address;
  logic [31:0]               held_data;
  logic [1:0]                response_status;
  logic [31:0]               response_data;

  logic                      request_toggle;
  logic                      request_write_complement;
  logic [9:0]                request_address_complement;
  logic [31:0]               request_data_complement;
  logic                      acknowledge_toggle;
  logic [31:0]               acknowledge_data;
  logic [1:0]                acknowledge_status;
  logic                      acknowledge_sync;
  logic                      ring_clearing;
  logic                      ring_clear_seen;
  logic                      ring_clear_seen_sync;
  logic                      pixel_clearing;
  logic                      pixel_clearing_sync;
  logic                      pixel_clear_seen;
  logic                      blocked;
  logic                      acknowledge_match;
  logic [CONFIRM_CYCLES-2:0] match_history;
  logic                      handshake_idle;
  logic                      launch;
  logic                      complete;

  // RESET
  uele_reset_sync u_reset_sync (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  // The synchronizer's output falls asynchronously. Flops that must change on one
  // edge, such as request_toggle and ring_clearing, could take it on different
  // edges, so they take it from this register instead.
  always_ff @(posedge clk_ring) begin
    reset <= !reset_n;
  end

  // INPUT DECODE
  assign accept = ring_in_valid && ring_in_ready;
  assign local_request = !ring_in_data[49] && ring_in_data[45:42] == ring_node_id;
  assign forward_push = accept && !local_request;

  // OUTPUT BUFFER
  // ring_out holds the head word and skid_data the second. Local responses and
  // forwarded words never meet, because the input is closed while a request is served.
  assign pop = ring_out_valid && ring_out_ready;
  assign count_after_pop = {1'b0, output_valid} + {1'b0, skid_valid} - {1'b0, pop};
  assign response_push = state == RESPOND && count_after_pop != 2'd2;
  assign push = forward_push || response_push;
  assign push_data = forward_push ? ring_in_data : {1'b1, response_status, held_write, held_node, held_address, response_data};
  assign count_next = count_after_pop + {1'b0, push};

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!output_valid || pop) begin
      output_valid <= skid_valid || push;
      skid_valid <= skid_valid && push;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!output_valid || pop) begin
      ring_out_data <= skid_valid ? skid_data : push_data;
      if (skid_valid && push) begin
        skid_data <= push_data;
      end
    end else if (push) begin
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= state_next == IDLE && count_next != 2'd2;
    end
  end

  // The reset is asserted asynchronously, so the handshakes are closed at once
  // instead of at the next clk_ring edge.
  assign ring_in_ready = input_ready && reset_n;
  assign ring_out_valid = output_valid && reset_n;

  // REQUEST SERVICE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept && local_request) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (held_address == 10'h000 || held_address == 10'h001 || blocked) begin
          state_next = RESPOND;
        end else if (launch) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (blocked || complete) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (response_push) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (state == IDLE && accept && local_request) begin
      held_write <= ring_in_data[46];
      held_node <= ring_in_data[45:42];
      held_address <= ring_in_data[41:32];
      held_data <= ring_in_data[31:0];
    end
  end

  // Writes to IDENT and CONFIG are ignored and answered as done.
  always_ff @(posedge clk_ring) begin
    if (state == DECODE && held_address == 10'h000) begin
      response_status <= STATUS_DONE;
      response_data <= held_write ? held_data : IDENT;
    end else if (state == DECODE && held_address == 10'h001) begin
      response_status <= STATUS_DONE;
      response_data <= held_write ? held_data : (CONFIG_FIXED | {28'd0, ring_node_id});
    end else if ((state == DECODE || state == WAIT) && blocked) begin
      response_status <= STATUS_RESET;
      response_data <= held_write ? held_data : 32'd0;
    end else if (state == WAIT && complete) begin
      response_status <= acknowledge_status;
      response_data <= acknowledge_data;
    end
  end

  // CROSSING, RING HALF
  uele_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk_ring),
    .data_in  ({acknowledge_toggle, pixel_clearing, ring_clear_seen}),
    .data_out ({acknowledge_sync, pixel_clearing_sync, ring_clear_seen_sync})
  );

  // ring_clearing holds from a ring reset until the pixel half has seen it.
  always_ff @(posedge clk_ring) begin
    if (reset) begin
      ring_clearing <= 1'b1;
    end else if (ring_clear_seen_sync) begin
      ring_clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    pixel_clear_seen <= pixel_clearing_sync;
  end

  assign blocked = ring_clearing || ring_clear_seen_sync || pixel_clearing_sync || pixel_clear_seen;

  assign acknowledge_match = acknowledge_sync == request_toggle;

  always_ff @(posedge clk_ring) begin
    if (reset || blocked) begin
      match_history <= '0;
    end else begin
      match_history <= {match_history[CONFIRM_CYCLES-3:0], acknowledge_match};
    end
  end

  assign handshake_idle = acknowledge_match && (&match_history) && !blocked;
  assign launch = state == DECODE && held_address[9:1] != 9'd0 && handshake_idle;
  assign complete = state == WAIT && handshake_idle;

  // The toggle flips on launch, so match_history still holds the idle matches in the
  // following cycles; the current mismatch keeps complete low until the acknowledge.
  always_ff @(posedge clk_ring) begin
    if (reset || blocked) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // The request is held as its complement, because the flops have only an inverted
  // output and the crossing then takes it without an inverter.
  always_ff @(posedge clk_ring) begin
    if (launch) begin
      request_write_complement <= ~held_write;
      request_address_complement <= ~held_address;
      request_data_complement <= ~held_data;
    end
  end

  // CROSSING, PIXEL HALF
  uele_ring_crossing_pixel u_pixel (
    .clk                (clk_pix),
    .reset              (reset_pix),
    .request_toggle     (request_toggle),
    .request_write      (~request_write_complement),
    .request_address    (~request_address_complement),
    .request_data       (~request_data_complement),
    .ring_clearing      (ring_clearing),
    .pixel_clear_seen   (pixel_clear_seen),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_data   (acknowledge_data),
    .acknowledge_status (acknowledge_status),
    .pixel_clearing     (pixel_clearing),
    .ring_clear_seen    (ring_clear_seen),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .access_status      (access_status)
  );

endmodule
