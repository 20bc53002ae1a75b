// ============================================================================
// dtu_core_cmp.sv    Core comparator with working configuration
// ============================================================================

module dtu_core_cmp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [8:0]  shadow_ctrl,
  input  logic [31:0] shadow_value,
  input  logic [31:0] shadow_mask,
  input  logic        beat_valid,
  input  logic [31:0] beat_pc,
  input  logic        beat_mem,
  input  logic        beat_store,
  input  logic [31:0] beat_addr,
  output logic        enabled,
  output logic        match,
  output logic        halt_match,
  output logic        event_match,
  output logic        trace_match
);

  // ==========================================================================
  // Working configuration
  // ==========================================================================

  logic        config_clk;
  logic        sel_addr;
  logic        range;
  logic        outside;
  logic [1:0]  kind;
  logic        halt_en;
  logic        event_en;
  logic        trace_en;
  logic [31:0] value;
  logic [31:0] mask;

  // The gate also opens during reset. A simulation that starts from random
  // values sees no reset edge when the reset net starts low, so these flops
  // clear only on a clock edge.
  dtu_icg u_config_gate (
    .clk  (clk),
    .en   (load | ~rst_n),
    .te   (scan_en),
    .gclk (config_clk)
  );

  // The shadow is stable while the load enable can be high, so it is taken
  // without a synchronizer.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled  <= 1'b0;
      sel_addr <= 1'b0;
      range    <= 1'b0;
      outside  <= 1'b0;
      kind     <= 2'd0;
      halt_en  <= 1'b0;
      event_en <= 1'b0;
      trace_en <= 1'b0;
    end else begin
      enabled  <= shadow_ctrl[0];
      sel_addr <= shadow_ctrl[1];
      range    <= shadow_ctrl[2];
      outside  <= shadow_ctrl[3];
      kind     <= shadow_ctrl[5:4];
      halt_en  <= shadow_ctrl[6];
      event_en <= shadow_ctrl[7];
      trace_en <= shadow_ctrl[8];
    end
  end

  always_ff @(posedge config_clk) begin
    value <= shadow_value;
    mask  <= shadow_mask;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [31:0] operand;
  logic        kind_pass;
  logic        source_pass;
  logic        equal_pass;
  logic        in_range;
  logic        test_pass;
  logic        hit;

  assign operand = sel_addr ? beat_addr : beat_pc;

  // Access kind
  always_comb begin
    case (kind)
      2'd0:    kind_pass = 1'b1;
      2'd1:    kind_pass = beat_mem & ~beat_store;
      2'd2:    kind_pass = beat_mem & beat_store;
      default: kind_pass = beat_mem;
    endcase
  end

  assign source_pass = ~sel_addr | beat_mem;

  // Masked value and range
  assign equal_pass = ((operand ^ value) & mask) == 32'd0;
  assign in_range   = (operand >= value) && (operand <= mask);
  assign test_pass  = range ? (in_range ^ outside) : equal_pass;

  assign hit = beat_valid & enabled & kind_pass & source_pass & test_pass;

  // Match flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match       <= 1'b0;
      halt_match  <= 1'b0;
      event_match <= 1'b0;
      trace_match <= 1'b0;
    end else begin
      match       <= hit;
      halt_match  <= hit & halt_en;
      event_match <= hit & event_en;
      trace_match <= hit & trace_en;
    end
  end

endmodule
