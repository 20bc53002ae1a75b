// ============================================================================
// dtu_trace_sel.sv    Traced group and value select
// ============================================================================

module dtu_trace_sel #(
  parameter int N_BUS_CMP = 24
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           run_enable,
  input  logic                           run_start,

  input  logic [1023:0]                  sample_data,
  input  logic [15:0]                    sample_valid,
  input  logic                           sample_live,

  input  logic [3:0]                     ctrl_group,
  input  logic                           group_auto,

  input  logic [N_BUS_CMP-1:0][3:0]      cmp_group,
  input  logic [N_BUS_CMP-1:0]           cmp_stage2_match,
  input  logic [N_BUS_CMP-1:0][63:0]     cmp_stage2_value,
  input  logic [N_BUS_CMP-1:0]           cmp_match,

  output logic [N_BUS_CMP-1:0]           match_vector,
  output logic                           traced_live,
  output logic [3:0]                     traced_group,
  output logic                           traced_valid,
  output logic [63:0]                    traced_value
);

  logic              run_clk;
  logic [15:0][63:0] group_word;

  assign group_word = sample_data;

  dtu_icg u_gate (
    .clk  (clk),
    .en   (run_enable),
    .te   (scan_en),
    .gclk (run_clk)
  );

  // ==========================================================================
  // Fixed group, B1 and B2
  // ==========================================================================

  logic [63:0] fixed_value1;
  logic [3:0]  fixed_group1;
  logic        fixed_valid1;
  logic [63:0] fixed_value2;
  logic [3:0]  fixed_group2;
  logic        fixed_valid2;
  logic        live1;
  logic        live2;

  always_ff @(posedge run_clk) begin
    fixed_value1 <= group_word[ctrl_group];
    fixed_group1 <= ctrl_group;
    fixed_value2 <= fixed_value1;
    fixed_group2 <= fixed_group1;
  end

  // Samples still in flight from an earlier run are dropped at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed_valid1 <= 1'b0;
      fixed_valid2 <= 1'b0;
      live1        <= 1'b0;
      live2        <= 1'b0;
      traced_live  <= 1'b0;
    end else begin
      fixed_valid1 <= sample_live & sample_valid[ctrl_group];
      fixed_valid2 <= fixed_valid1;
      live1        <= sample_live & ~run_start;
      live2        <= live1 & ~run_start;
      traced_live  <= live2 & ~run_start;
    end
  end

  // ==========================================================================
  // B3 lowest matching comparator
  // ==========================================================================

  logic [N_BUS_CMP-1:0] lowest_hit;
  logic                 any_match;
  logic                 pick_auto;
  logic [63:0]          auto_value;
  logic [3:0]           auto_group;

  always_comb begin
    any_match  = 1'b0;
    auto_value = 64'd0;
    auto_group = 4'd0;
    for (int i = 0; i < N_BUS_CMP; i++) begin
      lowest_hit[i] = cmp_stage2_match[i] & ~any_match;
      any_match      = any_match | cmp_stage2_match[i];
    end
    for (int i = 0; i < N_BUS_CMP; i++) begin
      auto_value = auto_value | ({64{lowest_hit[i]}} & cmp_stage2_value[i]);
      auto_group = auto_group | ({4{lowest_hit[i]}} & cmp_group[i]);
    end
  end

  assign pick_auto = group_auto & any_match;

  always_ff @(posedge run_clk) begin
    traced_value <= pick_auto ? auto_value : fixed_value2;
    traced_group <= pick_auto ? auto_group : fixed_group2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traced_valid <= 1'b0;
    end else begin
      traced_valid <= pick_auto | fixed_valid2;
    end
  end

  assign match_vector = cmp_match & {N_BUS_CMP{traced_live}};

endmodule
