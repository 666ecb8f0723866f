`timescale 1ns/1ps

module uele_ring_node_tb;

  localparam logic [3:0] NODE_ID = 4'd5;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;

  // PORTS
  logic        clk_ring;
  logic        clk_pix;
  logic        rst_ring_n;
  logic        reset_pix;
  logic        ring_in_valid;
  logic [49:0] ring_in_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [49:0] ring_out_data;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;

  uele_ring_node u_node (
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (1'b0),
    .ring_node_id      (NODE_ID),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_ready    (1'b1),
    .clk_pix           (clk_pix),
    .reset_pix         (reset_pix),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (32'h0),
    .access_status     (2'd0)
  );

  // CLOCKS
  initial begin
    clk_pix = 1'b0;
    forever begin
      #0.421;
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.217;
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  // ACCESS COUNT
  int status_writes;
  int responses;
  int failures;

  always @(posedge clk_pix) begin
    if (access_valid === 1'b1) begin
      if (access_write === 1'b1 && access_address === ADDRESS_STATUS && access_write_data === 32'h1) begin
        status_writes = status_writes + 1;
        $display("ring skew: STATUS write performed at %0t", $time);
      end else begin
        $display("ring skew: unexpected access write %b address %h data %h at %0t", access_write,
                 access_address, access_write_data, $time);
        failures = failures + 1;
      end
    end
  end

  always @(posedge clk_ring) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_in_valid <= 1'b0;
    end
    if (ring_out_valid === 1'b1) begin
      responses = responses + 1;
      if (ring_out_data[49:32] !== {1'b1, 2'b00, 1'b1, NODE_ID, ADDRESS_STATUS}) begin
        $display("ring skew: response %h to the STATUS write", ring_out_data);
        failures = failures + 1;
      end
    end
  end

  // SEQUENCE
  // A ring write to STATUS completes, which leaves both toggles at 1. Then
  // rst_ring_n falls 0.1 ns before a clk_ring edge, and the ring_clearing flop
  // takes the reset 0.3 ns later than the other flops of the node.
  initial begin
    status_writes = 0;
    responses = 0;
    failures = 0;
    rst_ring_n = 1'b0;
    reset_pix = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(posedge clk_ring);
    #1.3;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_pix);
    reset_pix = 1'b0;
    repeat (20) @(posedge clk_ring);
    #1.0;
    ring_in_data = {1'b0, 2'b00, 1'b1, NODE_ID, ADDRESS_STATUS, 32'h1};
    ring_in_valid = 1'b1;
    wait (responses == 1);
    repeat (5) @(posedge clk_ring);
    #9.9;
    rst_ring_n = 1'b0;
    $display("ring skew: rst_ring_n falls at %0t", $time);
    repeat (8) @(posedge clk_ring);
    #2.1;
    rst_ring_n = 1'b1;
    repeat (60) @(posedge clk_ring);
    $display("ring skew: %0d STATUS writes performed, %0d responses", status_writes, responses);
    if (status_writes == 1 && responses == 1 && failures == 0) begin
      $display("RING SKEW PASS");
    end else begin
      $display("RING SKEW FAIL");
    end
    $finish;
  end

endmodule
