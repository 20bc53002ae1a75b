// ============================================================================
// dtu_tap.sv    JTAG TAP controller and dump port
// ============================================================================

module dtu_tap (
  input  logic       tck,
  input  logic       tap_trst_n,
  input  logic       clk_bus,
  input  logic       rst_bus_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic [3:0] dump_shift,
  input  logic [3:0] dump_in,
  output logic       dump_out,
  input  logic [2:0] seq_state,
  input  logic       triggered,
  input  logic       stopped,
  input  logic       clk_stop
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // Every other code, 1111 among them, selects BYPASS
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_STATUS    = 4'b0010;
  localparam logic [3:0]  IR_DUMP_SEL  = 4'b0011;
  localparam logic [3:0]  IR_DUMP      = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D7A_0001;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic tck_rst_n;
  logic tck_bus_rst_n;
  logic tck_link_rst_n;
  logic bus_rst_n;
  logic bus_trst_n;
  logic bus_link_rst_n;

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_rst_tck (
    .clk       (tck),
    .rst_in_n  (tap_trst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tck_rst_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_bus_tck (
    .clk       (tck),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (tck_bus_rst_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_rst_bus (
    .clk       (clk_bus),
    .rst_in_n  (rst_bus_n),
    .scan_mode (scan_mode),
    .rst_out_n (bus_rst_n)
  );

  dtu_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_tck_bus (
    .clk       (clk_bus),
    .rst_in_n  (tap_trst_n),
    .scan_mode (scan_mode),
    .rst_out_n (bus_trst_n)
  );

  assign tck_link_rst_n = tck_rst_n & tck_bus_rst_n;
  assign bus_link_rst_n = bus_rst_n & bus_trst_n;

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  logic [5:0] status;

  dtu_tap_status u_status (
    .clk_bus        (clk_bus),
    .bus_func_rst_n (bus_rst_n),
    .bus_rst_n      (bus_link_rst_n),
    .bus_trst_n     (bus_trst_n),
    .seq_state      (seq_state),
    .triggered      (triggered),
    .stopped        (stopped),
    .clk_stop       (clk_stop),
    .tck            (tck),
    .tck_rst_n      (tck_rst_n),
    .tck_link_rst_n (tck_link_rst_n),
    .status         (status)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = 4'b0001;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
      default:    ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_shift_next;
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic [1:0]  chain;
  logic [31:0] dr;
  logic [31:0] dr_next;
  logic        dr_clk;

  // IDCODE, STATUS, DUMP_SEL and BYPASS share one shift register, with tdi
  // entering at the length of the selected register.
  always_comb begin
    dr_next = dr;
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:   dr_next = IDCODE_VALUE;
        IR_STATUS:   dr_next = {26'd0, status};
        IR_DUMP_SEL: dr_next = {30'd0, chain};
        default:     dr_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:   dr_next = {tdi, dr[31:1]};
        IR_STATUS:   dr_next = {24'd0, tdi, dr[7:1]};
        IR_DUMP_SEL: dr_next = {30'd0, tdi, dr[1]};
        default:     dr_next = {31'd0, tdi};
      endcase
    end
  end

  dtu_icg u_dr_gate (
    .clk  (tck),
    .en   ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .te   (scan_en),
    .gclk (dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    dr <= dr_next;
  end

  // Chain select
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      chain <= 2'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      chain <= 2'd0;
    end else if ((state == UPDATE_DR) && (ir == IR_DUMP_SEL)) begin
      chain <= dr[1:0];
    end
  end

  // ==========================================================================
  // TDO and dump port
  // ==========================================================================

  logic tdo_next;
  logic dump_active;

  assign dump_active = (ir == IR_DUMP);

  // tdo is launched on the rising edge with the bit that the standard would
  // drive after the following falling edge, which leaves the whole period
  // for the port budget.
  always_comb begin
    if (state_next == SHIFT_DR) begin
      tdo_next = dump_active ? dump_in[chain] : dr_next[0];
    end else if (state_next == SHIFT_IR) begin
      tdo_next = ir_shift_next[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo        <= 1'b0;
      dump_shift <= 4'd0;
      dump_out   <= 1'b0;
    end else begin
      tdo        <= tdo_next;
      dump_shift <= ((state_next == SHIFT_DR) && dump_active) ? (4'b0001 << chain) : 4'b0000;
      dump_out   <= tdi;
    end
  end

endmodule
