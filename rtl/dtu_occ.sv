// ============================================================================
// dtu_occ.sv    On-chip clock controller for one domain
// ============================================================================

module dtu_occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic ctl_si,
  output logic ctl_so,
  output logic clk_root
);

  // ==========================================================================
  // Control bits
  // ==========================================================================

  logic       ctl_clk;
  logic [2:0] ctl_q;

  dtu_icg u_ctl_gate (
    .clk  (scan_clk),
    .en   (scan_en),
    .te   (1'b0),
    .gclk (ctl_clk)
  );

  // ctl_q[0] capture enable, ctl_q[2:1] pulses minus one
  always_ff @(posedge ctl_clk) begin
    ctl_q <= {ctl_si, ctl_q[2:1]};
  end

  assign ctl_so = ctl_q[0];

  // ==========================================================================
  // Pulse generator
  // ==========================================================================

  logic       pgen_rst_n;
  logic       pgen_start;
  logic       pgen_open;
  logic       pgen_done;
  logic [1:0] pgen_count;

  assign pgen_rst_n = ~scan_en;

  // Fall of scan_en
  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pgen_sync (
    .clk   (clk_func),
    .rst_n (pgen_rst_n),
    .d     (1'b1),
    .q     (pgen_start)
  );

  // The gate enable moves on the falling edge, while the latch of u_gate is
  // open and its output is low, so that every pulse is a full high phase.
  always_ff @(negedge clk_func or negedge pgen_rst_n) begin
    if (!pgen_rst_n) begin
      pgen_open  <= 1'b0;
      pgen_done  <= 1'b0;
      pgen_count <= 2'd0;
    end else if (pgen_open) begin
      if (pgen_count == 2'd0) begin
        pgen_open <= 1'b0;
        pgen_done <= 1'b1;
      end else begin
        pgen_count <= pgen_count - 2'd1;
      end
    end else if (pgen_start && !pgen_done) begin
      pgen_open  <= ctl_q[0];
      pgen_done  <= ~ctl_q[0];
      pgen_count <= ctl_q[2:1];
    end
  end

  // ==========================================================================
  // Gate and mux
  // ==========================================================================

  logic gate_en;
  logic clk_gated;
  logic mux_sel;

  assign gate_en = pgen_open | ~scan_mode;
  assign mux_sel = scan_mode & scan_en;

  dtu_icg u_gate (
    .clk  (clk_func),
    .en   (gate_en),
    .te   (1'b0),
    .gclk (clk_gated)
  );

  dtu_clk_mux u_mux (
    .clk0    (clk_gated),
    .clk1    (scan_clk),
    .sel     (mux_sel),
    .clk_out (clk_root)
  );

endmodule
