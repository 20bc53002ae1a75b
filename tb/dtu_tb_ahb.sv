// ============================================================================
// dtu_tb_ahb.sv    AHB-Lite master with a second slave
// ============================================================================

`timescale 1ns/1ps

module dtu_tb_ahb (
  input  logic        clk,
  input  int          cycle,

  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import dtu_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // Inputs change this long after the rising edge
  localparam real SKEW = 1.5;

  // ==========================================================================
  // Data-phase owner and the second slave
  // ==========================================================================

  bit   phase_dtu   = 1'b0;
  bit   phase_other = 1'b0;
  int   other_waits = 0;
  logic other_ready;
  int   busy_limit  = 200000;
  int   last_done   = 0;

  assign other_ready = (other_waits == 0);
  assign hready      = phase_dtu ? hreadyout : (phase_other ? other_ready : 1'b1);

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hburst = 3'b000;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  task automatic tick();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic drive_idle(bit select);
    hsel   = select;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // ==========================================================================
  // Pipelined transfers
  // ==========================================================================

  // Runs the transfers back to back, each address phase in the data phase
  // of the one before. Call it right after a tick with no data phase open.
  task automatic run(ref xfer_t q[$], ref result_t res[$]);
    int      next;
    int      aidx;
    int      didx;
    int      gap;
    bit      gap_busy;
    bit      gap_selected;
    bit      idle_phase;
    bit      ready;
    bit      error_first;
    bit      cancel_next;
    int      guard;
    result_t blank;

    blank.rdata      = 'x;
    blank.error      = 1'b0;
    blank.bad_shape  = 1'b0;
    blank.cancelled  = 1'b0;
    blank.waits      = 0;
    blank.addr_cycle = -1;
    blank.done_cycle = -1;
    res = {};
    foreach (q[i])
      res.push_back(blank);

    next         = 0;
    aidx         = -1;
    didx         = -1;
    gap          = -1;
    gap_busy     = 1'b0;
    gap_selected = 1'b0;
    idle_phase   = 1'b0;
    error_first  = 1'b0;
    cancel_next  = 1'b0;
    guard        = 0;
    tick();

    forever begin

      // Owner of this cycle's data phase
      phase_dtu   = (didx >= 0 && !q[didx].other) || idle_phase;
      phase_other = (didx >= 0 && q[didx].other);

      // A master may drop its next transfer in the second ERROR cycle
      if (cancel_next && aidx >= 0) begin
        res[aidx].cancelled = 1'b1;
        aidx                = -1;
        drive_idle(1'b0);
      end
      cancel_next = 1'b0;

      // Address phase of this cycle
      if (aidx < 0 && next < q.size()) begin
        if (gap < 0) begin
          gap          = q[next].idle_before + q[next].busy_before;
          gap_busy     = q[next].busy_before > 0;
          gap_selected = q[next].idle_before > 0 && (next % 2 == 1);
        end
        if (gap > 0) begin
          gap--;
          if (gap_busy && gap < q[next].busy_before) begin
            hsel   = 1'b1;
            htrans = BUSY;
          end else begin
            drive_idle(gap_selected);
          end
        end else begin
          aidx   = next;
          next++;
          gap    = -1;
          hsel   = !q[aidx].other;
          haddr  = 16'(q[aidx].addr);
          htrans = q[aidx].seq ? SEQ : NONSEQ;
          hwrite = q[aidx].write;
          hsize  = q[aidx].size;
          hburst = q[aidx].seq ? 3'b001 : 3'b000;

          // The slave ignores HPROT, so it follows the address
          hprot  = 4'(q[aidx].addr >> 2);
        end
      end else if (aidx < 0) begin
        drive_idle(1'b0);
      end

      // Write data of the open data phase
      if (didx >= 0 && q[didx].write)
        hwdata = q[didx].wdata;
      else
        hwdata = 32'hDEAD_0000 | 32'(cycle & 16'hFFFF);

      // Response of this cycle
      ready = phase_dtu ? hreadyout : (phase_other ? (other_waits == 0) : 1'b1);
      if (idle_phase) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          $error("AHB: IDLE or BUSY transfer not answered with a zero-wait OKAY (hreadyout %b hresp %b)",
                 hreadyout, hresp);
        end
        idle_phase = 1'b0;
      end
      if (didx >= 0 && !q[didx].other) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          if (error_first)
            res[didx].bad_shape = 1'b1;
          error_first = 1'b1;
        end else if (error_first) begin
          if (hresp !== 1'b1 || hreadyout !== 1'b1)
            res[didx].bad_shape = 1'b1;
        end else if (hresp !== 1'b0) begin
          res[didx].bad_shape = 1'b1;
        end
        if (hreadyout === 1'bx || hresp === 1'bx)
          res[didx].bad_shape = 1'b1;
      end
      if (didx >= 0) begin
        if (ready === 1'b1) begin
          res[didx].rdata      = hrdata;
          res[didx].error      = error_first;
          res[didx].done_cycle = cycle + 1;
          last_done            = cycle + 1;
          didx                 = -1;
          error_first          = 1'b0;
        end else begin
          res[didx].waits++;
          if (error_first && aidx >= 0 && q[aidx].cancel_on_error)
            cancel_next = 1'b1;
        end
      end

      // Address phase taken at the next edge
      if (ready === 1'b1) begin
        if (aidx >= 0) begin
          didx                 = aidx;
          res[aidx].addr_cycle = cycle + 1;
          aidx                 = -1;
          if (q[didx].other)
            other_waits = (q[didx].addr >> 2) & 3;
        end else if (hsel && (htrans == IDLE || htrans == BUSY)) begin
          idle_phase = 1'b1;
        end
      end

      if (didx < 0 && aidx < 0 && next >= q.size() && !idle_phase) begin
        drive_idle(1'b0);
        tick();
        phase_dtu   = 1'b0;
        phase_other = 1'b0;
        break;
      end

      guard++;
      if (guard > busy_limit) begin
        $error("AHB: transfer not completed after %0d cycles", busy_limit);
        drive_idle(1'b0);
        break;
      end

      tick();
      if (phase_other && other_waits > 0)
        other_waits--;
    end
  endtask

  // ==========================================================================
  // Single transfers
  // ==========================================================================

  task automatic single(input xfer_t x, output result_t r);
    xfer_t   q[$];
    result_t res[$];
    q.push_back(x);
    run(q, res);
    r = res[0];
  endtask

endmodule
