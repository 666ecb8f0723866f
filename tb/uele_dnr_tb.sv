`timescale 1ns/1ps

module uele_dnr_tb;

  localparam int DELAY_ROWS = 16;
  localparam int HEIGHT_LIMIT = 4088;
  localparam logic [3:0] NODE_ID = 4'd5;
  localparam logic [3:0] OTHER_NODE = 4'd3;
  localparam int SAMPLE_LIMIT = 262656;              // stripes of 64 x 4,088 and 64 x 16 in the tall stripe run
  localparam int RECORD_LIMIT = 32;
  localparam int INSTANCE_LIMIT = 2048;
  localparam int PROFILE_LIMIT = 1024;
  localparam int LINE_SAMPLES = 4350;
  localparam int LINE_CYCLES_LIMIT = 4400;
  localparam int RECORD_WORDS = 9;
  localparam int WRAP_ROWS = 8192;
  localparam int WRAP_GAP_ROWS = 400;
  // With rows counted right the input waits at most about 80 cycles in the wrap run's
  // stripes of 64 samples. A wrong z2 distance at a wrap holds it about 1,100.
  localparam int WRAP_STALL_LIMIT = 512;
  localparam logic [31:0] IDENT_VALUE = 32'h55454C45;
  // The first select of a BIST run stripe goes this many output samples before the
  // output's last wait; a select arrives 29 to 40 samples after it is sent
  localparam int SELECT_LEAD = 20;

  // REGISTER ADDRESSES
  localparam logic [9:0] ADDRESS_IDENT = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h006;
  localparam logic [9:0] ADDRESS_BIST_CONTROL = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_STATUS = 10'h009;
  localparam logic [9:0] ADDRESS_BIST_PASS = 10'h00A;
  localparam logic [9:0] ADDRESS_BIST_FAIL = 10'h00B;
  localparam logic [9:0] ADDRESS_STRIPES = 10'h00C;
  localparam logic [9:0] ADDRESS_SHADOW = 10'h100;
  localparam logic [9:0] ADDRESS_WORKING = 10'h200;

  // RING STATUS
  localparam logic [1:0] RING_DONE = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_REFUSED = 2'd2;
  localparam logic [1:0] RING_MISSING = 2'd3;

  // CURRENT FRAMING FAULTS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EOL_MOVED = 1;
  localparam int FAULT_SOS_EXTRA = 2;
  localparam int FAULT_EOS_EARLY = 3;

  // OUTPUT RULES
  // A stripe outside the height limits keeps its framing, but its samples are not
  // specified. A first row whose cur_eol breaks the width rule gives no width, so
  // only the stripe's first and last output samples are checked.
  localparam int OUTPUT_EXACT = 0;
  localparam int OUTPUT_FRAMING = 1;
  localparam int OUTPUT_ENDS = 2;

  // PIXEL READY MODES
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ADVERSARIAL = 2;
  localparam int READY_STOPPED = 3;
  localparam int READY_PERIODIC = 4;

  // PORTS
  logic         clk_pix;
  logic         clk_ring;
  logic         rst_pix_n;
  logic         rst_ring_n;
  logic [11:0]  cur_data;
  logic         cur_valid;
  logic         cur_sos;
  logic         cur_eol;
  logic         cur_eos;
  logic [3:0]   cur_stripe;
  logic         cur_ready;
  logic [11:0]  ref_data;
  logic         ref_valid;
  logic         ref_sos;
  logic         ref_eol;
  logic         ref_eos;
  logic [3:0]   ref_stripe;
  logic         ref_ready;
  logic [11:0]  pix_data;
  logic         pix_valid;
  logic         pix_sos;
  logic         pix_eol;
  logic         pix_eos;
  logic         pix_ready;
  logic [511:0] bus_in_data;
  logic         bus_in_valid;
  logic [14:0]  bus_in_tag;
  logic [511:0] bus_out_data;
  logic         bus_out_valid;
  logic [14:0]  bus_out_tag;
  logic         ring_in_valid;
  logic [49:0]  ring_in_data;
  logic         ring_in_ready;
  logic [3:0]   ring_node_id;
  logic         ring_out_valid;
  logic [49:0]  ring_out_data;
  logic         ring_out_ready;
  logic [31:0]  scan_in;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_out;

  uele_dnr dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .cur_data       (cur_data),
    .cur_valid      (cur_valid),
    .cur_sos        (cur_sos),
    .cur_eol        (cur_eol),
    .cur_eos        (cur_eos),
    .cur_stripe     (cur_stripe),
    .cur_ready      (cur_ready),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .ref_sos        (ref_sos),
    .ref_eol        (ref_eol),
    .ref_eos        (ref_eos),
    .ref_stripe     (ref_stripe),
    .ref_ready      (ref_ready),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sos        (pix_sos),
    .pix_eol        (pix_eol),
    .pix_eos        (pix_eos),
    .pix_ready      (pix_ready),
    .bus_in_data    (bus_in_data),
    .bus_in_valid   (bus_in_valid),
    .bus_in_tag     (bus_in_tag),
    .bus_out_data   (bus_out_data),
    .bus_out_valid  (bus_out_valid),
    .bus_out_tag    (bus_out_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_in        (scan_in),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out)
  );

  // CASE DATA
  string       test_name;
  logic [11:0] current_data [SAMPLE_LIMIT];
  logic [11:0] reference_data [SAMPLE_LIMIT];
  logic [11:0] expected_data [SAMPLE_LIMIT];
  logic [31:0] stripe_words [2 + RECORD_WORDS * RECORD_LIMIT];
  logic [31:0] profile_words [PROFILE_LIMIT];
  int          case_grain_bins;
  int          grain_bins;
  int          record_count;
  int          record_width [RECORD_LIMIT];
  int          record_height [RECORD_LIMIT];
  int          record_chroma [RECORD_LIMIT];
  int          record_number [RECORD_LIMIT];
  int          record_offset [RECORD_LIMIT];
  int          record_reference_row_width [RECORD_LIMIT];
  int          record_fault [RECORD_LIMIT];
  int          record_fault_row [RECORD_LIMIT];
  int          record_fault_column [RECORD_LIMIT];

  // STRIPE INSTANCES
  typedef struct packed {
    logic [15:0] instance_id;
    logic [15:0] record;
    logic [3:0]  number;
    logic        discard;
  } reference_entry_t;

  int               instance_count;
  int               instance_record [INSTANCE_LIMIT];
  int               instance_number [INSTANCE_LIMIT];
  int               rows_done [INSTANCE_LIMIT];
  bit               current_done [INSTANCE_LIMIT];
  int               first_reference_rows [INSTANCE_LIMIT];
  int               current_queue [$];
  reference_entry_t reference_queue [$];
  int               output_queue [$];

  // SOURCE AND SINK STATE
  bit               current_active;
  bit               current_offered;
  bit               current_hold;
  bit               current_restart;
  bit               current_abandon;
  int               current_last_held;    // instance whose last sample is held back
  int               current_instance;
  int               current_index;
  int               current_gap_percent;
  bit               current_alternate;    // offer only in cycles of one parity
  bit               current_parity;
  int               current_stall;
  int               current_longest_stall;
  bit               reference_active;
  bit               reference_offered;
  bit               reference_restart;
  bit               reference_abandon;
  reference_entry_t reference_entry;
  int               reference_index;
  int               reference_gap_percent;
  int               reference_hold_instance;
  int               output_index;
  int               output_wait_index;  // last index at which the output waited with pix_ready high
  int               ready_mode;
  int               ready_percent;
  int               ready_period;       // pix_ready low in one cycle of each period
  int               ready_stop;
  int               ready_row_style;
  bit               ready_state;
  bit               streams_blocked;
  bit               lag_watch;
  bit               control_chroma;
  bit               traffic_on;

  // FIGURES AND COUNTERS
  longint           cycle;
  longint           cycle_limit;
  int               progress_limit;
  int               since_output;
  int               pixel_reset_edges;
  bit               pixel_reset_armed;    // rst_pix_n was high at an edge since power-up
  bit               pixel_reset_fell;     // rst_pix_n fell since the last edge
  longint           current_moved;
  longint           reference_moved;
  longint           output_moved;
  int               stripes_completed;
  int               last_stripe_number;
  int               current_accepted;
  int               output_accepted;
  int               mark_start;
  int               mark_end;
  longint           current_cycle_start;
  longint           current_cycle_end;
  longint           output_cycle_start;
  longint           output_cycle_end;
  bit               failed;

  // RATE STATE
  longint           first_output_cycle [INSTANCE_LIMIT];

  // COUNTER WRAP STATE
  int               wrap_width;
  int               wrap_stall [3];
  int               wrap_stall_row [3];

  // BUS STATE
  logic [527:0]     bus_history [8];
  logic [7:0]       bus_latency_mask;
  int               bus_edges;
  bit               bus_force_valid;

  // RING STATE
  logic [49:0]      ring_responses [$];
  int               ring_expected;
  int               ring_reset_edges;
  bit               ring_ready_random;
  bit               ring_out_hold;
  int               ring_sent;

  // CLOCKS
  real period_ns;

  initial begin
    clk_pix = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.842;
    end
    forever begin
      #(period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  // The ring clock starts 3.217 ns late, which is no multiple of the pixel period.
  initial begin
    clk_ring = 1'b0;
    #3.217;
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  // FAILURE
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%s: %s (pixel cycle %0d, %0t)", test_name, reason, cycle, $time);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // INSTANCES
  function automatic int start_instance(input int record, input int number, input bit with_reference);
    int id;
    reference_entry_t entry;
    id = instance_count;
    if (record_chroma[record] != int'(control_chroma)) begin
      fail($sformatf("case stripe %0d is for chroma %0d, CONTROL holds %0d", record, record_chroma[record],
                     control_chroma));
    end
    if (id >= INSTANCE_LIMIT) begin
      fail("too many stripe instances");
      return 0;
    end
    instance_count = instance_count + 1;
    instance_record[id] = record;
    instance_number[id] = number % 16;
    rows_done[id] = 0;
    current_done[id] = 1'b0;
    first_reference_rows[id] = -1;
    first_output_cycle[id] = -1;
    current_queue.push_back(id);
    if (with_reference) begin
      entry.instance_id = 16'(id);
      entry.record = 16'(record);
      entry.number = 4'(number);
      entry.discard = 1'b0;
      reference_queue.push_back(entry);
    end
    output_queue.push_back(id);
    return id;
  endfunction

  function automatic void queue_reference(input int id, input int record, input int number, input bit discard);
    reference_entry_t entry;
    entry.instance_id = 16'(id);
    entry.record = 16'(record);
    entry.number = 4'(number);
    entry.discard = discard;
    reference_queue.push_back(entry);
  endfunction

  function automatic int samples_of(input int record);
    return record_width[record] * record_height[record];
  endfunction

  // CURRENT SOURCE
  task automatic current_step();
    int record;
    int width;
    int row;
    int column;
    bit last;
    bit end_of_row;
    bit at_fault;
    if (current_offered && cur_ready) begin
      record = instance_record[current_instance];
      width = record_width[record];
      if (streams_blocked) begin
        fail("current sample accepted while BIST holds the macros");
      end
      if (current_index % width == width - 1) begin
        rows_done[current_instance] = rows_done[current_instance] + 1;
      end
      current_index = current_index + 1;
      current_accepted = current_accepted + 1;
      if (current_accepted == mark_start) begin
        current_cycle_start = cycle;
      end
      if (current_accepted == mark_end) begin
        current_cycle_end = cycle;
      end
      if (current_index == samples_of(record)) begin
        current_done[current_instance] = 1'b1;
        current_active = 1'b0;
      end
      current_offered = 1'b0;
      current_stall = 0;
    end else if (current_offered && rst_pix_n) begin
      current_stall = current_stall + 1;
      if (current_stall > current_longest_stall) begin
        current_longest_stall = current_stall;
      end
    end
    if (current_restart) begin
      current_restart = 1'b0;
      if (current_abandon) begin
        current_active = 1'b0;
        current_offered = 1'b0;
      end
    end
    if (!current_offered) begin
      if (!current_active && !current_hold && current_queue.size() > 0) begin
        current_instance = current_queue.pop_front();
        current_index = 0;
        current_active = 1'b1;
      end
      if (current_active
          && !(current_instance == current_last_held
               && current_index == samples_of(instance_record[current_instance]) - 1)
          && (current_gap_percent == 0 || $urandom_range(99) >= current_gap_percent)
          && (!current_alternate || cycle % 2 == longint'(current_parity))) begin
        record = instance_record[current_instance];
        width = record_width[record];
        row = current_index / width;
        column = current_index % width;
        last = current_index == samples_of(record) - 1;
        at_fault = row == record_fault_row[record] && column == record_fault_column[record];
        if (record_fault[record] == FAULT_EOL_MOVED && row == record_fault_row[record]) begin
          end_of_row = at_fault;
        end else begin
          end_of_row = column == width - 1;
        end
        current_offered = 1'b1;
        cur_data <= current_data[record_offset[record] + current_index];
        cur_sos <= current_index == 0 || (record_fault[record] == FAULT_SOS_EXTRA && at_fault);
        cur_eol <= end_of_row || last;
        if (record_fault[record] == FAULT_EOS_EARLY) begin
          cur_eos <= at_fault;
        end else begin
          cur_eos <= last;
        end
        cur_stripe <= 4'(instance_number[current_instance]);
      end
    end
    cur_valid <= current_offered;
  endtask

  // REFERENCE SOURCE
  task automatic reference_step();
    int id;
    int record;
    int width;
    int row;
    int row_width;
    bit last;
    if (reference_offered && ref_ready) begin
      if (streams_blocked) begin
        fail("reference sample accepted while BIST holds the macros");
      end
      if (!reference_entry.discard) begin
        id = int'(reference_entry.instance_id);
        record = instance_record[id];
        width = record_width[record];
        row = reference_index / width;
        if (!current_done[id] && rows_done[id] < row + DELAY_ROWS) begin
          fail($sformatf("reference row %0d of stripe %0d accepted when only %0d current rows were in",
                         row, instance_number[id], rows_done[id]));
        end
        if (reference_index == 0) begin
          first_reference_rows[id] = rows_done[id];
        end
      end
      reference_index = reference_index + 1;
      if (reference_index == samples_of(int'(reference_entry.record))) begin
        reference_active = 1'b0;
      end
      reference_offered = 1'b0;
    end
    if (reference_restart) begin
      reference_restart = 1'b0;
      if (reference_abandon) begin
        reference_active = 1'b0;
        reference_offered = 1'b0;
      end
    end
    if (!reference_offered) begin
      if (!reference_active && reference_queue.size() > 0
          && int'(reference_queue[0].instance_id) < reference_hold_instance) begin
        reference_entry = reference_queue.pop_front();
        reference_index = 0;
        reference_active = 1'b1;
      end
      if (reference_active && (reference_gap_percent == 0 || $urandom_range(99) >= reference_gap_percent)) begin
        record = int'(reference_entry.record);
        row_width = record_reference_row_width[record] != 0 ? record_reference_row_width[record]
                                                             : record_width[record];
        last = reference_index == samples_of(record) - 1;
        reference_offered = 1'b1;
        ref_data <= reference_data[record_offset[record] + reference_index];
        ref_sos <= reference_index == 0;
        ref_eol <= ((reference_index + 1) % row_width == 0) || last;
        ref_eos <= last;
        ref_stripe <= reference_entry.number;
      end
    end
    ref_valid <= reference_offered;
  endtask

  // OUTPUT CHECK
  function automatic int output_rule(input int record);
    if (record_height[record] < 16 || record_height[record] % 8 != 0 || record_height[record] > HEIGHT_LIMIT) begin
      return OUTPUT_FRAMING;
    end
    if (record_fault[record] == FAULT_EOL_MOVED && record_fault_row[record] == 0) begin
      return OUTPUT_ENDS;
    end
    return OUTPUT_EXACT;
  endfunction

  task automatic output_step();
    int id;
    int record;
    int width;
    int total;
    int rule;
    logic [11:0] expected;
    bit row_end;
    bit stripe_end;
    row_end = 1'b0;
    stripe_end = 1'b0;
    // A sample that leaves in the first edges of a pixel reset is dropped by the
    // design, and at power-up it comes from flops that the reset has not reached yet.
    if (pix_valid && pix_ready && pixel_reset_edges == 0) begin
      if (output_queue.size() == 0) begin
        fail($sformatf("output sample %0d with no stripe due", pix_data));
        return;
      end
      id = output_queue[0];
      record = instance_record[id];
      width = record_width[record];
      total = samples_of(record);
      rule = output_rule(record);
      expected = expected_data[record_offset[record] + output_index];
      if (rule == OUTPUT_EXACT && pix_data !== expected) begin
        fail($sformatf("stripe %0d row %0d column %0d: output %0d, expected %0d", instance_number[id],
                       output_index / width, output_index % width, pix_data, expected));
      end
      if (rule == OUTPUT_ENDS) begin
        if (pix_sos !== (output_index == 0) || output_index >= total) begin
          fail($sformatf("stripe %0d sample %0d: sos %0d eos %0d after %0d current samples", instance_number[id],
                         output_index, pix_sos, pix_eos, total));
        end
        if (pix_eos) begin
          total = output_index + 1;
        end
      end else if (pix_sos !== (output_index == 0) || pix_eol !== (output_index % width == width - 1)
                   || pix_eos !== (output_index == total - 1)) begin
        fail($sformatf("stripe %0d sample %0d: framing sos %0d eol %0d eos %0d is wrong", instance_number[id],
                       output_index, pix_sos, pix_eol, pix_eos));
      end
      row_end = output_index % width == width - 1;
      if (output_index == 0) begin
        first_output_cycle[id] = cycle;
      end
      output_index = output_index + 1;
      output_accepted = output_accepted + 1;
      since_output = 0;
      if (output_accepted == mark_start) begin
        output_cycle_start = cycle;
      end
      if (output_accepted == mark_end) begin
        output_cycle_end = cycle;
      end
      if (output_index == total) begin
        stripe_end = 1'b1;
        void'(output_queue.pop_front());
        output_index = 0;
        stripes_completed = stripes_completed + 1;
        last_stripe_number = instance_number[id];
      end
    end else if (pix_ready && output_index > 0 && pixel_reset_edges == 0) begin
      output_wait_index = output_index;
    end
    // Adversarial: long stops after row and stripe ends, rows of single-cycle gaps
    case (ready_mode)
      READY_RANDOM: begin
        ready_state = $urandom_range(99) < ready_percent;
      end
      READY_STOPPED: begin
        ready_state = 1'b0;
      end
      READY_PERIODIC: begin
        ready_state = cycle % ready_period != 0;
      end
      READY_ADVERSARIAL: begin
        if (stripe_end) begin
          ready_stop = $urandom_range(4000, 2500);
          ready_row_style = $urandom_range(2);
        end else if (row_end) begin
          ready_stop = $urandom_range(300, 20);
          ready_row_style = $urandom_range(2);
        end
        if (ready_stop > 0) begin
          ready_stop = ready_stop - 1;
          ready_state = 1'b0;
        end else if (ready_row_style == 1) begin
          ready_state = !ready_state;
        end else if (ready_row_style == 2) begin
          ready_state = $urandom_range(99) < 70;
        end else begin
          ready_state = 1'b1;
        end
      end
      default: begin
        ready_state = 1'b1;
      end
    endcase
    pix_ready <= ready_state;
  endtask

  // BUS CHECK
  // Every bit of the bus, valid and tag included, must leave exactly three cycles later.
  task automatic bus_step();
    logic [527:0] entering;
    logic [527:0] leaving;
    logic [511:0] data;
    entering = {bus_in_valid, bus_in_tag, bus_in_data};
    leaving = {bus_out_valid, bus_out_tag, bus_out_data};
    if (bus_edges >= 10) begin
      for (int latency = 1; latency < 8; latency++) begin
        if (leaving !== bus_history[latency - 1]) begin
          bus_latency_mask[latency] = 1'b0;
        end
      end
      if (!bus_latency_mask[3]) begin
        fail($sformatf("bus_out differs from bus_in of three cycles before (valid %0d/%0d, tag %h/%h)",
                       bus_out_valid, bus_history[2][527], bus_out_tag, bus_history[2][526:512]));
      end
    end
    for (int i = 7; i > 0; i--) begin
      bus_history[i] = bus_history[i - 1];
    end
    bus_history[0] = entering;
    bus_edges = bus_edges + 1;
    for (int word = 0; word < 16; word++) begin
      data[word * 32 +: 32] = $urandom;
    end
    bus_in_data <= data;
    bus_in_tag <= 15'($urandom);
    bus_in_valid <= bus_force_valid || ($urandom_range(3) != 0);
  endtask

  // PIXEL DOMAIN PROCESS
  always @(negedge rst_pix_n) begin
    pixel_reset_fell = 1'b1;
  end

  always @(posedge clk_pix) begin
    cycle = cycle + 1;
    if (rst_pix_n) begin
      pixel_reset_edges = 0;
    end else begin
      pixel_reset_edges = pixel_reset_edges + 1;
    end
    // No link transfers at an edge once rst_pix_n has fallen, however short the pulse
    if (pixel_reset_armed && (!rst_pix_n || pixel_reset_fell)
        && ((cur_valid && cur_ready) || (ref_valid && ref_ready) || (pix_valid && pix_ready))) begin
      fail($sformatf("transfer after rst_pix_n fell: cur %0d ref %0d pix %0d", cur_valid && cur_ready,
                     ref_valid && ref_ready, pix_valid && pix_ready));
    end
    pixel_reset_fell = 1'b0;
    if (rst_pix_n) begin
      pixel_reset_armed = 1'b1;
    end
    if (cur_valid && cur_ready) begin
      current_moved = cycle;
    end
    if (ref_valid && ref_ready) begin
      reference_moved = cycle;
    end
    if (pix_valid && pix_ready) begin
      output_moved = cycle;
    end
    // Links idle from the third edge of a pixel reset; samples in flight are dropped
    if (pixel_reset_edges >= 4) begin
      if (cur_ready || ref_ready || pix_valid) begin
        fail($sformatf("pixel reset: cur_ready %0d ref_ready %0d pix_valid %0d after three cycles",
                       cur_ready, ref_ready, pix_valid));
      end
    end
    if (pixel_reset_edges == 4) begin
      output_queue.delete();
      output_index = 0;
    end
    // ref_ready itself stays low until the first D rows are in
    if (lag_watch && rst_pix_n) begin
      if (instance_count > 0 && (current_done[0] || rows_done[0] >= DELAY_ROWS)) begin
        lag_watch = 1'b0;
      end else if (ref_ready) begin
        fail("ref_ready high before the first D rows of the first stripe");
      end
    end
    reference_step();
    current_step();
    output_step();
    bus_step();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: more than %0d pixel cycles", cycle_limit));
    end
    if (output_queue.size() > 0) begin
      since_output = since_output + 1;
      if (since_output > progress_limit) begin
        fail($sformatf("no output sample for %0d cycles", progress_limit));
      end
    end else begin
      since_output = 0;
    end
  end

  // RING DOMAIN PROCESS
  always @(posedge clk_ring) begin
    if (rst_ring_n) begin
      ring_reset_edges = 0;
    end else begin
      ring_reset_edges = ring_reset_edges + 1;
    end
    if (ring_reset_edges >= 3) begin
      if (ring_in_valid && ring_in_ready) begin
        fail("ring word accepted during ring reset");
      end
      if (ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
    end
    if (ring_in_valid && ring_in_ready) begin
      ring_sent = ring_sent + 1;
      ring_in_valid <= 1'b0;
    end
    if (ring_out_valid && ring_out_ready) begin
      if (ring_expected > 0) begin
        ring_expected = ring_expected - 1;
        ring_responses.push_back(ring_out_data);
      end else if (ring_reset_edges == 0 || ring_reset_edges > 2) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end
    end
    ring_out_ready <= !ring_out_hold && (!ring_ready_random || ($urandom_range(3) != 0));
  end

  // RING ACCESS
  // Tasks never sample the ring ports themselves: the ring process sees each
  // transfer, drops ring_in_valid and counts it. A task drives the inputs 1 ns after
  // the edge, because Verilator resumes tasks ahead of the clocked processes.
  task automatic ring_offer(input logic [49:0] word);
    ring_expected = ring_expected + 1;
    @(posedge clk_ring);
    #1.0;
    ring_in_data = word;
    ring_in_valid = 1'b1;
  endtask

  task automatic ring_wait_taken(input int sent_before);
    int waited;
    waited = 0;
    while (ring_sent == sent_before) begin
      @(posedge clk_ring);
      waited = waited + 1;
      if (waited > 500) begin
        fail($sformatf("ring_in_ready low for 500 ring cycles (word %h)", ring_in_data));
      end
    end
  endtask

  task automatic ring_send(input logic [49:0] word);
    int sent_before;
    sent_before = ring_sent;
    ring_offer(word);
    ring_wait_taken(sent_before);
  endtask

  task automatic ring_receive(output logic [49:0] word);
    int waited;
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge clk_ring);
      waited = waited + 1;
      if (waited > 2000) begin
        fail("no ring response for 2000 ring cycles");
      end
    end
    word = ring_responses.pop_front();
  endtask

  task automatic ring_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic [49:0] response;
    ring_send({1'b0, 2'b00, write, NODE_ID, address, data});
    ring_receive(response);
    if (!response[49] || response[46] !== write || response[45:42] !== NODE_ID
        || response[41:32] !== address) begin
      fail($sformatf("ring response %h does not match request to address %h", response, address));
    end
    status = response[48:47];
    value = response[31:0];
    if (write && status == RING_DONE && value !== data) begin
      fail($sformatf("write response to %h carries %h, not the write data %h", address, value, data));
    end
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(1'b1, address, data, status, value);
    if (status !== expected) begin
      fail($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, expected));
    end
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 32'h0, status, value);
    if (status !== RING_DONE) begin
      fail($sformatf("read of %h: status %0d", address, status));
    end
  endtask

  task automatic ring_expect(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  // Status 1 is allowed while the crossing flushes after a reset
  task automatic ring_read_settled(input logic [9:0] address, output logic [31:0] value);
    logic [1:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, address, 32'h0, status, value);
      if (status == RING_DONE) begin
        return;
      end
      if (status != RING_IN_RESET) begin
        fail($sformatf("read of %h after reset: status %0d", address, status));
      end
    end
    fail($sformatf("read of %h still answers status 1 after 50 tries", address));
  endtask

  // Another node's word and a response word pass the node unchanged
  task automatic ring_pass(input logic [49:0] word);
    logic [49:0] received;
    ring_send(word);
    ring_receive(received);
    if (received !== word) begin
      fail($sformatf("ring word %h left as %h", word, received));
    end
  endtask

  // WAITS
  task automatic wait_pixel_cycles(input int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  function automatic bit drained();
    return output_queue.size() == 0 && current_queue.size() == 0 && !current_active && !current_offered
           && reference_queue.size() == 0 && !reference_active && !reference_offered;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk_pix);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: not finished after %0d cycles (current sample %0d, reference sample %0d, output sample %0d)",
                       what, limit, current_index, reference_index, output_index));
      end
    end
  endtask

  task automatic wait_rows(input int id, input int rows, input int limit);
    int waited;
    waited = 0;
    while (!current_done[id] && rows_done[id] < rows) begin
      @(posedge clk_pix);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("stripe %0d: current row %0d not reached", instance_number[id], rows));
      end
    end
  endtask

  task automatic wait_current_done(input int id, input int limit);
    wait_rows(id, 1 << 30, limit);
  endtask

  task automatic wait_output_started(input int id, input int limit);
    int waited;
    waited = 0;
    while (output_queue.size() > 0 && output_queue[0] == id && output_index == 0) begin
      @(posedge clk_pix);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("stripe %0d: no output after %0d cycles", instance_number[id], limit));
      end
    end
  endtask

  // CASE FILES
  task automatic load_cases(input string name);
    string path;
    int file;
    path = $sformatf("tests/cases/%s_stripes.hex", name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s is missing; run python3 tests/gen_cases.py", path));
    end
    $fclose(file);
    $readmemh(path, stripe_words);
    $readmemh($sformatf("tests/cases/%s_profile.hex", name), profile_words);
    $readmemh($sformatf("tests/cases/%s_current.hex", name), current_data);
    $readmemh($sformatf("tests/cases/%s_reference.hex", name), reference_data);
    $readmemh($sformatf("tests/cases/%s_expected.hex", name), expected_data);
    case_grain_bins = int'(stripe_words[0]);
    record_count = int'(stripe_words[1]);
    if (record_count < 1 || record_count > RECORD_LIMIT) begin
      fail($sformatf("%s holds %0d stripes", path, record_count));
    end
    for (int record = 0; record < record_count; record++) begin
      record_width[record] = int'(stripe_words[2 + RECORD_WORDS * record]);
      record_height[record] = int'(stripe_words[3 + RECORD_WORDS * record]);
      record_chroma[record] = int'(stripe_words[4 + RECORD_WORDS * record]);
      record_number[record] = int'(stripe_words[5 + RECORD_WORDS * record]);
      record_offset[record] = int'(stripe_words[6 + RECORD_WORDS * record]);
      record_reference_row_width[record] = int'(stripe_words[7 + RECORD_WORDS * record]);
      record_fault[record] = int'(stripe_words[8 + RECORD_WORDS * record]);
      record_fault_row[record] = int'(stripe_words[9 + RECORD_WORDS * record]);
      record_fault_column[record] = int'(stripe_words[10 + RECORD_WORDS * record]);
      if (record_offset[record] + samples_of(record) > SAMPLE_LIMIT) begin
        fail($sformatf("%s: stripe %0d does not fit the sample arrays", path, record));
      end
    end
  endtask

  // PROFILE
  task automatic load_profile(input int set);
    int position;
    int entries;
    position = 0;
    for (int skipped = 0; skipped < set; skipped++) begin
      position = position + 1 + int'(profile_words[position]);
    end
    entries = int'(profile_words[position]);
    for (int entry = 0; entry < entries; entry++) begin
      ring_write(10'(profile_words[position + 1 + entry] >> 8), {24'h0, profile_words[position + 1 + entry][7:0]},
                 RING_DONE);
    end
  endtask

  function automatic logic [31:0] profile_entry(input int set, input int level, input int bin);
    int position;
    logic [31:0] word;
    position = 0;
    for (int skipped = 0; skipped < set; skipped++) begin
      position = position + 1 + int'(profile_words[position]);
    end
    for (int entry = 0; entry < int'(profile_words[position]); entry++) begin
      word = profile_words[position + 1 + entry];
      if (int'(word >> 8) == int'(ADDRESS_SHADOW) + 64 * level + bin) begin
        return {24'h0, word[7:0]};
      end
    end
    return 32'h0;
  endfunction

  // Bin of the first entry of a level in a set, so readbacks look at a written bin
  function automatic int profile_bin(input int set, input int level);
    int position;
    int address;
    position = 0;
    for (int skipped = 0; skipped < set; skipped++) begin
      position = position + 1 + int'(profile_words[position]);
    end
    for (int entry = 0; entry < int'(profile_words[position]); entry++) begin
      address = int'(profile_words[position + 1 + entry] >> 8);
      if (address >= int'(ADDRESS_SHADOW) + 64 * level && address < int'(ADDRESS_SHADOW) + 64 * level + 64) begin
        return address - int'(ADDRESS_SHADOW) - 64 * level;
      end
    end
    fail($sformatf("profile set %0d writes no bin of level %0d", set, level + 1));
    return 0;
  endfunction

  task automatic set_chroma(input bit chroma);
    ring_write(ADDRESS_CONTROL, {31'h0, chroma}, RING_DONE);
    ring_expect(ADDRESS_CONTROL, 32'hFFFF_FFFF, {31'h0, chroma});
    control_chroma = chroma;
  endtask

  // Commit while idle: pending until each level's first coefficient of the next stripe
  task automatic commit_profile();
    ring_write(ADDRESS_COMMIT, 32'h1, RING_DONE);
    ring_expect(ADDRESS_COMMIT, 32'hF, 32'h1);
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(ADDRESS_COMMIT, value);
      if (!value[0]) begin
        return;
      end
    end
    fail("commit still pending after 200 polls");
  endtask

  // RESET AND PREAMBLE
  task automatic power_up();
    logic [31:0] value;
    #23.7;
    rst_pix_n = 1'b1;
    #7.4;
    rst_ring_n = 1'b1;
    wait_ring_cycles(4);
    ring_read(ADDRESS_IDENT, value);
    if (value !== IDENT_VALUE) begin
      fail($sformatf("IDENT reads %h", value));
    end
    ring_read(ADDRESS_CONFIG, value);
    if (value[31:16] !== 16'(DELAY_ROWS) || value[3:0] !== NODE_ID) begin
      fail($sformatf("CONFIG reads %h: D or node number wrong", value));
    end
    grain_bins = int'(value[15:8]);
    if (grain_bins < 16 || grain_bins > 64) begin
      fail($sformatf("CONFIG gives GRAIN_BINS %0d", grain_bins));
    end
    if (case_grain_bins != 0 && case_grain_bins != grain_bins) begin
      fail($sformatf("cases were generated for GRAIN_BINS %0d, the design has %0d; run tests/gen_cases.py",
                     case_grain_bins, grain_bins));
    end
    ring_read_settled(ADDRESS_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %h after power-up", value));
    end
  endtask

  task automatic finish_checks();
    logic [31:0] value;
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
    ring_read(ADDRESS_STRIPES, value);
    if (value[15:0] !== 16'(stripes_completed) || value[19:16] !== 4'(last_stripe_number)) begin
      fail($sformatf("STRIPES reads %h after %0d stripes ending with number %0d", value, stripes_completed,
                     last_stripe_number));
    end
  endtask

  task automatic pass();
    wait_pixel_cycles(4);
    if (!failed) begin
      $display("%s: %0d output stripes, %0d pixel cycles", test_name, stripes_completed, cycle);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // FULL-RATE WINDOW
  // The workload's full-rate window runs from the rising clk_pix edge of the first
  // pixel cycle in which both the current and the reference link transfer to that
  // of the last such cycle. The power check averages over it.
  realtime          full_rate_from_ns;
  realtime          full_rate_to_ns;
  longint           full_rate_first_cycle;
  longint           full_rate_last_cycle;
  int               full_rate_cycles;

  task automatic watch_full_rate();
    forever begin
      @(posedge clk_pix);
      if (cur_valid && cur_ready && ref_valid && ref_ready) begin
        if (full_rate_cycles == 0) begin
          full_rate_from_ns = $realtime;
          full_rate_first_cycle = cycle;
        end
        full_rate_to_ns = $realtime;
        full_rate_last_cycle = cycle;
        full_rate_cycles = full_rate_cycles + 1;
      end
    end
  endtask

  // TEST WORKLOAD
  // Maximum-strength grain on 512-sample stripes at full rate. The rate is measured
  // from the middle of stripe 1 to the middle of stripe 3, so the window crosses two
  // stripe boundaries on the input and on the output.
  task automatic test_workload();
    int stripe_samples;
    longint current_cycles;
    longint output_cycles;
    longint worst;
    int line_cycles;
    int latency;
    load_cases("workload");
    power_up();
    load_profile(0);
    commit_profile();
    stripe_samples = samples_of(0);
    mark_start = stripe_samples + stripe_samples / 2;
    mark_end = 3 * stripe_samples + stripe_samples / 2;
    full_rate_cycles = 0;
    fork
      watch_full_rate();
    join_none
    for (int stripe = 0; stripe < record_count; stripe++) begin
      void'(start_instance(stripe, record_number[stripe], 1'b1));
    end
    wait_drained(200000, "workload");
    if (full_rate_cycles == 0) begin
      fail("no pixel cycle in which both the current and the reference link transfer");
    end else begin
      $display("workload: both links transfer in %0d of the %0d pixel cycles from %.3f ns to %.3f ns",
               full_rate_cycles, full_rate_last_cycle - full_rate_first_cycle + 1, full_rate_from_ns,
               full_rate_to_ns);
      $display("FIGURE full_rate_from_ns %.3f", full_rate_from_ns);
      $display("FIGURE full_rate_to_ns %.3f", full_rate_to_ns);
    end
    if (current_cycle_end == 0 || output_cycle_end == 0) begin
      fail("rate window not reached");
    end
    current_cycles = current_cycle_end - current_cycle_start;
    output_cycles = output_cycle_end - output_cycle_start;
    worst = current_cycles > output_cycles ? current_cycles : output_cycles;
    line_cycles = int'((worst * LINE_SAMPLES + (mark_end - mark_start) - 1) / (mark_end - mark_start));
    $display("workload: %0d samples in %0d cycles accepted, %0d cycles delivered", mark_end - mark_start,
             current_cycles, output_cycles);
    latency = 0;
    for (int candidate = 7; candidate > 0; candidate--) begin
      if (bus_latency_mask[candidate]) begin
        latency = candidate;
      end
    end
    $display("FIGURE line_cycles %0d", line_cycles);
    $display("FIGURE bus_latency_cycles %0d", latency);
    if (line_cycles > LINE_CYCLES_LIMIT) begin
      fail($sformatf("%0d cycles per %0d samples, over %0d", line_cycles, LINE_SAMPLES, LINE_CYCLES_LIMIT));
    end
    ring_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
    finish_checks();
  endtask

  // TEST ZERO PROFILE
  // The working profile stays at its reset value of zero, so every stripe must leave
  // exactly as it came. Shadow bins written without a commit must not matter.
  task automatic build_zero_profile_cases();
    int offset;
    int value;
    int width;
    int height;
    offset = 0;
    record_count = 4;
    for (int record = 0; record < record_count; record++) begin
      case (record)
        0: begin width = 64; height = 16; end
        1: begin width = 512; height = 16; end
        2: begin width = 128; height = 32; end
        default: begin width = 128; height = 16; end
      endcase
      record_width[record] = width;
      record_height[record] = height;
      record_chroma[record] = record == 3 ? 1 : 0;
      record_number[record] = record + 9;
      record_offset[record] = offset;
      record_reference_row_width[record] = 0;
      record_fault[record] = FAULT_NONE;
      record_fault_row[record] = 32'hFFFF;
      record_fault_column[record] = 0;
      for (int index = 0; index < width * height; index++) begin
        case (record)
          0: value = $urandom_range(4095);
          1: value = ((index / width + index % width) % 2 == 1) ? 4095 : 0;
          2: value = ((index % width) * 29 + (index / width) * 131 + $urandom_range(63)) % 4096;
          default: value = $urandom_range(3) == 0 ? ($urandom_range(1) == 1 ? 4095 : 0) : $urandom_range(4095);
        endcase
        current_data[offset + index] = 12'(value);
        expected_data[offset + index] = 12'(value);
        reference_data[offset + index] = 12'($urandom_range(4095));
      end
      offset = offset + width * height;
    end
  endtask

  task automatic test_zero_profile();
    case_grain_bins = 0;
    build_zero_profile_cases();
    power_up();
    for (int level = 0; level < 3; level++) begin
      ring_write(ADDRESS_SHADOW + 10'(64 * level), 32'hFF, RING_DONE);
      ring_write(ADDRESS_SHADOW + 10'(64 * level + grain_bins - 1), 32'hFF, RING_DONE);
      ring_expect(ADDRESS_WORKING + 10'(64 * level), 32'hFF, 32'h0);
    end
    for (int stripe = 0; stripe < 3; stripe++) begin
      void'(start_instance(stripe, record_number[stripe], 1'b1));
    end
    wait_drained(100000, "luma stripes");
    set_chroma(1'b1);
    void'(start_instance(3, record_number[3], 1'b1));
    wait_drained(50000, "chroma stripe");
    finish_checks();
  endtask

  // TEST CHROMA
  task automatic test_chroma();
    load_cases("chroma");
    power_up();
    load_profile(0);
    commit_profile();
    set_chroma(1'b1);
    void'(start_instance(0, record_number[0], 1'b1));
    void'(start_instance(1, record_number[1], 1'b1));
    wait_drained(60000, "chroma stripes");
    set_chroma(1'b0);
    void'(start_instance(2, record_number[2], 1'b1));
    wait_drained(30000, "luma stripe after chroma");
    finish_checks();
  endtask

  // TEST MODE CHANGE
  // The chroma cases back to back in changing modes: chroma, luma, chroma. CONTROL is
  // written while the stripe before is still entering, so the next stripe follows it
  // on the current link without a gap and waits at the late pass for the last block
  // row of the other mode.
  task automatic test_mode_change();
    int id;
    load_cases("chroma");
    power_up();
    load_profile(0);
    commit_profile();
    set_chroma(1'b1);
    id = start_instance(0, record_number[0], 1'b1);
    wait_rows(id, 2, 20000);
    set_chroma(1'b0);
    id = start_instance(2, record_number[2], 1'b1);
    wait_rows(id, 2, 20000);
    set_chroma(1'b1);
    void'(start_instance(1, record_number[1], 1'b1));
    wait_drained(60000, "stripes in changing modes");
    finish_checks();
  endtask

  // TEST CHROMA WIDTHS
  // Chroma stripes of every legal width at full rate, back to back
  task automatic test_chroma_widths();
    int samples;
    load_cases("chroma_widths");
    power_up();
    load_profile(0);
    commit_profile();
    set_chroma(1'b1);
    samples = 0;
    for (int stripe = 0; stripe < record_count; stripe++) begin
      samples = samples + samples_of(stripe);
      void'(start_instance(stripe, record_number[stripe], 1'b1));
    end
    cycle_limit = cycle + 2 * longint'(samples) + 100000;
    progress_limit = 20000;
    wait_drained(2 * samples, "chroma stripes");
    finish_checks();
  endtask

  // TEST CHROMA PACED
  // Chroma stripes while one link pauses, or at full rate across a change of width.
  // Level-3 records of the coarse engine then meet the returns of an odd level-2 row.
  task automatic chroma_paced_start();
    load_cases("chroma_paced");
    power_up();
    load_profile(0);
    commit_profile();
    set_chroma(1'b1);
    progress_limit = 20000;
  endtask

  task automatic chroma_paced_stripes(input int first, input int last, input string what);
    int samples;
    samples = 0;
    for (int stripe = first; stripe <= last; stripe++) begin
      samples = samples + samples_of(stripe);
      void'(start_instance(stripe, record_number[stripe], 1'b1));
    end
    cycle_limit = cycle + 4 * longint'(samples) + 100000;
    wait_drained(4 * samples, what);
  endtask

  task automatic test_chroma_paced_current();
    chroma_paced_start();
    current_gap_percent = 50;
    chroma_paced_stripes(0, 2, "chroma stripes, current valid half the cycles");
    finish_checks();
  endtask

  // The phase of the pauses against the engine's slots matters, so both parities run
  task automatic test_chroma_paced_alternate();
    chroma_paced_start();
    current_alternate = 1'b1;
    for (int parity = 0; parity < 2; parity++) begin
      current_parity = 1'(parity);
      chroma_paced_stripes(0, 2, $sformatf("chroma stripes, current valid in cycles of parity %0d", parity));
    end
    finish_checks();
  endtask

  task automatic test_chroma_paced_reference();
    chroma_paced_start();
    reference_gap_percent = 50;
    chroma_paced_stripes(0, 1, "chroma stripes, reference valid half the cycles");
    finish_checks();
  endtask

  task automatic test_chroma_paced_output();
    chroma_paced_start();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    chroma_paced_stripes(0, 1, "chroma stripes, pix_ready half the cycles");
    finish_checks();
  endtask

  task automatic test_chroma_paced_widths();
    chroma_paced_start();
    current_gap_percent = 50;
    chroma_paced_stripes(3, 5, "chroma stripes of 96, 288 and 512, current valid half the cycles");
    finish_checks();
  endtask

  task automatic test_chroma_width_change();
    chroma_paced_start();
    chroma_paced_stripes(5, 8, "chroma stripes of 512 x 16 and 128 x 24 in turn");
    finish_checks();
  endtask

  // TEST BACKPRESSURE
  task automatic test_backpressure();
    load_cases("backpressure");
    power_up();
    load_profile(0);
    commit_profile();
    ready_mode = READY_ADVERSARIAL;
    for (int stripe = 0; stripe < record_count; stripe++) begin
      void'(start_instance(stripe, record_number[stripe], 1'b1));
    end
    wait_drained(300000, "backpressure");
    $display("backpressure: longest current stall %0d cycles", current_longest_stall);
    if (current_longest_stall < 200) begin
      fail($sformatf("output stops never reached the current input (longest stall %0d)", current_longest_stall));
    end
    finish_checks();
  endtask

  // TEST STALL AND IDLE
  task automatic test_stall_idle();
    int id;
    load_cases("stall_idle");
    power_up();
    load_profile(0);
    commit_profile();
    // Each stripe finishes by itself
    void'(start_instance(0, record_number[0], 1'b1));
    wait_drained(40000, "stripe without further current input");
    // Random gaps on both inputs and the output
    current_gap_percent = 40;
    reference_gap_percent = 60;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    void'(start_instance(1, record_number[1], 1'b1));
    id = start_instance(2, record_number[2], 1'b1);
    wait_current_done(id, 100000);
    // Blanking after stripe 2 while its last rows leave
    wait_pixel_cycles(3000);
    current_gap_percent = 0;
    reference_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    void'(start_instance(3, record_number[3], 1'b1));
    wait_drained(100000, "stall and idle");
    finish_checks();
  endtask

  // TEST NARROW AND WIDE
  task automatic test_narrow_wide();
    int first;
    lag_watch = 1'b1;
    load_cases("narrow_wide");
    power_up();
    load_profile(0);
    commit_profile();
    first = instance_count;
    for (int stripe = 0; stripe < record_count; stripe++) begin
      void'(start_instance(stripe, record_number[stripe], 1'b1));
    end
    wait_drained(150000, "narrow and wide stripes");
    for (int id = first; id < instance_count; id++) begin
      $display("narrow_wide: stripe %0d (%0d x %0d) took its first reference sample after %0d current rows",
               instance_number[id], record_width[instance_record[id]], record_height[instance_record[id]],
               first_reference_rows[id]);
    end
    // With the reference at half rate the current input runs as far ahead as the
    // sample delay allows, so a stripe of 16 rows after one of 24 ends while the late
    // pass of the taller stripe is still above its last rows. Every third stripe is
    // the taller one, so that it falls on each of the four stripe entries.
    reference_gap_percent = 50;
    for (int stripe = 0; stripe < 11; stripe++) begin
      void'(start_instance(stripe % 3 == 0 ? 2 : 0, stripe + 6, 1'b1));
    end
    wait_drained(100000, "stripes of 24 and 16 rows with a slow reference");
    reference_gap_percent = 0;
    finish_checks();
  endtask

  // TEST FRAMING
  task automatic test_framing();
    int id;
    load_cases("framing");
    power_up();
    load_profile(0);
    commit_profile();
    void'(start_instance(0, record_number[0], 1'b1));
    wait_drained(30000, "plain stripe");
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
    // Reference row ends every 32 samples of a 64-sample stripe
    void'(start_instance(1, record_number[1], 1'b1));
    wait_drained(30000, "stripe with reference row ends moved");
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h2);
    ring_write(ADDRESS_STATUS, 32'h2, RING_DONE);
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
    // Row 3 with its end of row in the middle
    void'(start_instance(2, record_number[2], 1'b1));
    wait_drained(30000, "stripe with a misplaced cur_eol");
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h1);
    ring_write(ADDRESS_STATUS, 32'h1, RING_DONE);
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
    // A reference stripe with the wrong number comes first and is discarded
    id = start_instance(3, record_number[3], 1'b0);
    queue_reference(id, 3, record_number[3] ^ 8, 1'b1);
    queue_reference(id, 3, record_number[3], 1'b0);
    wait_drained(40000, "stripe after a misnumbered reference");
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h4);
    ring_write(ADDRESS_STATUS, 32'h4, RING_DONE);
    // A cur_sos inside a stripe, a cur_eos before the row end, and a first row with
    // its cur_eol at no legal width
    for (int record = 4; record < 7; record++) begin
      void'(start_instance(record, record_number[record], 1'b1));
      wait_drained(30000, $sformatf("stripe %0d with a current framing fault", record_number[record]));
      ring_expect(ADDRESS_STATUS, 32'h1F, 32'h1);
      ring_write(ADDRESS_STATUS, 32'h1, RING_DONE);
    end
    void'(start_instance(7, record_number[7], 1'b1));
    wait_drained(30000, "plain stripe after the framing faults");
    finish_checks();
  endtask

  // TEST ODD HEIGHT
  // Each stripe outside the height limits must still leave whole, with its framing.
  // In the last part the current end of a stripe of 20 rows meets the last output
  // sample of the stripe before it. Both are held back, the output by pix_ready and
  // the current stripe's last sample by the bench, and then let go a few cycles
  // apart, so that at one of the offsets both ends reach the block in one cycle.
  task automatic test_odd_height();
    int leading;
    int following;
    load_cases("odd_height");
    power_up();
    load_profile(0);
    commit_profile();
    for (int record = 0; record < record_count; record += 2) begin
      void'(start_instance(record, record_number[record], 1'b1));
      wait_drained(30000, $sformatf("stripe of %0d rows", record_height[record]));
      ring_expect(ADDRESS_STATUS, 32'h1F, 32'h1);
      ring_write(ADDRESS_STATUS, 32'h1, RING_DONE);
      void'(start_instance(record + 1, record_number[record + 1], 1'b1));
      wait_drained(30000, "legal stripe after an odd height");
    end
    for (int offset = 4; offset <= 8; offset++) begin
      leading = start_instance(1, record_number[1] + offset, 1'b1);
      following = start_instance(0, record_number[0] + offset, 1'b1);
      current_last_held = following;
      while (!(current_instance == following && current_index == samples_of(0) - 1 && !current_offered)) begin
        @(posedge clk_pix);
      end
      while (output_queue[0] == leading && output_index < samples_of(1) - 16) begin
        @(posedge clk_pix);
      end
      if (output_queue[0] != leading) begin
        fail("stripe before the held current end left whole");
      end
      ready_mode = READY_STOPPED;
      wait_pixel_cycles(40);
      ready_mode = READY_ALWAYS;
      wait_pixel_cycles(offset);
      current_last_held = -1;
      wait_drained(30000, $sformatf("stripe of 20 rows let go %0d cycles after the output", offset));
      ring_expect(ADDRESS_STATUS, 32'h1F, 32'h1);
      ring_write(ADDRESS_STATUS, 32'h1, RING_DONE);
    end
    finish_checks();
  endtask

  // TEST COUNTER WRAP
  // The coarse engine counts rows across stripes in 12 bits. Its level-2 row counts
  // wrap every 8,192 current rows and its level-3 counts every 16,384. Stripes of 72
  // and 160 rows in turn end a stripe at row 8,192 and put row 16,384 in the middle
  // of one, and one more stripe follows. Within 400 rows of each wrap the current
  // input has gaps, so that the side information catches up with the level-2 work
  // there.
  task automatic watch_wrap();
    int row;
    int lap;
    forever begin
      @(posedge clk_pix);
      row = current_accepted / wrap_width;
      lap = row / WRAP_ROWS;
      current_gap_percent = (row % WRAP_ROWS >= WRAP_ROWS - WRAP_GAP_ROWS
                             || (lap > 0 && row % WRAP_ROWS < WRAP_GAP_ROWS)) ? 50 : 0;
      if (lap < 3 && current_stall > wrap_stall[lap]) begin
        wrap_stall[lap] = current_stall;
        wrap_stall_row[lap] = row;
      end
      if (current_stall > WRAP_STALL_LIMIT) begin
        fail($sformatf("current input stalled for %0d cycles at current row %0d", current_stall, row));
      end
    end
  endtask

  task automatic test_wrap();
    int rows;
    int samples;
    int record;
    int last_stripe;
    load_cases("wrap");
    power_up();
    load_profile(0);
    commit_profile();
    wrap_width = record_width[0];
    wrap_stall = '{0, 0, 0};
    wrap_stall_row = '{0, 0, 0};
    rows = 0;
    samples = 0;
    last_stripe = -1;
    for (int stripe = 0; last_stripe < 0 || stripe <= last_stripe; stripe++) begin
      record = stripe % record_count;
      if (record_width[record] != wrap_width) begin
        fail("wrap cases differ in width");
      end
      void'(start_instance(record, stripe, 1'b1));
      rows = rows + record_height[record];
      samples = samples + samples_of(record);
      if (last_stripe < 0 && rows > 2 * WRAP_ROWS) begin
        last_stripe = stripe + 1;
      end
    end
    $display("wrap: %0d stripes, %0d rows of %0d samples", last_stripe + 1, rows, wrap_width);
    cycle_limit = cycle + 2 * longint'(samples) + 100000;
    fork
      watch_wrap();
    join_none
    wait_drained(2 * samples, "stripes across the row count wraps");
    for (int lap = 0; lap < 3; lap++) begin
      $display("wrap: current rows %0d to %0d, longest current stall %0d cycles (at row %0d)", lap * WRAP_ROWS,
               lap * WRAP_ROWS + WRAP_ROWS - 1, wrap_stall[lap], wrap_stall_row[lap]);
    end
    finish_checks();
  endtask

  // TEST TALL STRIPE
  // A stripe taller than the height limit must leave whole with its framing and set
  // STATUS[0], and the legal stripe that follows it at once must be exact. Then a
  // stripe of the largest legal height and a legal one after it must both be exact.
  task automatic test_tall_stripe();
    int samples;
    load_cases("tall");
    if (record_height[0] != HEIGHT_LIMIT || record_height[1] != 16 || record_count != 4
        || record_height[2] <= HEIGHT_LIMIT || record_height[3] <= HEIGHT_LIMIT) begin
      fail("tall cases are not a stripe at the limit, a legal one and two above the limit");
    end
    power_up();
    load_profile(0);
    commit_profile();
    samples = 0;
    for (int record = 0; record < record_count; record++) begin
      samples = samples + samples_of(record) + samples_of(1);
    end
    cycle_limit = cycle + 2 * longint'(samples) + 100000;
    for (int record = 2; record < record_count; record++) begin
      void'(start_instance(record, record_number[record], 1'b1));
      void'(start_instance(1, record_number[record] + 8, 1'b1));
      wait_drained(2 * (samples_of(record) + samples_of(1)), $sformatf("stripe of %0d rows and a legal one",
                                                                      record_height[record]));
      ring_expect(ADDRESS_STATUS, 32'h1F, 32'h1);
      ring_write(ADDRESS_STATUS, 32'h1, RING_DONE);
      $display("tall_stripe: stripe of %0d rows and one of %0d left by pixel cycle %0d", record_height[record],
               record_height[1], cycle);
    end
    void'(start_instance(0, record_number[0], 1'b1));
    void'(start_instance(1, record_number[1], 1'b1));
    wait_drained(2 * (samples_of(0) + samples_of(1)), "stripe of the largest legal height and a legal one");
    finish_checks();
  endtask

  // TEST RATE
  // The workload's grain on stripes of one geometry, 512 x 64 unless +rate_cases
  // names another case set, in chroma mode for chroma cases. The case set's stripes
  // are sent in turn, with new numbers, in one batch for each start. The first batch
  // starts +rate_commit_gap cycles after the profile commit. Each of the +rate_gaps
  // later batches starts once the block has gone idle, after a gap of
  // +rate_gap_first cycles, growing by +rate_gap_step from batch to batch. A batch
  // holds enough stripes that its second to last stripes carry RATE_SAMPLES samples.
  // The figure is the cycles from the first output sample of the second stripe to
  // that of the last, per 4,350 samples, rounded up to a tenth, and every start is
  // held to the limit. +rate_ready_period slows the output for the check's own test.
  localparam int RATE_SAMPLES = 100000;

  task automatic test_rate();
    string cases;
    string kind;
    string start_name;
    string worst_name;
    int gaps;
    int gap_first;
    int gap_step;
    int commit_gap;
    int gap;
    int stripe_samples;
    int stripes;
    int first;
    int number;
    longint batch_samples;
    longint span_samples;
    longint span_cycles;
    longint tenths;
    longint worst_tenths;
    longint best_tenths;
    longint worst_cycles;
    longint worst_samples;
    longint stripe_cycles;
    longint longest;
    int longest_stripe;
    if (!$value$plusargs("rate_cases=%s", cases)) begin
      cases = "rate";
    end
    if (!$value$plusargs("rate_commit_gap=%d", commit_gap)) begin
      commit_gap = 0;
    end
    if (!$value$plusargs("rate_gaps=%d", gaps)) begin
      gaps = 1;
    end
    if (!$value$plusargs("rate_gap_first=%d", gap_first)) begin
      gap_first = 300;
    end
    if (!$value$plusargs("rate_gap_step=%d", gap_step)) begin
      gap_step = 1;
    end
    if ($value$plusargs("rate_ready_period=%d", ready_period)) begin
      if (ready_period < 2) begin
        fail("+rate_ready_period must be 2 or more");
      end
      ready_mode = READY_PERIODIC;
    end
    load_cases(cases);
    for (int record = 1; record < record_count; record++) begin
      if (record_width[record] != record_width[0] || record_height[record] != record_height[0]
          || record_chroma[record] != record_chroma[0]) begin
        fail($sformatf("%s: stripe %0d differs in geometry from stripe 0", cases, record));
      end
    end
    stripe_samples = samples_of(0);
    stripes = 2 + (RATE_SAMPLES + stripe_samples - 1) / stripe_samples;
    if ((gaps + 1) * stripes > INSTANCE_LIMIT) begin
      fail($sformatf("%0d batches of %0d stripes exceed %0d stripe instances", gaps + 1, stripes, INSTANCE_LIMIT));
    end
    power_up();
    set_chroma(record_chroma[0] != 0);
    load_profile(0);
    commit_profile();
    kind = record_chroma[0] != 0 ? "chroma" : "luma";
    $display("rate: %s stripes of %0d x %0d from the %s cases, %0d starts of %0d stripes", kind, record_width[0],
             record_height[0], cases, gaps + 1, stripes);
    number = 0;
    worst_tenths = 0;
    best_tenths = 0;
    worst_cycles = 0;
    worst_samples = 1;
    for (int start = 0; start <= gaps; start++) begin
      if (start == 0) begin
        gap = commit_gap;
        start_name = $sformatf("%0d cycles after the commit", gap);
      end else begin
        gap = gap_first + gap_step * (start - 1);
        start_name = $sformatf("idle and %0d cycles", gap);
      end
      wait_pixel_cycles(gap);
      first = instance_count;
      batch_samples = longint'(stripes) * stripe_samples;
      cycle_limit = cycle + 2 * batch_samples + 100000;
      for (int stripe = 0; stripe < stripes; stripe++) begin
        void'(start_instance(stripe % record_count, number, 1'b1));
        number = number + 1;
      end
      wait_drained(int'(2 * batch_samples), $sformatf("rate stripes from the start %s", start_name));
      span_samples = longint'(stripes - 2) * stripe_samples;
      span_cycles = first_output_cycle[first + stripes - 1] - first_output_cycle[first + 1];
      tenths = (span_cycles * LINE_SAMPLES * 10 + span_samples - 1) / span_samples;
      $display("rate: start %s, first output samples of stripes 2 and %0d, %0d samples in %0d cycles, %0d.%0d per %0d",
               start_name, stripes, span_samples, span_cycles, tenths / 10, tenths % 10, LINE_SAMPLES);
      longest = 0;
      longest_stripe = 0;
      for (int stripe = 1; stripe + 1 < stripes; stripe++) begin
        stripe_cycles = first_output_cycle[first + stripe + 1] - first_output_cycle[first + stripe];
        if (stripe_cycles > longest) begin
          longest = stripe_cycles;
          longest_stripe = stripe + 1;
        end
      end
      $display("rate: start %s, longest stripe %0d, %0d cycles for %0d samples", start_name, longest_stripe, longest,
               stripe_samples);
      if (start == 0 || tenths > worst_tenths) begin
        worst_tenths = tenths;
        worst_name = start_name;
        worst_cycles = span_cycles;
        worst_samples = span_samples;
      end
      if (start == 0 || tenths < best_tenths) begin
        best_tenths = tenths;
      end
    end
    $display("rate: worst %0d.%0d cycles per %0d samples, start %s, best %0d.%0d, limit %0d", worst_tenths / 10,
             worst_tenths % 10, LINE_SAMPLES, worst_name, best_tenths / 10, best_tenths % 10, LINE_CYCLES_LIMIT);
    finish_checks();
    if (worst_cycles * LINE_SAMPLES > longint'(LINE_CYCLES_LIMIT) * worst_samples) begin
      fail($sformatf("worst %0d.%0d cycles per %0d samples, over %0d, start %s", worst_tenths / 10,
                     worst_tenths % 10, LINE_SAMPLES, LINE_CYCLES_LIMIT, worst_name));
    end
  endtask

  // BIST SELECT AT A STRIPE'S END
  // Select requests go in back to back from the given output sample of the stripe
  // until its pix_eos has left. One answered while the stripe was still due must be
  // refused. One that may have met the stripe's end can also be done, and is then
  // undone.
  task automatic select_at_stripe_end(input int id, input int first_index);
    logic [1:0] status;
    logic [31:0] value;
    bit due;
    int refused;
    refused = 0;
    while (output_queue.size() > 0 && output_queue[0] == id && output_index < first_index) begin
      @(posedge clk_pix);
    end
    due = 1'b1;
    while (due) begin
      ring_access(1'b1, ADDRESS_BIST_CONTROL, 32'h2, status, value);
      due = output_queue.size() > 0 && output_queue[0] == id;
      if (due && status !== RING_REFUSED) begin
        fail($sformatf("BIST select answered status %0d with stripe %0d at output sample %0d", status,
                       instance_number[id], output_index));
      end
      if (status == RING_REFUSED) begin
        refused = refused + 1;
      end else if (status == RING_DONE) begin
        ring_write(ADDRESS_BIST_CONTROL, 32'h0, RING_DONE);
      end else begin
        fail($sformatf("BIST select after stripe %0d answered status %0d", instance_number[id], status));
      end
    end
    if (refused == 0) begin
      fail($sformatf("no BIST select met the end of stripe %0d", instance_number[id]));
    end
    ring_write(ADDRESS_STATUS, 32'h8, RING_DONE);
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
    ring_expect(ADDRESS_BIST_CONTROL, 32'h3, 32'h0);
  endtask

  // TEST BIST
  task automatic test_bist();
    logic [31:0] value;
    int id;
    int polls;
    int wait_index;
    load_cases("bist");
    ring_ready_random = 1'b1;
    power_up();
    // Ring node basics
    ring_pass({1'b0, 2'b00, 1'b1, OTHER_NODE, 10'h004, 32'hA5A5_0001});
    ring_pass({1'b1, 2'b10, 1'b0, NODE_ID, 10'h005, 32'h1234_5678});
    begin
      logic [1:0] status;
      ring_access(1'b0, 10'h007, 32'h0, status, value);
      if (status !== RING_MISSING) begin
        fail($sformatf("read of unused address 007: status %0d", status));
      end
      if (grain_bins < 64) begin
        ring_access(1'b1, ADDRESS_SHADOW + 10'(grain_bins), 32'h11, status, value);
        if (status !== RING_MISSING) begin
          fail($sformatf("write to shadow bin %0d of %0d: status %0d", grain_bins, grain_bins, status));
        end
      end
    end
    // Writes to IDENT and CONFIG change nothing
    ring_read(ADDRESS_CONFIG, value);
    ring_write(ADDRESS_IDENT, 32'h1234_5678, RING_DONE);
    ring_write(ADDRESS_CONFIG, 32'h8765_4321, RING_DONE);
    ring_expect(ADDRESS_IDENT, 32'hFFFF_FFFF, IDENT_VALUE);
    ring_expect(ADDRESS_CONFIG, 32'hFFFF_FFFF, value);
    // A passed word and a response wait in the node while ring_out_ready is low
    begin
      logic [49:0] passed;
      logic [49:0] first;
      logic [49:0] second;
      passed = {1'b0, 2'b00, 1'b1, OTHER_NODE, 10'h006, 32'h5A5A_0002};
      ring_out_hold = 1'b1;
      wait_ring_cycles(2);
      ring_send(passed);
      ring_send({1'b0, 2'b00, 1'b0, NODE_ID, ADDRESS_IDENT, 32'h0});
      wait_ring_cycles(10);
      if (ring_responses.size() != 0) begin
        fail("ring word left while ring_out_ready was low");
      end
      ring_out_hold = 1'b0;
      ring_receive(first);
      ring_receive(second);
      if (first === passed) begin
        first = second;
      end else if (second !== passed) begin
        fail($sformatf("ring word %h was not passed after a stop (left %h and %h)", passed, first, second));
      end
      if (first !== {1'b1, RING_DONE, 1'b0, NODE_ID, ADDRESS_IDENT, IDENT_VALUE}) begin
        fail($sformatf("IDENT read during a stop answered %h", first));
      end
    end
    load_profile(0);
    commit_profile();
    ring_expect(ADDRESS_BIST_STATUS, 32'h3, 32'h0);
    // Start and select refused while a stripe is in flight
    id = start_instance(0, record_number[0], 1'b1);
    wait_rows(id, 8, 20000);
    ring_write(ADDRESS_BIST_CONTROL, 32'h3, RING_REFUSED);
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h8);
    ring_write(ADDRESS_BIST_CONTROL, 32'h2, RING_REFUSED);
    ring_expect(ADDRESS_BIST_STATUS, 32'h3, 32'h0);
    ring_expect(ADDRESS_BIST_CONTROL, 32'h3, 32'h0);
    wait_drained(30000, "stripe during refused BIST start");
    ring_write(ADDRESS_STATUS, 32'h8, RING_DONE);
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
    wait_pixel_cycles(100);
    // BIST on all twelve macros, with a stripe offered all the while
    ring_write(ADDRESS_BIST_CONTROL, 32'h2, RING_DONE);
    streams_blocked = 1'b1;
    void'(start_instance(1, record_number[1], 1'b1));
    progress_limit = 400000;
    ring_write(ADDRESS_BIST_CONTROL, 32'h3, RING_DONE);
    ring_expect(ADDRESS_BIST_CONTROL, 32'h3, 32'h2);
    ring_read(ADDRESS_BIST_STATUS, value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("BIST_STATUS reads %h right after the start, expected busy", value));
    end
    polls = 0;
    while (value[1:0] !== 2'b10) begin
      wait_ring_cycles(20);
      ring_read(ADDRESS_BIST_STATUS, value);
      polls = polls + 1;
      if (polls > 2000 || value[1:0] == 2'b11 || value[1:0] == 2'b00) begin
        fail($sformatf("BIST_STATUS reads %h after %0d polls", value, polls));
      end
    end
    ring_expect(ADDRESS_BIST_PASS, 32'hFFF, 32'hFFF);
    ring_expect(ADDRESS_BIST_FAIL, 32'hFFF, 32'h0);
    $display("bist: all twelve macros passed after %0d polls", polls);
    streams_blocked = 1'b0;
    ring_write(ADDRESS_BIST_CONTROL, 32'h0, RING_DONE);
    progress_limit = 50000;
    wait_drained(30000, "stripe after BIST");
    ring_expect(ADDRESS_BIST_PASS, 32'hFFF, 32'hFFF);
    // The inverse still rebuilds the last rows when every earlier unit is done, and
    // the output then waits on it for two cycles at a time with no other unit busy.
    // A select lands in such a wait only at one phase of clk_ring, so the stripes
    // start at each of twelve pixel phases of clk_ring, and the first select aims at
    // the last wait of the stripe before, from zero to three ring cycles earlier. The
    // first arrivals then cover the samples from 24 before that wait to 20 after it.
    for (int repeat_count = 0; repeat_count < 48; repeat_count++) begin
      wait_index = output_wait_index > 0 ? output_wait_index : samples_of(1) / 2 + SELECT_LEAD;
      output_wait_index = 0;
      @(posedge clk_ring);
      wait_pixel_cycles(repeat_count % 12);
      id = start_instance(1, record_number[1] + repeat_count + 1, 1'b1);
      select_at_stripe_end(id, wait_index - SELECT_LEAD - 12 * (repeat_count / 12));
      wait_drained(30000, "stripe with BIST selects at its end");
    end
    finish_checks();
  endtask

  // TEST PROFILE COMMIT
  // Stripe 1 is fully in while its reference is held back, so its coarse levels have
  // started with the old profile and its level 1 has not. A commit then switches
  // level 1 at stripe 1 and levels 2 and 3 at stripe 2, as the cases expect.
  task automatic test_profile_commit();
    int first;
    int second;
    int bin;
    load_cases("profile_commit");
    power_up();
    load_profile(0);
    commit_profile();
    first = start_instance(0, record_number[0], 1'b1);
    second = start_instance(1, record_number[1], 1'b1);
    reference_hold_instance = second;
    // Shadow written during stripe 0, once the first commit has completed
    wait_output_started(first, 40000);
    wait_commit_done();
    if (current_done[second]) begin
      fail("stripe 1 was in before the shadow writes began");
    end
    load_profile(1);
    bin = profile_bin(1, 0);
    ring_expect(ADDRESS_WORKING + 10'(bin), 32'hFF, profile_entry(0, 0, bin));
    ring_expect(ADDRESS_SHADOW + 10'(bin), 32'hFF, profile_entry(1, 0, bin));
    wait_current_done(second, 60000);
    while (output_queue.size() > 0 && output_queue[0] == first) begin
      @(posedge clk_pix);
    end
    wait_pixel_cycles(2 * samples_of(1));
    ring_write(ADDRESS_COMMIT, 32'h1, RING_DONE);
    ring_expect(ADDRESS_COMMIT, 32'hF, 32'h1);
    // Requests that meet a pending commit
    ring_write(ADDRESS_SHADOW + 10'(bin), 32'h5A, RING_REFUSED);
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h10);
    ring_write(ADDRESS_COMMIT, 32'h1, RING_REFUSED);
    ring_expect(ADDRESS_SHADOW + 10'(bin), 32'hFF, profile_entry(1, 0, bin));
    // Level 1 switches with stripe 1, the coarse levels wait for stripe 2
    void'(start_instance(2, record_number[2], 1'b1));
    current_hold = 1'b1;
    reference_hold_instance = INSTANCE_LIMIT;
    wait_output_started(second, 40000);
    ring_expect(ADDRESS_COMMIT, 32'hF, 32'h3);
    ring_expect(ADDRESS_WORKING + 10'(bin), 32'hFF, profile_entry(1, 0, bin));
    ring_expect(ADDRESS_WORKING + 10'(128 + profile_bin(1, 2)), 32'hFF, profile_entry(0, 2, profile_bin(1, 2)));
    current_hold = 1'b0;
    wait_drained(60000, "stripes after the commit");
    ring_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
    ring_expect(ADDRESS_WORKING + 10'(128 + profile_bin(1, 2)), 32'hFF, profile_entry(1, 2, profile_bin(1, 2)));
    ring_write(ADDRESS_SHADOW + 10'(bin), 32'h5A, RING_DONE);
    ring_expect(ADDRESS_SHADOW + 10'(bin), 32'hFF, 32'h5A);
    ring_write(ADDRESS_STATUS, 32'h10, RING_DONE);
    finish_checks();
  endtask

  // TEST PIXEL RESET
  // Six resets, each right after a ring write and a ring read. The last access before
  // reset alternates between write and read, and an extra access in some rounds makes
  // both toggle parities occur for each, whatever the crossing does with status-1 accesses.
  task automatic test_reset_pix();
    logic [1:0] status;
    logic [31:0] value;
    logic [9:0] marker;
    int number;
    int leading;
    int cut;
    int after;
    bit last_is_write;
    bit extra;
    load_cases("reset_pix");
    power_up();
    number = 0;
    marker = ADDRESS_SHADOW + 10'(128 + grain_bins - 1);
    progress_limit = 20000;
    for (int round = 0; round < 6; round++) begin
      last_is_write = round < 3;
      extra = round % 3 == 1;
      if (round == 0) begin
        load_profile(0);
        commit_profile();
        leading = start_instance(0, number, 1'b1);
        void'(start_instance(0, number + 1, 1'b1));
        cut = start_instance(1, number + 2, 1'b1);
        number = number + 3;
        // The first stripe has left whole, so the commit is complete
        while (output_queue.size() > 0 && output_queue[0] == leading) begin
          @(posedge clk_pix);
        end
      end else begin
        // The profile is at its reset value from the first reset on
        leading = start_instance(2, number, 1'b1);
        cut = start_instance(1, number + 1, 1'b1);
        number = number + 2;
        wait_output_started(leading, 20000);
      end
      wait_rows(cut, 2, 20000);
      bus_force_valid = 1'b1;
      if (extra) begin
        ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0);
      end
      if (last_is_write) begin
        ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0);
        ring_write(marker, 32'h40 + 32'(round), RING_DONE);
      end else begin
        ring_write(marker, 32'h40 + 32'(round), RING_DONE);
        ring_expect(marker, 32'hFF, 32'h40 + 32'(round));
      end
      if (current_done[cut]) begin
        fail("stripe meant to be cut by the reset was already in");
      end
      #0.37;
      rst_pix_n = 1'b0;
      // A read during reset answers status 1; the ring domain itself still answers
      ring_access(1'b0, ADDRESS_STATUS, 32'h0, status, value);
      if (status !== RING_IN_RESET) begin
        fail($sformatf("read during pixel reset: status %0d", status));
      end
      ring_access(1'b1, marker, 32'h99, status, value);
      if (status !== RING_IN_RESET || value !== 32'h99) begin
        fail($sformatf("write during pixel reset: status %0d, data %h", status, value));
      end
      ring_expect(ADDRESS_IDENT, 32'hFFFF_FFFF, IDENT_VALUE);
      wait_pixel_cycles(40);
      bus_force_valid = 1'b0;
      // Sources resume with the next stripe number in the first cycle after reset
      current_abandon = round % 2 == 0;
      reference_abandon = round % 3 == 0;
      for (int entry = 0; entry < reference_queue.size(); entry++) begin
        reference_queue[entry].discard = 1'b1;
      end
      if (reference_active) begin
        reference_entry.discard = 1'b1;
      end
      if (round % 3 == 0) begin
        reference_queue.delete();
      end
      if (round % 3 == 2) begin
        queue_reference(cut, 1, instance_number[leading], 1'b1);
      end
      after = start_instance(2, number, 1'b1);
      number = number + 1;
      current_restart = 1'b1;
      reference_restart = 1'b1;
      #0.29;
      rst_pix_n = 1'b1;
      // A ring access in the first cycle after reset
      ring_access(1'b0, marker, 32'h0, status, value);
      if (status == RING_DONE && value[7:0] !== 8'h0) begin
        fail($sformatf("shadow bin reads %h after pixel reset", value));
      end else if (status != RING_DONE && status != RING_IN_RESET) begin
        fail($sformatf("first access after pixel reset: status %0d", status));
      end
      wait_drained(20000, "stripe after pixel reset");
      // Registers at reset values, and the write before reset not replayed
      ring_read_settled(marker, value);
      if (value[7:0] !== 8'h0) begin
        fail($sformatf("shadow bin written before reset reads %h after it", value));
      end
      ring_expect(ADDRESS_WORKING + 10'(profile_bin(0, 0)), 32'hFF, 32'h0);
      ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0);
      ring_expect(ADDRESS_COMMIT, 32'hF, 32'h0);
      ring_expect(ADDRESS_BIST_STATUS, 32'h3, 32'h0);
      if (first_reference_rows[after] < 0) begin
        fail("stripe after reset took no reference");
      end
    end
    // The block works with a profile after the resets
    ring_write(ADDRESS_STATUS, 32'h1F, RING_DONE);
    load_profile(0);
    commit_profile();
    void'(start_instance(0, number, 1'b1));
    wait_drained(20000, "stripe after the last reset");
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
  endtask

  // PIXEL RESET IN MID-STRIPE
  // The output and reference in flight are dropped. The current source goes on with
  // its stripe or abandons it, and the block discards the rest up to the next cur_sos.
  task automatic pixel_reset_drop(input bit abandon);
    output_queue.delete();
    output_index = 0;
    for (int entry = 0; entry < reference_queue.size(); entry++) begin
      reference_queue[entry].discard = 1'b1;
    end
    if (reference_active) begin
      reference_entry.discard = 1'b1;
    end
    current_abandon = abandon;
    reference_abandon = 1'b0;
    current_restart = 1'b1;
    reference_restart = 1'b1;
  endtask

  // TEST SHORT PIXEL RESET
  // Stripes of 160 x 32 at full rate. In each round a pulse on rst_pix_n cuts the
  // second of two stripes while the late pass works on the last block rows of the
  // first. The sources go on with the rest of their stripes and then send two more
  // with new numbers, which must leave bit-exact.
  localparam int SHORT_CUT_ROW = 11;

  task automatic test_reset_short();
    real pulse_ns [4];
    int number;
    int leading;
    int cut;
    pulse_ns = '{2.010, 4.550, 0.310, 2.010};
    load_cases("reset_short");
    power_up();
    load_profile(0);
    commit_profile();
    progress_limit = 20000;
    number = 0;
    for (int round = 0; round < 4; round++) begin
      leading = start_instance(round == 0 ? 0 : 2, number, 1'b1);
      cut = start_instance(round == 0 ? 1 : 3, number + 1, 1'b1);
      number = number + 2;
      wait_rows(cut, SHORT_CUT_ROW, 40000);
      if (current_done[cut] || output_queue.size() == 0 || output_queue[0] != leading) begin
        fail("short reset: the first stripe has left before the reset");
      end
      #(0.11 + 0.2 * round);
      $display("reset_short: rst_pix_n low for %0.3f ns from %0t, pixel cycle %0d", pulse_ns[round], $time, cycle);
      rst_pix_n = 1'b0;
      #(pulse_ns[round]);
      rst_pix_n = 1'b1;
      // The cut stripe's reference carries another number and sets STATUS[2]
      pixel_reset_drop(1'b0);
      void'(start_instance(2, number, 1'b1));
      void'(start_instance(3, number + 1, 1'b1));
      number = number + 2;
      wait_drained(60000, $sformatf("stripes after a pixel reset of %0.3f ns", pulse_ns[round]));
      ring_expect(ADDRESS_STATUS, 32'h1B, 32'h0);
      ring_write(ADDRESS_STATUS, 32'h1F, RING_DONE);
    end
    // The block works with a profile after the resets
    load_profile(0);
    commit_profile();
    void'(start_instance(0, number, 1'b1));
    wait_drained(40000, "stripe after the last reset");
    ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
  endtask

  // TEST PIXEL RESET PHASE
  // Resets that fall at eight phases between two clk_pix edges, each right after an
  // edge at which the current, reference and output links all moved.
  task automatic test_reset_phase();
    int number;
    int leading;
    int waited;
    load_cases("reset_pix");
    power_up();
    progress_limit = 20000;
    number = 0;
    for (int round = 0; round < 8; round++) begin
      leading = start_instance(2, number, 1'b1);
      void'(start_instance(2, number + 1, 1'b1));
      number = number + 2;
      wait_output_started(leading, 20000);
      waited = 0;
      while (current_moved != cycle || reference_moved != cycle || output_moved != cycle) begin
        @(posedge clk_pix);
        waited = waited + 1;
        if (waited > 4000) begin
          fail("reset phase: the three links never moved in one cycle");
        end
      end
      #(0.03 + 0.1 * round);
      $display("reset_phase: rst_pix_n falls %0.2f ns after an edge, pixel cycle %0d", 0.03 + 0.1 * round, cycle);
      rst_pix_n = 1'b0;
      wait_pixel_cycles(12 + round);
      #(0.07 * round);
      rst_pix_n = 1'b1;
      pixel_reset_drop(round % 2 == 1);
      void'(start_instance(2, number, 1'b1));
      number = number + 1;
      wait_drained(20000, "stripe after a pixel reset");
      ring_expect(ADDRESS_STATUS, 32'h1B, 32'h0);
      ring_write(ADDRESS_STATUS, 32'h1F, RING_DONE);
    end
  endtask

  // TEST RING RESET
  task automatic ring_traffic();
    int number;
    number = 0;
    while (traffic_on) begin
      if (current_queue.size() == 0) begin
        void'(start_instance(number % 3, number, 1'b1));
        number = number + 1;
      end
      @(posedge clk_pix);
    end
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    logic [9:0] marker;
    logic [49:0] held;
    logic [7:0] kept;
    int sent_before;
    bit last_is_write;
    bit extra;
    load_cases("reset_ring");
    // Scan mode takes the resets straight from the pins, so both held keep the links idle
    test_mode = 1'b1;
    wait_ring_cycles(3);
    if (cur_ready || ref_ready || pix_valid || ring_in_ready || ring_out_valid) begin
      fail("a link is active in scan mode with both resets held");
    end
    test_mode = 1'b0;
    power_up();
    load_profile(0);
    commit_profile();
    marker = ADDRESS_SHADOW + 10'(128 + grain_bins - 1);
    traffic_on = 1'b1;
    fork
      ring_traffic();
    join_none
    wait_commit_done();
    for (int round = 0; round < 7; round++) begin
      last_is_write = round < 3;
      extra = round % 3 == 1;
      wait_ring_cycles(3 + round);
      if (extra) begin
        ring_expect(ADDRESS_CONTROL, 32'h1, 32'h0);
      end
      if (round == 6) begin
        // An access waiting for the pixel domain is dropped without a response
        ring_send({1'b0, 2'b00, 1'b1, NODE_ID, marker, 32'h77});
        #1.3;
        rst_ring_n = 1'b0;
        ring_expected = 0;
      end else begin
        if (last_is_write) begin
          ring_expect(ADDRESS_STATUS, 32'h1F, 32'h0);
          ring_write(marker, 32'h20 + 32'(round), RING_DONE);
        end else begin
          ring_write(marker, 32'h20 + 32'(round), RING_DONE);
          ring_expect(marker, 32'hFF, 32'h20 + 32'(round));
        end
        #1.3;
        rst_ring_n = 1'b0;
      end
      // A word offered during reset must wait, and goes in the first cycle after it
      held = round % 2 == 0 ? {1'b0, 2'b00, 1'b0, NODE_ID, marker, 32'h0}
                            : {1'b0, 2'b00, 1'b0, OTHER_NODE, 10'h00C, 32'hCAFE_0000 + 32'(round)};
      sent_before = ring_sent;
      ring_offer(held);
      wait_ring_cycles(8);
      #2.1;
      rst_ring_n = 1'b1;
      ring_wait_taken(sent_before);
      ring_receive(held);
      if (round % 2 == 1) begin
        if (held !== {1'b0, 2'b00, 1'b0, OTHER_NODE, 10'h00C, 32'hCAFE_0000 + 32'(round)}) begin
          fail($sformatf("word for another node left as %h after ring reset", held));
        end
      end else begin
        if (!held[49] || (held[48:47] != RING_DONE && held[48:47] != RING_IN_RESET)) begin
          fail($sformatf("first access after ring reset answered %h", held));
        end
      end
      // The pixel domain kept its registers, and the write before reset was done once
      ring_read_settled(marker, value);
      if (round == 6) begin
        if (value[7:0] !== 8'h77 && value[7:0] !== 8'h25) begin
          fail($sformatf("shadow bin reads %h after a dropped write", value));
        end
      end else if (value[7:0] !== 8'(32'h20 + round)) begin
        fail($sformatf("shadow bin reads %h after ring reset, expected %h", value, 32'h20 + round));
      end
      ring_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
    end
    // Back-to-back reads after a ring reset, one every three ring cycles. Each burst starts
    // a cycle later than the last, so that some read meets the crossing just as it
    // finishes its flush.
    kept = value[7:0];
    for (int offset = 0; offset < 4; offset++) begin
      logic [49:0] response;
      bit done_seen;
      wait_ring_cycles(3);
      #1.3;
      rst_ring_n = 1'b0;
      wait_ring_cycles(4);
      #2.1;
      rst_ring_n = 1'b1;
      wait_ring_cycles(2 + offset);
      for (int k = 0; k < 8; k++) begin
        ring_send({1'b0, 2'b00, 1'b0, NODE_ID, marker, 32'h0});
      end
      done_seen = 1'b0;
      for (int k = 0; k < 8; k++) begin
        ring_receive(response);
        if (response[49:32] == {1'b1, RING_DONE, 1'b0, NODE_ID, marker} && response[7:0] == kept) begin
          done_seen = 1'b1;
        end else if (done_seen || response[49:32] != {1'b1, RING_IN_RESET, 1'b0, NODE_ID, marker}) begin
          fail($sformatf("read %0d after ring reset answered %h", k, response));
        end
      end
      if (!done_seen) begin
        fail("no read was done within eight after a ring reset");
      end
    end
    wait_ring_cycles(50);
    traffic_on = 1'b0;
    wait_drained(30000, "stripes during ring resets");
    if (stripes_completed < 6) begin
      fail($sformatf("only %0d stripes passed during the ring resets", stripes_completed));
    end
    finish_checks();
  endtask

  // SEQUENCE
  initial begin
    failed = 1'b0;
    cycle = 0;
    cycle_limit = 400000;
    progress_limit = 50000;
    since_output = 0;
    pixel_reset_edges = 0;
    pixel_reset_armed = 1'b0;
    pixel_reset_fell = 1'b0;
    current_moved = -1;
    reference_moved = -1;
    output_moved = -1;
    instance_count = 0;
    current_active = 1'b0;
    current_offered = 1'b0;
    current_hold = 1'b0;
    current_restart = 1'b0;
    current_abandon = 1'b0;
    current_last_held = -1;
    current_instance = 0;
    current_index = 0;
    current_gap_percent = 0;
    current_alternate = 1'b0;
    current_parity = 1'b0;
    current_stall = 0;
    current_longest_stall = 0;
    reference_active = 1'b0;
    reference_offered = 1'b0;
    reference_restart = 1'b0;
    reference_abandon = 1'b0;
    reference_entry = '0;
    reference_index = 0;
    reference_gap_percent = 0;
    reference_hold_instance = INSTANCE_LIMIT;
    output_index = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_period = 0;
    ready_stop = 0;
    ready_row_style = 0;
    ready_state = 1'b1;
    streams_blocked = 1'b0;
    lag_watch = 1'b0;
    control_chroma = 1'b0;
    stripes_completed = 0;
    last_stripe_number = 0;
    current_accepted = 0;
    output_accepted = 0;
    mark_start = -1;
    mark_end = -1;
    current_cycle_start = 0;
    current_cycle_end = 0;
    output_cycle_start = 0;
    output_cycle_end = 0;
    bus_latency_mask = 8'hFE;
    bus_edges = 0;
    bus_force_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      bus_history[i] = '0;
    end
    ring_expected = 0;
    ring_reset_edges = 0;
    ring_ready_random = 1'b0;
    ring_out_hold = 1'b0;
    ring_sent = 0;
    case_grain_bins = 0;
    grain_bins = 0;
    record_count = 0;
    traffic_on = 1'b0;
    // Inputs at power-up, both resets held
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    cur_data = '0;
    cur_valid = 1'b0;
    cur_sos = 1'b0;
    cur_eol = 1'b0;
    cur_eos = 1'b0;
    cur_stripe = '0;
    ref_data = '0;
    ref_valid = 1'b0;
    ref_sos = 1'b0;
    ref_eol = 1'b0;
    ref_eos = 1'b0;
    ref_stripe = '0;
    pix_ready = 1'b1;
    bus_in_data = '0;
    bus_in_valid = 1'b0;
    bus_in_tag = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_node_id = NODE_ID;
    ring_out_ready = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": test_workload();
      "zero_profile": test_zero_profile();
      "chroma": test_chroma();
      "mode_change": test_mode_change();
      "backpressure": test_backpressure();
      "reset_pix": test_reset_pix();
      "reset_ring": test_reset_ring();
      "reset_short": test_reset_short();
      "reset_phase": test_reset_phase();
      "profile_commit": test_profile_commit();
      "bist": test_bist();
      "narrow_wide": test_narrow_wide();
      "framing": test_framing();
      "stall_idle": test_stall_idle();
      "odd_height": test_odd_height();
      "wrap": test_wrap();
      "rate": test_rate();
      "tall_stripe": test_tall_stripe();
      "chroma_widths": test_chroma_widths();
      "chroma_paced_current": test_chroma_paced_current();
      "chroma_paced_alternate": test_chroma_paced_alternate();
      "chroma_paced_reference": test_chroma_paced_reference();
      "chroma_paced_output": test_chroma_paced_output();
      "chroma_paced_widths": test_chroma_paced_widths();
      "chroma_width_change": test_chroma_width_change();
      default: fail("unknown +test name");
    endcase
    pass();
  end

endmodule
