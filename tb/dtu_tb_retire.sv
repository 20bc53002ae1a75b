// ============================================================================
// dtu_tb_retire.sv    Retire-port driver
// ============================================================================

`timescale 1ns/1ps

module dtu_tb_retire #(
  parameter int HISTORY = 131072
) (
  input  logic        clk,
  output int          cycle,
  output logic        core_ret_valid,
  output logic [31:0] core_ret_pc,
  output logic        core_ret_mem,
  output logic        core_ret_store,
  output logic [31:0] core_ret_addr
);

  import dtu_tb_pkg::*;
  import dtu_model_pkg::beat_t;

  localparam real SKEW = 1.0;

  // ==========================================================================
  // Settings that the tests change
  // ==========================================================================

  bit          random_beats  = 1'b0;
  int          valid_percent = 70;
  int          mem_percent   = 40;
  logic [31:0] pc_base       = 32'h0000_1000;
  int          pc_span       = 64;
  logic [31:0] addr_base     = 32'h2000_0000;
  int          addr_span     = 65536;
  bit          beat_valid_q[$];
  beat_t       beat_q[$];
  rng_t        rng;

  // ==========================================================================
  // History (beat presented in cycle n is sampled at core edge n+1)
  // ==========================================================================

  bit          hist_valid [HISTORY];
  beat_t       hist_beat  [HISTORY];
  realtime     edge_time  [HISTORY];

  function automatic void push(bit valid, beat_t b);
    beat_valid_q.push_back(valid);
    beat_q.push_back(b);
  endfunction

  function automatic void push_idle(int n);
    beat_t b;
    b = '0;
    repeat (n)
      push(1'b0, b);
  endfunction

  function automatic beat_t random_beat();
    beat_t b;
    b.mem   = rng.chance(mem_percent);
    b.store = b.mem && rng.chance(50);
    b.pc    = pc_base + 32'(4 * rng.range(0, pc_span - 1));
    b.addr  = addr_base + 32'(4 * rng.range(0, addr_span - 1));
    return b;
  endfunction

  function automatic int pending();
    return beat_q.size();
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  initial begin
    beat_t b;
    bit    v;
    rng            = new(64'hC0DE_BEA7);
    cycle          = 0;
    core_ret_valid = 1'b0;
    core_ret_pc    = '0;
    core_ret_mem   = 1'b0;
    core_ret_store = 1'b0;
    core_ret_addr  = '0;
    forever begin
      @(posedge clk);
      edge_time[(cycle + 1) % HISTORY] = $realtime;
      #(SKEW);
      cycle++;
      if (beat_q.size() > 0) begin
        v = beat_valid_q.pop_front();
        b = beat_q.pop_front();
      end else if (random_beats) begin
        v = rng.chance(valid_percent);
        b = random_beat();
      end else begin
        v = 1'b0;
        b = random_beat();
      end
      hist_valid[cycle % HISTORY] = v;
      hist_beat[cycle % HISTORY]  = b;
      core_ret_valid = v;
      core_ret_pc    = b.pc;
      core_ret_mem   = b.mem;
      core_ret_store = b.store;
      core_ret_addr  = b.addr;
    end
  end

endmodule
