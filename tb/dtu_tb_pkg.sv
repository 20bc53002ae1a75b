// ============================================================================
// dtu_tb_pkg.sv    Testbench types and random source
// ============================================================================

package dtu_tb_pkg;

  // ==========================================================================
  // AHB transfers
  // ==========================================================================

  typedef struct {
    int          addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          seq;
    int          idle_before;
    int          busy_before;
    bit          other;
    bit          cancel_on_error;
  } xfer_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          bad_shape;
    bit          cancelled;
    int          waits;
    int          addr_cycle;
    int          done_cycle;
  } result_t;

  function automatic xfer_t xfer(int addr, bit write, logic [31:0] wdata = '0);
    xfer_t x;
    x.addr            = addr;
    x.write           = write;
    x.wdata           = wdata;
    x.size            = 3'b010;
    x.seq             = 1'b0;
    x.idle_before     = 0;
    x.busy_before     = 0;
    x.other           = 1'b0;
    x.cancel_on_error = 1'b0;
    return x;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench keeps its own generator so that every simulator draws the
  // same stimulus for a seed.
  class rng_t;

    logic [63:0] s;

    function new(longint unsigned seed);
      s = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (s == 0)
        s = 64'h1;
      void'(next64());
      void'(next64());
    endfunction

    function logic [63:0] next64();
      s ^= s << 13;
      s ^= s >> 7;
      s ^= s << 17;
      return s;
    endfunction

    function logic [31:0] next32();
      return next64()[47:16];
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next32() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

  endclass

endpackage
