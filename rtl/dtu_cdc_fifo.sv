// ============================================================================
// dtu_cdc_fifo.sv    Dual-clock FIFO of 256 core records
// ============================================================================

module dtu_cdc_fifo (
  input  logic         wr_clk,
  input  logic         rd_clk,
  input  logic         rst_core_n,
  input  logic         rst_bus_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_take
);

  function automatic logic [8:0] to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [8:0] to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Either reset empties both sides. All four synchronizers assert on a
  // clock edge because the flops here drive SRAM pins. A side clears its
  // pointer one period of its own clock or more after the reset falls, and
  // the change then needs two edges of the far clock to be used there. The
  // far side is in reset after two edges of its clock, so one period of the
  // near clock (6.0 or 7.5 ns) is left as margin.

  logic wr_rst_core_n;
  logic wr_rst_bus_n;
  logic wr_rst_n;
  logic rd_rst_bus_n;
  logic rd_rst_core_n;
  logic rd_rst_n;

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_wr_core (
    .clk       (wr_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (wr_rst_core_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_wr_bus (
    .clk       (wr_clk),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (wr_rst_bus_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_rd_bus (
    .clk       (rd_clk),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (rd_rst_bus_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_rd_core (
    .clk       (rd_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rd_rst_core_n)
  );

  assign wr_rst_n = wr_rst_core_n & wr_rst_bus_n;
  assign rd_rst_n = rd_rst_bus_n & rd_rst_core_n;

  // ==========================================================================
  // Write side (clk_core)
  // ==========================================================================

  // Pointers are held in Gray code only, so a disturbed update can move a
  // pointer by one step or not at all, never to an unrelated value.

  logic [8:0] wr_gray;
  logic [8:0] wr_index;
  logic [8:0] wr_gray_next;
  logic [8:0] free_gray;
  logic [8:0] free_gray_sync;
  logic       write;

  dtu_sync #(
    .WIDTH       (9),
    .RESET_VALUE (9'd0)
  ) u_free_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (free_gray),
    .q     (free_gray_sync)
  );

  assign write        = wr_en & ~wr_full;
  assign wr_index     = to_binary(wr_gray);
  assign wr_gray_next = write ? to_gray(wr_index + 9'd1) : wr_gray;

  // Full when 256 records are between the pointers
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= 9'd0;
      wr_full <= 1'b0;
    end else begin
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == {~free_gray_sync[8:7], free_gray_sync[6:0]});
    end
  end

  // ==========================================================================
  // Read side (clk_bus)
  // ==========================================================================

  // rd_gray points at the next SRAM word to read, and free_gray behind the
  // last record taken. Up to two records read ahead wait in the show
  // register (rd_data) and the spare register behind it, which keeps one
  // record per cycle flowing when rd_take is high in every cycle. Their
  // slots are freed only when they are taken, so the FIFO holds exactly
  // 256 records.

  logic [8:0]   rd_gray;
  logic [8:0]   wr_gray_sync;
  logic [8:0]   rd_index;
  logic         not_empty;
  logic         pop;
  logic         keep;
  logic         in_flight;
  logic         issue;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [127:0] ram_data;
  logic         show_load;
  logic         spare_load;

  dtu_sync #(
    .WIDTH       (9),
    .RESET_VALUE (9'd0)
  ) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_index  = to_binary(rd_gray);
  assign not_empty = rd_gray != wr_gray_sync;
  assign pop       = rd_take & rd_valid;
  assign keep      = rd_valid & ~pop;

  // Read when the show and spare registers can take every record already
  // read plus this one. rd_take reaches the SRAM read enable within the
  // cycle, so the packer must drive it from registered state.
  assign issue = not_empty & ~((keep & spare_valid) | (keep & in_flight) | (spare_valid & in_flight));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray     <= 9'd0;
      free_gray   <= 9'd0;
      in_flight   <= 1'b0;
      rd_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (issue) begin
        rd_gray <= to_gray(rd_index + 9'd1);
      end
      if (pop) begin
        free_gray <= to_gray(to_binary(free_gray) + 9'd1);
      end
      in_flight   <= issue;
      rd_valid    <= keep | spare_valid | in_flight;
      spare_valid <= (keep & spare_valid) | (in_flight & (keep | spare_valid));
    end
  end

  // SRAM read data is registered at the edge after the read
  assign show_load  = ~keep & (spare_valid | in_flight);
  assign spare_load = in_flight & (keep | spare_valid);

  logic show_clk;
  logic spare_clk;

  dtu_icg u_show_gate (
    .clk  (rd_clk),
    .en   (show_load),
    .te   (scan_en),
    .gclk (show_clk)
  );

  dtu_icg u_spare_gate (
    .clk  (rd_clk),
    .en   (spare_load),
    .te   (scan_en),
    .gclk (spare_clk)
  );

  always_ff @(posedge show_clk) begin
    rd_data <= spare_valid ? spare_data : ram_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= ram_data;
  end

  // ==========================================================================
  // SRAM slices
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_slice
    dtu_sram_2p256x32 u_ram (
      .hold    (scan_en),
      .wr_clk  (wr_clk),
      .wr_en   (write),
      .wr_addr (wr_index[7:0]),
      .wr_data (wr_data[32*s +: 32]),
      .rd_clk  (rd_clk),
      .rd_en   (issue),
      .rd_addr (rd_index[7:0]),
      .rd_data (ram_data[32*s +: 32])
    );
  end

endmodule
