// ============================================================================
// dtu_tap_status.sv    Sequencer status snapshot into the tck domain
// ============================================================================

module dtu_tap_status (
  input  logic       clk_bus,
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

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state_seen <= 3'd0;
    end else if (take) begin
      state_seen <= snapshot;
    end
  end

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

  assign status = {flags, state_seen};

endmodule
