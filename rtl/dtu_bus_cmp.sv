// ============================================================================
// dtu_bus_cmp.sv    Bus comparator with group select
// ============================================================================

module dtu_bus_cmp #(
  parameter int INDEX = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          run_enable,

  input  logic [1023:0] sample_data,
  input  logic [15:0]   sample_valid,
  input  logic          sample_live,

  input  logic          cfg_wr_en,
  input  logic [15:2]   cfg_addr,
  input  logic [31:0]   cfg_wr_data,
  input  logic [15:2]   cfg_rd_addr,
  output logic [31:0]   cfg_rd_data,

  output logic [3:0]    group,
  output logic          stage2_match,
  output logic [63:0]   stage2_value,
  output logic          match
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  localparam logic [4:0] REGION = 5'b00010;
  localparam logic [4:0] SLOT   = INDEX[4:0];

  logic        write_select;
  logic        read_select;
  logic        ctrl_en;
  logic        ctrl_eq;
  logic        ctrl_range;
  logic        ctrl_outside;
  logic [7:0]  ctrl_q;
  logic [7:0][31:0] word_q;
  logic [63:0] value;
  logic [63:0] mask;
  logic [63:0] low_bound;
  logic [63:0] high_bound;

  assign write_select = cfg_wr_en && cfg_addr[15:11] == REGION && cfg_addr[10:6] == SLOT;
  assign read_select  = cfg_rd_addr[15:11] == REGION && cfg_rd_addr[10:6] == SLOT;

  // CMP_CTRL
  dtu_cfg_reg #(
    .WIDTH (8)
  ) u_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_select && cfg_addr[5:2] == 4'd0),
    .d       ({cfg_wr_data[11:8], cfg_wr_data[3:0]}),
    .q       (ctrl_q)
  );

  assign {group, ctrl_outside, ctrl_range, ctrl_eq, ctrl_en} = ctrl_q;

  // VALUE, MASK, LOW, HIGH at word offsets 2 to 9
  for (genvar k = 0; k < 8; k++) begin : g_word
    dtu_cfg_reg #(
      .WIDTH (32)
    ) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (write_select && cfg_addr[5:2] == 4'(k + 2)),
      .d       (cfg_wr_data),
      .q       (word_q[k])
    );
  end

  assign value      = {word_q[1], word_q[0]};
  assign mask       = {word_q[3], word_q[2]};
  assign low_bound  = {word_q[5], word_q[4]};
  assign high_bound = {word_q[7], word_q[6]};

  // Read-back, combined with the other comparators and registered outside.
  // The low and high words are gathered apart and joined last. In the layout
  // the low words lie under bits 31:0 and the high words under bits 63:32,
  // so a gate that took one of each would need a wire across the band.
  logic [31:0] read_low;
  logic [31:0] read_high;

  always_comb begin
    read_low  = 32'd0;
    read_high = 32'd0;
    if (read_select) begin
      case (cfg_rd_addr[5:2])
        4'd0:    read_low  = {20'd0, group, 4'd0, ctrl_outside, ctrl_range, ctrl_eq, ctrl_en};
        4'd2:    read_low  = word_q[0];
        4'd3:    read_high = word_q[1];
        4'd4:    read_low  = word_q[2];
        4'd5:    read_high = word_q[3];
        4'd6:    read_low  = word_q[4];
        4'd7:    read_high = word_q[5];
        4'd8:    read_low  = word_q[6];
        4'd9:    read_high = word_q[7];
        default: ;
      endcase
    end
  end

  assign cfg_rd_data = read_low | read_high;

  // ==========================================================================
  // B1 group select
  // ==========================================================================

  logic             pipe_enable;
  logic             pipe_clk;
  logic [15:0][63:0] group_word;
  logic [63:0]      stage1_value;
  logic             stage1_valid;

  assign pipe_enable = run_enable & ctrl_en;
  assign group_word  = sample_data;

  dtu_icg u_pipe_gate (
    .clk  (clk),
    .en   (pipe_enable),
    .te   (scan_en),
    .gclk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage1_value <= group_word[group];
    stage2_value <= stage1_value;
  end

  // ==========================================================================
  // B2 compare
  // ==========================================================================

  // The byte flags are combined ahead of the B2 register, so that the traced
  // value can be picked from the registered match in the next cycle.

  logic [7:0] low_greater;
  logic [7:0] low_equal;
  logic [7:0] high_greater;
  logic [7:0] high_equal;
  logic [7:0] masked_equal;
  logic       above_low;
  logic       level_low;
  logic       above_high;
  logic       level_high;
  logic       equal_pass;
  logic       range_pass;

  // Per byte
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      low_greater[b]  = stage1_value[8*b +: 8] >  low_bound[8*b +: 8];
      low_equal[b]    = stage1_value[8*b +: 8] == low_bound[8*b +: 8];
      high_greater[b] = stage1_value[8*b +: 8] >  high_bound[8*b +: 8];
      high_equal[b]   = stage1_value[8*b +: 8] == high_bound[8*b +: 8];
      masked_equal[b] = ((stage1_value[8*b +: 8] ^ value[8*b +: 8]) & mask[8*b +: 8]) == 8'd0;
    end
  end

  // From the top byte down
  always_comb begin
    above_low  = 1'b0;
    level_low  = 1'b1;
    above_high = 1'b0;
    level_high = 1'b1;
    for (int b = 7; b >= 0; b--) begin
      above_low  = above_low  | (level_low  & low_greater[b]);
      level_low  = level_low  & low_equal[b];
      above_high = above_high | (level_high & high_greater[b]);
      level_high = level_high & high_equal[b];
    end
  end

  assign equal_pass = ~ctrl_eq | (&masked_equal);
  assign range_pass = ~ctrl_range | (((above_low | level_low) & ~above_high) ^ ctrl_outside);

  // ==========================================================================
  // Valid and match
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_match <= 1'b0;
      match        <= 1'b0;
    end else begin
      stage1_valid <= pipe_enable & sample_live & sample_valid[group];
      stage2_match <= stage1_valid & equal_pass & range_pass;
      match        <= stage2_match;
    end
  end

endmodule
