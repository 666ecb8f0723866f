// Prefetch buffers of stored rows read in step: three chunk banks per lane filled in turn, one sample a column.
module uele_store_buffer #(
  parameter int SIZE = 7,                     // samples in one chunk
  parameter int LANES = 1                     // rows consumed together
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic [LANES-1:0]                       load,
  input  logic [LANES*SIZE*12-1:0]               load_word,
  input  logic [LANES*$clog2(SIZE+1)-1:0]        load_count,
  input  logic                                   consume,
  output logic [LANES*12-1:0]                    head,
  output logic [LANES-1:0]                       available,
  output logic [LANES-1:0]                       low      // may take the next chunk
);

  localparam int BANKS = 3;
  localparam int COUNT_WIDTH = $clog2(SIZE + 1);
  localparam int INDEX_WIDTH = $clog2(SIZE);
  localparam int SELECT_COPIES = (LANES + 3) / 4;   // one per four lanes

  function automatic logic [1:0] bank_following(input logic [1:0] b);
    return (b == 2'(BANKS - 1)) ? 2'd0 : b + 2'd1;
  endfunction

  logic [11:0]            bank [LANES][BANKS][SIZE];
  logic                   bank_full [LANES][BANKS];
  logic [1:0]             write_bank [LANES];
  logic [COUNT_WIDTH-1:0] bank_count [BANKS];
  logic [1:0]             read_bank;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_last;
  logic [SELECT_COPIES-1:0][BANKS*SIZE-1:0] read_position_replica;

  // The lanes consume together and load the same chunk sequence, so the k-th chunk of every lane sits in
  // bank k mod 3 with the same count, and one read position serves all lanes. It is kept decoded, bit
  // SIZE * read_bank + read_index, in one copy per four lanes. Each copy has a process of its own, so that
  // synthesis keeps the copies apart.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_position_copy
    always_ff @(posedge clk) begin
      if (reset)
        read_position_replica[c] <= (BANKS*SIZE)'(1);
      else if (consume && read_last)
        read_position_replica[c] <= (BANKS*SIZE)'(1) << (SIZE * 32'(bank_following(read_bank)));
      else if (consume)
        read_position_replica[c] <= read_position_replica[c] << 1;
    end
  end

  // Heads by the decoded read position, which maps to fewer cells than an index mux
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head[12*i +: 12] = 12'd0;
      for (int j = 0; j < BANKS; j++)
        for (int k = 0; k < SIZE; k++)
          head[12*i +: 12] = head[12*i +: 12] | ({12{read_position_replica[i / 4][SIZE*j + k]}} & bank[i][j][k]);
      available[i] = bank_full[i][read_bank];
      low[i] = ~bank_full[i][write_bank[i]];
    end
  end

  assign read_last = COUNT_WIDTH'(read_index) + COUNT_WIDTH'(1) == bank_count[read_bank];

  // BANKS
  // A short last chunk of a row holds too few samples to cover the fetch of the chunk after it. With three
  // banks the next row's first chunk is fetched while the row's last two chunks are read, so rows follow
  // each other without a gap.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++)
      if (load[i]) begin
        for (int k = 0; k < SIZE; k++)
          bank[i][write_bank[i]][k] <= load_word[12*(SIZE*i + k) +: 12];
        bank_count[write_bank[i]] <= load_count[COUNT_WIDTH*i +: COUNT_WIDTH];
      end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < BANKS; j++)
          bank_full[i][j] <= 1'b0;
        write_bank[i] <= 2'd0;
      end
      read_bank <= 2'd0;
      read_index <= '0;
    end else begin
      for (int i = 0; i < LANES; i++)
        if (load[i]) begin
          bank_full[i][write_bank[i]] <= 1'b1;
          write_bank[i] <= bank_following(write_bank[i]);
        end
      if (consume) begin
        if (read_last) begin
          for (int i = 0; i < LANES; i++)
            bank_full[i][read_bank] <= 1'b0;
          read_bank <= bank_following(read_bank);
          read_index <= '0;
        end else begin
          read_index <= read_index + INDEX_WIDTH'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!reset && load[i])
        assert (!bank_full[i][write_bank[i]] && load_count[COUNT_WIDTH*i +: COUNT_WIDTH] != '0);
      if (!reset && load[i] && write_bank[i] == read_bank && bank_full[0][read_bank])
        assert (load_count[COUNT_WIDTH*i +: COUNT_WIDTH] == bank_count[read_bank]);
      if (!reset && consume)
        assert (bank_full[i][read_bank]);
    end
    for (int c = 0; c < SELECT_COPIES; c++)
      if (!reset && consume)
        assert (read_position_replica[c] == (BANKS*SIZE)'(1) << (SIZE * 32'(read_bank) + 32'(read_index)));
  end

endmodule
