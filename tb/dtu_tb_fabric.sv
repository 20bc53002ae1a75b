// ============================================================================
// dtu_tb_fabric.sv    Watch-bus driver with clock-stop freeze
// ============================================================================

`timescale 1ns/1ps

module dtu_tb_fabric #(
  parameter int HISTORY = 65536
) (
  input  logic          clk,
  input  logic          clk_stop_req,
  output int            cycle,
  output logic [1023:0] wb_data,
  output logic [15:0]   wb_valid
);

  import dtu_tb_pkg::*;

  localparam real SKEW = 1.0;

  // ==========================================================================
  // Settings that the tests change
  // ==========================================================================

  bit              random_mode    = 1'b0;
  int              valid_percent  = 50;
  bit              freeze_on_stop = 1'b1;
  bit              frozen         = 1'b0;
  int              frozen_cycle   = -1;
  logic [1023:0]   queue_data[$];
  logic [15:0]     queue_valid[$];
  rng_t            rng;

  // ==========================================================================
  // Sample history (sample k is the value captured at bus edge k)
  // ==========================================================================

  logic [1023:0]   hist_data  [HISTORY];
  logic [15:0]     hist_valid [HISTORY];
  realtime         edge_time  [HISTORY];

  function automatic bit held(int k);
    return k >= 1 && k <= cycle && cycle - k < HISTORY;
  endfunction

  function automatic logic [1023:0] data_at(int k);
    return hist_data[k % HISTORY];
  endfunction

  function automatic logic [15:0] valid_at(int k);
    return hist_valid[k % HISTORY];
  endfunction

  function automatic void push(logic [1023:0] data, logic [15:0] valid);
    queue_data.push_back(data);
    queue_valid.push_back(valid);
  endfunction

  function automatic logic [1023:0] random_data();
    logic [1023:0] d;
    for (int g = 0; g < 16; g++)
      d[64*g +: 64] = rng.next64();
    return d;
  endfunction

  function automatic logic [15:0] random_valid();
    logic [15:0] v;
    for (int g = 0; g < 16; g++)
      v[g] = rng.chance(valid_percent);
    return v;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  initial begin
    rng      = new(64'h5EED_F00D);
    cycle    = 0;
    wb_data  = '0;
    wb_valid = '0;
    forever begin
      @(posedge clk);
      edge_time[(cycle + 1) % HISTORY] = $realtime;
      #(SKEW);
      cycle++;
      hist_data[cycle % HISTORY]  = wb_data;
      hist_valid[cycle % HISTORY] = wb_valid;

      if (freeze_on_stop && clk_stop_req === 1'b1 && !frozen) begin
        frozen       = 1'b1;
        frozen_cycle = cycle;
      end

      if (!frozen) begin
        if (queue_data.size() > 0) begin
          wb_data  = queue_data.pop_front();
          wb_valid = queue_valid.pop_front();
        end else if (random_mode) begin
          wb_data  = random_data();
          wb_valid = random_valid();
        end else begin
          wb_data  = random_data();
          wb_valid = '0;
        end
      end
    end
  end

endmodule
