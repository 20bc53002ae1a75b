// ============================================================================
// dtu.v    Small dtu netlist for the read-back faults
// ============================================================================

module dtu (ahb_hreadyout,
    ahb_hsel,
    ahb_hwrite,
    clk_bus);
 output ahb_hreadyout;
 input ahb_hsel;
 input ahb_hwrite;
 input clk_bus;

 wire request;
 wire reset_high;

 sg13g2_and2_1 u_request (.A(ahb_hsel),
    .B(ahb_hwrite),
    .X(request));
 sg13g2_tiehi u_tie (.L_HI(reset_high));
 sg13g2_dfrbpq_1 u_ready (.CLK(clk_bus),
    .D(request),
    .RESET_B(reset_high),
    .Q(ahb_hreadyout));
endmodule
