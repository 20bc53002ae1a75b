// ============================================================================
// dtu_trace_buf.sv    Trace buffer, four banks of two SRAMs
// ============================================================================

module dtu_trace_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [10:0]  rec_index,
  input  logic [127:0] rec_data,

  input  logic         rd_req,
  input  logic [12:0]  rd_addr,
  output logic         rd_ready,
  output logic [31:0]  rd_data
);

  // rd_addr is the word address in the trace window. Bits 12:2 give the
  // record, bit 1 the SRAM of the bank (1 for record bits 127:64) and bit 0
  // the upper half of its 64 bits.

  // ==========================================================================
  // Read arbitration
  // ==========================================================================

  logic        pending;
  logic [12:0] pending_addr;
  logic        read_active;
  logic [12:0] read_addr;
  logic [1:0]  read_bank;
  logic [3:0]  write_hit;
  logic        conflict;
  logic        issue;

  assign read_active = rd_req | pending;
  assign read_addr   = pending ? pending_addr : rd_addr;
  assign read_bank   = read_addr[3:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_hit[b] = rec_valid && rec_index[1:0] == 2'(b);
    end
  end

  // A read that meets a write to its bank waits one cycle. The next record
  // goes to the next bank, so it never waits twice.
  assign conflict = read_active & write_hit[read_bank];
  assign issue    = read_active & ~conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active) begin
      pending_addr <= read_addr;
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic         data_clk;
  logic [127:0] write_data;

  dtu_icg u_data_gate (
    .clk  (clk),
    .en   (rec_valid),
    .te   (scan_en),
    .gclk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= rec_data;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]       read_hi_done;
  logic [3:0]       read_lo_done;
  logic [3:0][63:0] hold_hi;
  logic [3:0][63:0] hold_lo;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        bank_read;
    logic [8:0]  addr;
    logic        write_en;
    logic        read_hi;
    logic        read_lo;
    logic [63:0] dout_hi;
    logic [63:0] dout_lo;
    logic        hi_done;
    logic        lo_done;
    logic        hi_clk;
    logic        lo_clk;
    logic [63:0] hi_q;
    logic [63:0] lo_q;

    assign bank_read = issue && read_bank == 2'(b);

    // Pin registers. The address loads in every cycle, so that no enable
    // lies on the path from the AHB address pins.
    always_ff @(posedge clk) begin
      addr <= write_hit[b] ? rec_index[10:2] : read_addr[12:4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_en        <= 1'b0;
        read_hi         <= 1'b0;
        read_lo         <= 1'b0;
        hi_done         <= 1'b0;
        lo_done         <= 1'b0;
      end else begin
        write_en        <= write_hit[b];
        read_hi         <= bank_read & read_addr[1];
        read_lo         <= bank_read & ~read_addr[1];
        hi_done         <= read_hi;
        lo_done         <= read_lo;
      end
    end

    // Record bits 127:64
    dtu_sram_sp512x64 u_hi (
      .clk     (clk),
      .hold    (scan_en),
      .wr_en   (write_en),
      .rd_en   (read_hi),
      .addr    (addr),
      .wr_data (write_data[127:64]),
      .rd_data (dout_hi)
    );

    // Record bits 63:0
    dtu_sram_sp512x64 u_lo (
      .clk     (clk),
      .hold    (scan_en),
      .wr_en   (write_en),
      .rd_en   (read_lo),
      .addr    (addr),
      .wr_data (write_data[63:0]),
      .rd_data (dout_lo)
    );

    // Read data is registered in the cycle after the read, next to DOUT.
    dtu_icg u_hi_gate (
      .clk  (clk),
      .en   (hi_done),
      .te   (scan_en),
      .gclk (hi_clk)
    );

    dtu_icg u_lo_gate (
      .clk  (clk),
      .en   (lo_done),
      .te   (scan_en),
      .gclk (lo_clk)
    );

    always_ff @(posedge hi_clk) begin
      hi_q <= dout_hi;
    end

    always_ff @(posedge lo_clk) begin
      lo_q <= dout_lo;
    end

    assign read_hi_done[b] = hi_done;
    assign read_lo_done[b] = lo_done;
    assign hold_hi[b]      = hi_q;
    assign hold_lo[b]      = lo_q;
  end

  // ==========================================================================
  // Read result
  // ==========================================================================

  logic [1:0]  result_bank;
  logic        result_hi;
  logic        result_upper;
  logic [63:0] result_word;

  always_ff @(posedge clk) begin
    if (issue) begin
      result_bank  <= read_bank;
      result_hi    <= read_addr[1];
      result_upper <= read_addr[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= |{read_hi_done, read_lo_done};
    end
  end

  assign result_word = result_hi ? hold_hi[result_bank] : hold_lo[result_bank];
  assign rd_data     = result_upper ? result_word[63:32] : result_word[31:0];

endmodule
