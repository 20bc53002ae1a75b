// ============================================================================
// dtu_halt.sv    Halt request flop and halt action receiver
// ============================================================================

module dtu_halt (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_rst_n,
  input  logic [7:0] halt_match,
  input  logic       clear,
  input  logic       act_req,
  output logic       act_ack,
  output logic       halt_req
);

  // ==========================================================================
  // Halt action from the bus side
  // ==========================================================================

  logic act_sync;
  logic act_start;

  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_act_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (act_req),
    .q     (act_sync)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      act_ack <= 1'b0;
    end else begin
      act_ack <= act_sync;
    end
  end

  assign act_start = act_sync & ~act_ack;

  // ==========================================================================
  // Halt request
  // ==========================================================================

  logic set;

  assign set = (|halt_match) | act_start;

  // Set wins over a clear in the same cycle. The flop drives core_halt_req
  // directly and is placed at the west edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_req <= 1'b0;
    end else if (set) begin
      halt_req <= 1'b1;
    end else if (clear) begin
      halt_req <= 1'b0;
    end
  end

endmodule
