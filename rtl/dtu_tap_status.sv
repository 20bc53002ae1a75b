// ============================================================================
// dtu_tap_status.sv    Sequencer status snapshot into the tck domain
// ============================================================================

module dtu_tap_status (
  input  logic       clk_bus,
  input  logic       bus_func_rst_n,
  input  logic       bus_rst_n,
  input  logic       bus_trst_n,
  input  logic [2:0] seq_state,
  input  logic       triggered,
  input  logic       stopped,
  input  logic       clk_stop,
  input  logic       tck,
  input  logic       tck_rst_n,
  input  logic       tck_link_rst_n,
  output logic [5:0] status
);

  logic       req;
  logic       ack;
  logic [2:0] snapshot;

  // ==========================================================================
  // Bus end
  // ==========================================================================

  logic ack_sync;
  logic idle;
  logic primed;
  logic resend;
  logic reload;

  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_bus),
    .rst_n (bus_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign idle = ~req & ~ack_sync;

  // After a reset of this end the state of the tck end is not known, so
  // the first handshake sends the snapshot unchanged. Only after it has
  // completed is the tck end known to be idle, and the snapshot may change.
  assign resend = idle & ~primed;
  assign reload = idle & primed & (seq_state != snapshot);

  always_ff @(posedge clk_bus or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      req    <= 1'b0;
      primed <= 1'b0;
    end else begin
      primed <= primed | resend;
      if (req & ack_sync) begin
        req <= 1'b0;
      end else if (resend | reload) begin
        req <= 1'b1;
      end
    end
  end

  // Cleared only by tap_trst_n, which holds the tck end in reset meanwhile
  always_ff @(posedge clk_bus or negedge bus_trst_n) begin
    if (!bus_trst_n) begin
      snapshot <= 3'd0;
    end else if (reload) begin
      snapshot <= seq_state;
    end
  end

  // The state at the stop, for the tck end while clk_stop is high, when
  // clk_bus may be stopped and the handshake with it. It follows the
  // sequencer until STOPPED and then holds: it is steady from two clk_bus
  // cycles before clk_stop rises until one cycle after clk_stop falls, or
  // changes with it under the functional reset, which clears both. Only
  // that reset clears it, so tap_trst_n never changes it under clk_stop.
  logic [2:0] stop_state;

  always_ff @(posedge clk_bus or negedge bus_func_rst_n) begin
    if (!bus_func_rst_n) begin
      stop_state <= 3'd0;
    end else if (!stopped) begin
      stop_state <= seq_state;
    end
  end

  // ==========================================================================
  // tck end
  // ==========================================================================

  logic       req_sync;
  logic       take;
  logic [2:0] state_seen;
  logic [2:0] flags;

  dtu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (tck),
    .rst_n (tck_link_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge tck or negedge tck_link_rst_n) begin
    if (!tck_link_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  assign take = req_sync & ~ack;

  // Levels, valid also when clk_bus stops
  dtu_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'd0)
  ) u_flag_sync (
    .clk   (tck),
    .rst_n (tck_link_rst_n),
    .d     ({clk_stop, stopped, triggered}),
    .q     (flags)
  );

  // The state at the stop through a synchronizer of the same depth as the
  // flags, so that stop_seen and flags[2] are sampled at the same tck edges.
  // A value seen at two edges in a row, the later with clk_stop high, was
  // steady at both: stop_state changes only where clk_stop is low, and
  // reaches the synchronizer no earlier than the fall of clk_stop.
  logic [2:0] stop_seen;
  logic [2:0] stop_seen_last;
  logic       stop_steady;

  dtu_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'd0)
  ) u_stop_sync (
    .clk   (tck),
    .rst_n (tck_link_rst_n),
    .d     (stop_state),
    .q     (stop_seen)
  );

  always_ff @(posedge tck or negedge tck_link_rst_n) begin
    if (!tck_link_rst_n) begin
      stop_seen_last <= 3'd0;
    end else begin
      stop_seen_last <= stop_seen;
    end
  end

  assign stop_steady = flags[2] & (stop_seen == stop_seen_last);

  // While clk_stop is high the state at the stop goes before the handshake,
  // which may be waiting for a clk_bus that has stopped
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state_seen <= 3'd0;
    end else if (stop_steady) begin
      state_seen <= stop_seen;
    end else if (take) begin
      state_seen <= snapshot;
    end
  end

  assign status = {flags, state_seen};

endmodule
