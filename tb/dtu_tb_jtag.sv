// ============================================================================
// dtu_tb_jtag.sv    JTAG host, falling-edge drive
// ============================================================================

`timescale 1ns/1ps

module dtu_tb_jtag (
  input  logic       tck,
  output logic       tms,
  output logic       tdi,
  input  logic       tdo,
  input  logic [3:0] dump_shift,
  input  logic [3:0] dump_in,
  input  logic       dump_out
);

  // The low phase of tck is fixed at 25 ns, so the host samples 1 ns before
  // the rising edge. Stretches of tck fall into the high phase.
  localparam real SAMPLE_NS = 24.0;

  typedef enum int {
    TLR, IDLE, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t state    = TLR;
  bit         checking = 1'b1;
  int         checks   = 0;
  int         errors   = 0;
  realtime    capture_time;

  // What the host saw before each rising edge of a data scan, from the edge
  // that leaves Capture-DR to the edge that enters Run-Test/Idle
  bit         recording = 1'b0;
  bit         hook_tdo      [$];
  logic [3:0] hook_dump_in  [$];
  bit         hook_dump_out [$];
  logic [3:0] hook_shift    [$];
  bit         hook_tdi      [$];

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t s, bit m);
    case (s)
      TLR:      return m ? TLR    : IDLE;
      IDLE:     return m ? SEL_DR : IDLE;
      SEL_DR:   return m ? SEL_IR : CAP_DR;
      CAP_DR:   return m ? EX1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EX1_DR : SHIFT_DR;
      EX1_DR:   return m ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return m ? EX2_DR : PAUSE_DR;
      EX2_DR:   return m ? UPD_DR : SHIFT_DR;
      UPD_DR:   return m ? SEL_DR : IDLE;
      SEL_IR:   return m ? TLR    : CAP_IR;
      CAP_IR:   return m ? EX1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EX1_IR : SHIFT_IR;
      EX1_IR:   return m ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return m ? EX2_IR : PAUSE_IR;
      EX2_IR:   return m ? UPD_IR : SHIFT_IR;
      UPD_IR:   return m ? SEL_DR : IDLE;
      default:  return TLR;
    endcase
  endfunction

  // ==========================================================================
  // One tck cycle
  // ==========================================================================

  // Drives TMS and TDI after the falling edge and returns TDO as sampled at
  // the following rising edge.
  task automatic step(input bit m, input bit d, output logic out);
    @(negedge tck);
    tms = m;
    tdi = d;
    #(SAMPLE_NS);
    out = tdo;
    if (recording) begin
      hook_tdo.push_back(tdo);
      hook_dump_in.push_back(dump_in);
      hook_dump_out.push_back(dump_out);
      hook_shift.push_back(dump_shift);
      hook_tdi.push_back(d);
    end
    checks++;
    if (checking && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
      errors++;
      $error("TAP: tap_tdo is %b in state %s, must be 0 outside Shift-IR and Shift-DR",
             tdo, state.name());
    end
    @(posedge tck);
    if (state == CAP_DR)
      capture_time = $realtime;
    state = next_state(state, m);
  endtask

  task automatic steps(input bit m, input int n);
    logic unused;
    repeat (n)
      step(m, 1'b0, unused);
  endtask

  // Five ones reach Test-Logic-Reset from any state
  task automatic do_reset_by_tms();
    steps(1'b1, 5);
    steps(1'b0, 1);
  endtask

  // Assumes the Run-Test/Idle state or Test-Logic-Reset
  task automatic goto_idle();
    if (state != IDLE)
      do_reset_by_tms();
  endtask

  // ==========================================================================
  // Register scans
  // ==========================================================================

  task automatic do_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic b;
    goto_idle();
    step(1'b1, 1'b0, b);
    step(1'b1, 1'b0, b);
    step(1'b0, 1'b0, b);
    step(1'b0, 1'b0, b);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], b);
      captured[i] = b;
    end
    step(1'b1, 1'b0, b);
    step(1'b0, 1'b0, b);
  endtask

  // Shifts n bits through the selected data register, LSB first

  task automatic do_shift_dr(input int n, input bit in_bits[$], output bit out_bits[$]);
    logic b;
    goto_idle();
    hook_tdo.delete();
    hook_dump_in.delete();
    hook_dump_out.delete();
    hook_shift.delete();
    hook_tdi.delete();
    out_bits.delete();
    step(1'b1, 1'b0, b);
    step(1'b0, 1'b0, b);
    recording = 1'b1;
    step(1'b0, 1'b0, b);
    for (int i = 0; i < n; i++) begin
      step(i == n - 1, in_bits[i], b);
      out_bits.push_back(b);
    end
    step(1'b1, 1'b0, b);
    step(1'b0, 1'b0, b);
    recording = 1'b0;
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  // One process drives the port; callers queue a scan and wait for it,
  // which keeps the simulator from copying the scan code into every caller.
  localparam int OP_IR     = 0;
  localparam int OP_DR     = 1;
  localparam int OP_RESET  = 2;
  localparam int OP_RESYNC = 3;

  int         op_req = 0;
  int         op_ack = 0;
  int         op_kind;
  int         op_length;
  logic [3:0] op_code;
  logic [3:0] op_captured;
  bit         op_in  [$];
  bit         op_out [$];

  initial begin
    forever begin
      wait (op_req != op_ack);
      case (op_kind)
        OP_IR:     do_shift_ir(op_code, op_captured);
        OP_DR:     do_shift_dr(op_length, op_in, op_out);
        OP_RESYNC: begin
          checking = 1'b0;
          do_reset_by_tms();
          checking = 1'b1;
        end
        default:   do_reset_by_tms();
      endcase
      op_ack = op_req;
    end
  end

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    op_kind = OP_IR;
    op_code = code;
    op_req++;
    wait (op_ack == op_req);
    captured = op_captured;
  endtask

  task automatic shift_dr(input int n, input bit in_bits[$], output bit out_bits[$]);
    op_kind   = OP_DR;
    op_length = n;
    op_in     = in_bits;
    op_req++;
    wait (op_ack == op_req);
    out_bits = op_out;
  endtask

  // After tap_trst_n the host no longer knows the state of the TAP
  task automatic resync();
    state   = TLR;
    op_kind = OP_RESYNC;
    op_req++;
    wait (op_ack == op_req);
  endtask

  task automatic reset_by_tms();
    op_kind = OP_RESET;
    op_req++;
    wait (op_ack == op_req);
  endtask

  task automatic shift_dr_value(input int n, input logic [63:0] value, output logic [63:0] result);
    bit in_bits[$];
    bit out_bits[$];
    for (int i = 0; i < n; i++)
      in_bits.push_back(value[i]);
    shift_dr(n, in_bits, out_bits);
    result = '0;
    for (int i = 0; i < n; i++)
      result[i] = out_bits[i];
  endtask

endmodule
