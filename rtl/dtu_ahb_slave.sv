// ============================================================================
// dtu_ahb_slave.sv    AHB-Lite slave with registered outputs
// ============================================================================

module dtu_ahb_slave #(
  parameter int N_BUS_CMP = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_trace_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [15:2] reg_addr,
  output logic        reg_write,
  input  logic [31:0] reg_rd_data,
  input  logic        core_busy,

  output logic        trace_rd_req,
  output logic [12:0] trace_rd_addr,
  input  logic        trace_rd_ready,
  input  logic [31:0] trace_rd_data
);

  // ==========================================================================
  // Decode
  // ==========================================================================

  localparam logic [2:0] KIND_NONE       = 3'd0;
  localparam logic [2:0] KIND_WRITE      = 3'd1;
  localparam logic [2:0] KIND_WRITE_CORE = 3'd2;
  localparam logic [2:0] KIND_READ       = 3'd3;
  localparam logic [2:0] KIND_READ_TRACE = 3'd4;
  localparam logic [2:0] KIND_ERROR      = 3'd5;

  function automatic logic [2:0] decode(input logic [15:0] addr, input logic write,
                                        input logic [2:0] size);
    logic [2:0] kind;
    logic [3:0] word;
    word = addr[5:2];
    kind = KIND_ERROR;
    if (size == 3'b010 && addr[1:0] == 2'b00) begin
      if (addr[15]) begin
        kind = write ? KIND_ERROR : KIND_READ_TRACE;
      end else if (addr[14:8] == 7'h00) begin
        case (addr[7:2])
          6'd0, 6'd2, 6'd6, 6'd7, 6'd8: kind = write ? KIND_ERROR : KIND_READ;
          6'd1, 6'd3, 6'd4, 6'd5:       kind = write ? KIND_WRITE : KIND_READ;
          6'd9:                         kind = write ? KIND_WRITE_CORE : KIND_READ;
          default:                      kind = KIND_ERROR;
        endcase
      end else if (addr[14:8] == 7'h01) begin
        kind = write ? KIND_WRITE : KIND_READ;
      end else if (addr[14:7] == 8'h04 && addr[3:2] != 2'd3) begin
        kind = write ? KIND_WRITE_CORE : KIND_READ;
      end else if (addr[14:11] == 4'b0010 && 32'(addr[10:6]) < N_BUS_CMP
                   && (word == 4'd0 || (word >= 4'd2 && word <= 4'd9))) begin
        kind = write ? KIND_WRITE : KIND_READ;
      end
    end
    return kind;
  endfunction

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  logic       bus_transfer;
  logic [2:0] bus_kind;

  assign bus_transfer = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign bus_kind     = bus_transfer ? decode(ahb_haddr, ahb_hwrite, ahb_hsize) : KIND_NONE;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  // These registers have no reset. A transfer taken while the bus side is in
  // reset must survive it, and the bus is IDLE at the first edge of a
  // power-on reset.
  logic [15:2] addr_q;
  logic [2:0]  kind_q;
  logic        ready_q;
  logic        resp_q;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      addr_q <= ahb_haddr[15:2];
      kind_q <= bus_kind;
    end
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic in_reset;
  logic stalled;
  logic read_wait;
  logic issued;
  logic ready_next;
  logic resp_next;

  assign in_reset = ~rst_n;
  assign stalled  = ~ahb_hready & ~ready_q & kind_q != KIND_NONE;

  always_comb begin
    ready_next = 1'b1;
    resp_next  = 1'b0;
    if (ahb_hready) begin
      case (bus_kind)
        KIND_WRITE:      ready_next = ~in_reset;
        KIND_WRITE_CORE: ready_next = ~in_reset & ~core_busy;
        KIND_READ:       ready_next = 1'b0;
        KIND_READ_TRACE: ready_next = 1'b0;
        KIND_ERROR: begin
          ready_next = 1'b0;
          resp_next  = ~in_reset;
        end
        default:         ready_next = 1'b1;
      endcase
    end else if (stalled) begin
      case (kind_q)
        KIND_WRITE:      ready_next = ~in_reset;
        KIND_WRITE_CORE: ready_next = ~in_reset & ~core_busy;
        KIND_READ:       ready_next = ~in_reset & read_wait;
        KIND_READ_TRACE: ready_next = ~in_reset & issued & trace_rd_ready;
        KIND_ERROR: begin
          ready_next = ~in_reset & resp_q;
          resp_next  = resp_q | ~in_reset;
        end
        default:         ready_next = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
    resp_q  <= resp_next;
  end

  // Register read wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else begin
      read_wait <= stalled && kind_q == KIND_READ && !read_wait;
    end
  end

  // Trace reads go to the banks straight from the address phase. The request
  // only depends on flops with a synchronously asserted reset or none, so a
  // reset never changes an SRAM pin register inside its setup window.
  logic trace_read_now;

  // Same as bus_kind == KIND_READ_TRACE, written out flat for the pin path
  assign trace_read_now = ahb_hready & bus_transfer & ~ahb_hwrite & ahb_hsize == 3'b010
                        & ahb_haddr[1:0] == 2'b00 & ahb_haddr[15];

  assign trace_rd_req = rst_trace_n
                      & (trace_read_now | (stalled & kind_q == KIND_READ_TRACE & ~issued));
  assign trace_rd_addr = ahb_hready ? ahb_haddr[14:2] : addr_q[14:2];

  always_ff @(posedge clk or negedge rst_trace_n) begin
    if (!rst_trace_n) begin
      issued <= 1'b0;
    end else if (ahb_hready) begin
      issued <= trace_rd_req;
    end else begin
      issued <= issued | trace_rd_req;
    end
  end

  // Read data. No reset: the master samples it at the edge that ends a
  // read, so a reset asserted in that read's last cycle must leave it as it
  // was loaded. It changes only when a read's data is taken, and is unknown
  // until the first read after power-on.
  always_ff @(posedge clk) begin
    if (stalled && kind_q == KIND_READ && read_wait) begin
      ahb_hrdata <= reg_rd_data;
    end else if (stalled && kind_q == KIND_READ_TRACE && issued && trace_rd_ready) begin
      ahb_hrdata <= trace_rd_data;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  assign reg_addr      = addr_q[15:2];
  assign reg_write     = ahb_hready & ready_q & (kind_q == KIND_WRITE | kind_q == KIND_WRITE_CORE);
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp     = resp_q;

endmodule
