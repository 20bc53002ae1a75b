// ============================================================================
// dtu_core_rec.sv    Core records, drop count and overflow marker
// ============================================================================

module dtu_core_rec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cnt_rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [31:0]  beat_pc,
  input  logic         beat_mem,
  input  logic         beat_store,
  input  logic [31:0]  beat_addr,
  input  logic [7:0]   match,
  input  logic [7:0]   trace_match,
  input  logic         fifo_wr_full,
  output logic         fifo_wr_en,
  output logic [127:0] fifo_wr_data,
  output logic [2:0]   drop_gray
);

  // ==========================================================================
  // Core timestamp
  // ==========================================================================

  logic [25:0] timestamp;

  // A record takes the count of its compare cycle. Starting from all ones
  // gives 0 to a beat presented in the first cycle after reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 26'h3FF_FFFF;
    end else begin
      timestamp <= timestamp + 26'd1;
    end
  end

  // ==========================================================================
  // C1: beat beside its match flags
  // ==========================================================================

  logic        beat_clk;
  logic [31:0] rec_pc;
  logic [31:0] rec_addr;
  logic        rec_mem;
  logic        rec_store;
  logic [25:0] rec_time;

  dtu_icg u_beat_gate (
    .clk  (clk),
    .en   (beat_valid),
    .te   (scan_en),
    .gclk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rec_pc    <= beat_pc;
    rec_addr  <= beat_addr;
    rec_mem   <= beat_mem;
    rec_store <= beat_store;
    rec_time  <= timestamp;
  end

  // ==========================================================================
  // C2: drop count and write register
  // ==========================================================================

  logic        out_marker;
  logic [7:0]  out_tag;
  logic        out_mem;
  logic        out_store;
  logic [25:0] out_time;
  logic [63:0] out_low;

  logic [15:0] drop_count;
  logic        refused;
  logic [16:0] refund;
  logic [16:0] total;
  logic [15:0] pending;
  logic        trace_hit;
  logic        send_marker;
  logic        send_record;
  logic        drop_hit;
  logic [16:0] counted;
  logic        load_out;

  assign trace_hit = |trace_match;

  // A write that the FIFO refuses is counted here, one for a record and the
  // carried count for a marker, so a marker is never lost with its count.
  assign refused = fifo_wr_en & fifo_wr_full;
  assign refund  = out_marker ? {1'b0, out_low[15:0]} : 17'd1;
  assign total   = {1'b0, drop_count} + (refused ? refund : 17'd0);
  assign pending = total[16] ? 16'hFFFF : total[15:0];

  // While drops are outstanding no record may pass the marker, so a record
  // then is dropped and counted, and the marker goes first once there is room.
  assign send_marker = (pending != 16'd0) & ~fifo_wr_full;
  assign send_record = trace_hit & (pending == 16'd0);
  assign drop_hit    = trace_hit & (pending != 16'd0);
  assign load_out    = send_marker | send_record;
  assign counted     = {1'b0, pending} + {16'd0, drop_hit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
      fifo_wr_en <= 1'b0;
    end else begin
      drop_count <= send_marker ? {15'd0, trace_hit} : (counted[16] ? 16'hFFFF : counted[15:0]);
      fifo_wr_en <= load_out;
    end
  end

  // ==========================================================================
  // C2: dropped-record count for the bus side
  // ==========================================================================

  // A record is dropped when the FIFO refuses it or when it meets
  // outstanding drops, at most two in one cycle. The Gray count advances by
  // the number dropped and crosses into clk_bus, where only a change of it is
  // read. Like the core event count it is cleared by rst_bus_n only, so a
  // core reset alone never shows the bus side a drop.
  logic [1:0] dropped;
  logic [2:0] drop_bin;
  logic [2:0] drop_next;

  assign dropped   = {1'b0, refused & ~out_marker} + {1'b0, drop_hit};
  assign drop_bin  = {drop_gray[2], drop_gray[2] ^ drop_gray[1], drop_gray[2] ^ drop_gray[1] ^ drop_gray[0]};
  assign drop_next = drop_bin + {1'b0, dropped};

  always_ff @(posedge clk or negedge cnt_rst_n) begin
    if (!cnt_rst_n) begin
      drop_gray <= 3'd0;
    end else if (dropped != 2'd0) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // Record or marker fields
  logic out_clk;

  dtu_icg u_out_gate (
    .clk  (clk),
    .en   (load_out),
    .te   (scan_en),
    .gclk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_marker <= send_marker;
    if (send_marker) begin
      out_tag   <= 8'b0001_0000;
      out_mem   <= 1'b0;
      out_store <= 1'b0;
      out_time  <= timestamp;
      out_low   <= {48'd0, pending};
    end else begin
      out_tag   <= match;
      out_mem   <= rec_mem;
      out_store <= rec_store;
      out_time  <= rec_time;
      out_low   <= {rec_addr, rec_pc};
    end
  end

  // Type 10 is a core record and 11 a marker
  assign fifo_wr_data = {1'b1, out_marker, out_tag, out_mem, out_store, out_time, 26'd0, out_low};

endmodule
