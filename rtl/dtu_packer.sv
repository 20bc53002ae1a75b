// ============================================================================
// dtu_packer.sv    Record assembly and write pointer
// ============================================================================

module dtu_packer #(
  parameter int N_BUS_CMP = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 run_start,
  input  logic                 trace_enable,
  input  logic                 trigger,
  input  logic [1:0]           qual,
  input  logic                 core_trace,

  input  logic [N_BUS_CMP-1:0] match_vector,
  input  logic                 traced_live,
  input  logic [3:0]           traced_group,
  input  logic                 traced_valid,
  input  logic [63:0]          traced_value,
  input  logic [25:0]          sample_stamp,

  input  logic                 fifo_rd_valid,
  input  logic [127:0]         fifo_rd_data,
  output logic                 fifo_rd_take,

  output logic                 record_write,
  output logic                 rec_valid,
  output logic [10:0]          rec_index,
  output logic [127:0]         rec_data,

  output logic [10:0]          wptr,
  output logic [10:0]          trig_ptr,
  output logic                 wrapped
);

  // ==========================================================================
  // Record choice
  // ==========================================================================

  logic         qualified;
  logic         bus_write;
  logic         core_write;
  logic [31:0]  match_field;
  logic [127:0] bus_record;

  always_comb begin
    case (qual)
      2'd0:    qualified = 1'b1;
      2'd1:    qualified = |match_vector;
      2'd2:    qualified = traced_valid;
      default: qualified = 1'b0;
    endcase
  end

  assign match_field  = 32'(match_vector);
  assign bus_write    = trace_enable & traced_live & qualified;
  assign fifo_rd_take = fifo_rd_valid & ~bus_write;
  assign core_write   = fifo_rd_take & trace_enable & core_trace;
  assign record_write = bus_write | core_write;
  assign bus_record   = {2'b01, traced_group, match_field, sample_stamp, traced_value};

  // ==========================================================================
  // Record register
  // ==========================================================================

  logic rec_clk;

  dtu_icg u_gate (
    .clk  (clk),
    .en   (record_write),
    .te   (scan_en),
    .gclk (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_data  <= bus_write ? bus_record : fifo_rd_data;
    rec_index <= wptr;
  end

  // These flops sit one stage ahead of the SRAM pins and take the
  // synchronously asserted reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      wptr      <= 11'd0;
      trig_ptr  <= 11'd0;
      wrapped   <= 1'b0;
    end else if (run_start) begin
      rec_valid <= 1'b0;
      wptr      <= 11'd0;
      trig_ptr  <= 11'd0;
      wrapped   <= 1'b0;
    end else begin
      rec_valid <= record_write;
      wptr      <= wptr + 11'(record_write);
      if (trigger) begin
        trig_ptr <= wptr;
      end
      if (record_write && wptr == 11'd2047) begin
        wrapped <= 1'b1;
      end
    end
  end

endmodule
