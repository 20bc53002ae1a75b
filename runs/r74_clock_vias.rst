=============================================================
r74: clock report of the r71 layout with the kit's via values
=============================================================

1 Run
=====

The clock report (``make clock-report``, scripts/clock_report.tcl) of the
final layout of run r71 (final DEF sha256 2121af69...), rebuilt byte for
byte in the working checkout at commit 882b76e, with parasitics extracted
from that DEF by the layout tool with the kit's rules and the technology
LEF's resistance of each via cut (20 ohm on Via1 to Via4), and the
capacitance scaled to each corner as the hand-off views scale it (slow
+12%, fast -12%). The flow of commit 882b76e extracted with each via at
0.002 ohm (Tool log excerpts, section 9), and its clock report of r71 read
a worst clock-path slew of 0.166 ns.

The run is the failing case of the clock report on the fault that the
flow's extraction hid: two clock pins of the r71 layout over the clock-path
slew limit of the constraints, which sign-off's own extraction shows.

2 Result
========

The report ended with 7 failures:

.. code-block:: text

   FAIL  func slow: clk_bus skew 0.610 ns over 0.600
   FAIL  func slow: clk_bus has 2 clock pins over the clock-path slew limit 0.175, worst 0.194 at clkbuf_3_1_0__001194_/A
   FAIL  shift slow: clk_bus skew 0.610 ns over 0.600
   FAIL  shift slow: scan_clk skew 0.610 ns over 0.600
   FAIL  shift slow: clk_bus has 2 clock pins over the clock-path slew limit 0.175, worst 0.194 at clkbuf_3_1_0__001194_/A
   FAIL  capture slow: clk_bus skew 0.610 ns over 0.600
   FAIL  capture slow: clk_bus has 2 clock pins over the clock-path slew limit 0.175, worst 0.194 at clkbuf_3_1_0__001194_/A
   clock report: 7 failures

The two pins are the inputs of clkbuf_3_0_0__001194_ and
clkbuf_3_1_0__001194_, the two buffers at the far end of
clknet_2_0_0__001194_. That net of the gated tree of bus comparator 22's
pipeline registers runs 1,030 um with 24 vias, from x = 394 um to x = 1,339
and 1,385 um. Sign-off's extraction read by the same timer gives 0.1948 and
0.1954 ns there.

With the vias priced, the clk_bus tree of r71 also spreads 0.610 ns at the
slow corner, from the clock pin of the SRAM u_trace_buf.g_bank[1].u_lo
(2.669 ns) to u_trace_buf.g_bank[2].hi_q[7] (3.279 ns), over the skew
target of 0.6 ns. Insertion was 3.140 ns for clk_bus and 2.783 ns for
clk_core, within 3.0 and 2.7 ns +/- 0.15. The SRAM leads were 0.417 to 0.473
ns at the slow corner in func, within 0.40 to 0.50.
