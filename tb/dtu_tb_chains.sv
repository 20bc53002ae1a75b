// ============================================================================
// dtu_tb_chains.sv    The SoC's four stopped scan chains
// ============================================================================

`timescale 1ns/1ps

module dtu_tb_chains (
  input  logic       tck,
  input  logic [3:0] dump_shift,
  input  logic       dump_out,
  output logic [3:0] dump_in
);

  localparam int  MAX_LENGTH = 128;
  localparam real SAMPLE_NS  = 24.0;
  localparam real HOLD_NS    = 1.0;

  int unsigned length [4] = '{37, 64, 101, 23};
  bit          bits   [4][MAX_LENGTH];
  int          shifts [4];
  bit          watching = 1'b1;
  int          checks = 0;
  int          errors = 0;

  // Bit 0 is the end that leaves the chain on dump_in
  function automatic void load(int c, bit pattern[$]);
    for (int i = 0; i < MAX_LENGTH; i++)
      bits[c][i] = (i < pattern.size()) ? pattern[i] : 1'b0;
    dump_in[c] = bits[c][0];
  endfunction

  task automatic contents(int c, output bit pattern[$]);
    pattern.delete();
    for (int i = 0; i < int'(length[c]); i++)
      pattern.push_back(bits[c][i]);
  endtask

  initial begin
    logic [3:0] shift;
    logic       din;
    dump_in = '0;
    foreach (shifts[c])
      shifts[c] = 0;
    forever begin
      @(negedge tck);
      #(SAMPLE_NS);
      shift = dump_shift;
      din   = dump_out;
      // Off while scan has filled the TAP's flops with chain data
      if (watching) begin
        checks++;
        if ($isunknown(shift) || $countones(shift) > 1) begin
          errors++;
          $error("Chains: dump_shift is %b, at most one chain may shift", shift);
        end
      end
      @(posedge tck);
      #(HOLD_NS);
      for (int c = 0; c < 4; c++) begin
        if (shift[c] === 1'b1) begin
          for (int i = 0; i < int'(length[c]) - 1; i++)
            bits[c][i] = bits[c][i + 1];
          bits[c][length[c] - 1] = din;
          shifts[c]++;
        end
        dump_in[c] = bits[c][0];
      end
    end
  end

endmodule
