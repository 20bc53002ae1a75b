// ============================================================================
// dtu_tb_cdc_checks.sv    Assertions on the qualified-data crossings
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Command data, bus end
// ============================================================================

module dtu_tb_cmd_launch_checks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_req,
  input  logic         cmd_ack_sync,
  input  logic [1:0]   cmd_code,
  input  logic [767:0] cfg_shadow
);

  logic open;

  assign open = cmd_req | cmd_ack_sync;

  a_code_held: assert property (@(posedge clk) disable iff (!rst_n)
    open |=> $stable(cmd_code))
    else $error("cmd_code changed while the core command was open");

  // The code is loaded on the edge that raises cmd_req, but the shadows must
  // already hold on that edge.
  a_shadow_held: assert property (@(posedge clk) disable iff (!rst_n)
    (cmd_req || $past(open)) |-> $stable(cfg_shadow))
    else $error("a configuration shadow changed while the core command was open");

endmodule

// ============================================================================
// Command data, core end
// ============================================================================

module dtu_tb_cmd_capture_checks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_req,
  input  logic         cmd_start,
  input  logic [1:0]   cmd_code,
  input  logic [767:0] cfg_shadow
);

  logic         request_seen;
  logic [769:0] launched;

  // Crossing data when the request first reaches clk_core
  always_ff @(posedge clk) begin
    request_seen <= cmd_req;
    if (cmd_req && !request_seen) begin
      launched <= {cmd_code, cfg_shadow};
    end
  end

  a_capture_launched: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_start |-> {cmd_code, cfg_shadow} == launched)
    else $error("the core took command data that differs from the data launched with cmd_req");

endmodule

// ============================================================================
// Comparator load
// ============================================================================

module dtu_tb_cmp_load_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [8:0]  shadow_ctrl,
  input  logic [31:0] shadow_value,
  input  logic [31:0] shadow_mask,
  input  logic [8:0]  working_ctrl,
  input  logic [31:0] working_value,
  input  logic [31:0] working_mask
);

  a_load_taken: assert property (@(posedge clk) disable iff (!rst_n)
    load |=> {working_ctrl, working_value, working_mask} == $past({shadow_ctrl, shadow_value, shadow_mask}))
    else $error("a comparator loaded other values than its shadow held");

endmodule

// ============================================================================
// Status snapshot
// ============================================================================

module dtu_tb_status_checks (
  input  logic       clk_bus,
  input  logic       bus_rst_n,
  input  logic       req,
  input  logic       ack_sync,
  input  logic [2:0] snapshot,
  input  logic       tck,
  input  logic       tck_link_rst_n,
  input  logic       take,
  input  logic       stop_steady,
  input  logic [2:0] stop_seen,
  input  logic [2:0] state_seen
);

  // Bus end
  a_snapshot_held: assert property (@(posedge clk_bus) disable iff (!bus_rst_n)
    (req || ack_sync) |=> $stable(snapshot))
    else $error("the status snapshot changed while its request was open");

  // tck end
  logic       request_seen;
  logic [2:0] launched;

  always_ff @(posedge tck) begin
    request_seen <= req;
    if (req && !request_seen) begin
      launched <= snapshot;
    end
  end

  a_snapshot_launched: assert property (@(posedge tck) disable iff (!tck_link_rst_n)
    take |-> snapshot == launched)
    else $error("tck took a snapshot that differs from the one launched with its request");

  // While clk_stop is seen the state at the stop goes before a snapshot
  a_snapshot_taken: assert property (@(posedge tck) disable iff (!tck_link_rst_n)
    (take && !stop_steady) |=> state_seen == $past(snapshot))
    else $error("state_seen did not take the snapshot");

  a_stop_state_taken: assert property (@(posedge tck) disable iff (!tck_link_rst_n)
    stop_steady |=> state_seen == $past(stop_seen))
    else $error("state_seen did not take the state at the stop");

endmodule

// ============================================================================
// State at the stop
// ============================================================================

module dtu_tb_stop_state_checks (
  input  logic       clk_bus,
  input  logic       bus_func_rst_n,
  input  logic       clk_stop,
  input  logic [2:0] stop_state
);

  // The edges at which clk_stop rises and falls count as inside the stop,
  // because the tck end may see clk_stop high on either side of them.
  a_stop_state_held: assert property (@(posedge clk_bus) disable iff (!bus_func_rst_n)
    (clk_stop || $past(clk_stop)) |-> $stable(stop_state))
    else $error("stop_state changed while clk_stop was high");

endmodule

// ============================================================================
// Binds
// ============================================================================

// Bound into the modules, not the top, so that a flat netlist leaves them out.
bind dtu_core_link dtu_tb_cmd_launch_checks u_cmd_launch_checks (
  .clk          (clk),
  .rst_n        (rst_async_n),
  .cmd_req      (cmd_req),
  .cmd_ack_sync (cmd_ack_sync),
  .cmd_code     (cmd_code),
  .cfg_shadow   (cfg_shadow)
);

bind dtu_core dtu_tb_cmd_capture_checks u_cmd_capture_checks (
  .clk        (clk),
  .rst_n      (link_rst_n),
  .cmd_req    (cmd_req),
  .cmd_start  (cmd_start),
  .cmd_code   (cmd_code),
  .cfg_shadow (cfg_shadow)
);

bind dtu_core_cmp dtu_tb_cmp_load_checks u_cmp_load_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .load          (load),
  .shadow_ctrl   (shadow_ctrl),
  .shadow_value  (shadow_value),
  .shadow_mask   (shadow_mask),
  .working_ctrl  ({trace_en, event_en, halt_en, kind, outside, range, sel_addr, enabled}),
  .working_value (value),
  .working_mask  (mask)
);

bind dtu_tap_status dtu_tb_status_checks u_status_checks (
  .clk_bus        (clk_bus),
  .bus_rst_n      (bus_rst_n),
  .req            (req),
  .ack_sync       (ack_sync),
  .snapshot       (snapshot),
  .tck            (tck),
  .tck_link_rst_n (tck_link_rst_n),
  .take           (take),
  .stop_steady    (stop_steady),
  .stop_seen      (stop_seen),
  .state_seen     (state_seen)
);

bind dtu_tap_status dtu_tb_stop_state_checks u_stop_state_checks (
  .clk_bus        (clk_bus),
  .bus_func_rst_n (bus_func_rst_n),
  .clk_stop       (clk_stop),
  .stop_state     (stop_state)
);
