==========================================================================
r75: make signoff of release 1.3.1 in the working checkout, commit 602cc88
==========================================================================

1 Run
=====

``make signoff`` in the working checkout at commit 602cc88, on the layout
stages built there: synthesis and the stages up to the clock trees as in
run r71 (its final DEF rebuilt byte for byte at commit 882b76e), then the
routing and final stages with the extraction that prices each via cut at
the technology LEF's resistance and the clock trim with repeaters. The
target built the GDS, the hand-off views and both pictures, compared the
supply feed points with the committed list, ran the sign-off command with
``--record`` and the stricter antenna check beside it, and then every own
check. Run r76 (``make finish`` in a clean clone) ran beside it for its
first hour.

2 Layout
========

The routing stage's clock trim reported, among others:

.. code-block:: text

   trim: first slew  clknet_2_0_0__001194_   0.194 at clkbuf_3_1_0__001194_/A, sg13g2_buf_16, repeater sg13g2_buf_16 at (881.8, 820.3)
   trim: first slew  _000928_                0.166 at clkbuf_0__000928_/A, not repaired
   trim: last slew   clknet_0__001106_       0.181 at clkbuf_2_2_0__001106_/A, sg13g2_buf_8 -> sg13g2_buf_16
   trim: last slew   clknet_0__000946_       0.193 at clkbuf_leaf_1__000946_/A, sg13g2_buf_2 -> sg13g2_buf_4
   trim: final  clk_bus   3.029
   trim: final  clk_core  2.656

In all, the first pass added 10 repeaters and the last sized up 2 buffers;
no tree net was left over the limit by the trim's reading. The flow's own
figures after routing were:

.. code-block:: text

   route: func_slow      all        wns    0.383  tns     0.000  failing     0  hold    0.208
   route: func_fast      all        wns    1.264  tns     0.000  failing     0  hold    0.046
   route: shift_fast     all        wns    2.372  tns     0.000  failing     0  hold    0.058
   route: global route overflow  23
   route: router violations      0
   route: antenna violations     0
   route: unrouted nets          0

The final DEF has sha256 ed69d3a0bd63a2d9...; the committed layout
picture, unit picture and runs/signoff.csv were rewritten from it.

3 Sign-off command
==================

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2)
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  electrical   28 of 28 items passed, 709 s
   PASS  slack        57 of 57 items passed, 713 s
   PASS  clocks       27 of 27 items passed, 2272 s
   PASS  lvs          11 of 11 items passed, 1918 s
   PASS  ir           2 of 2 items passed, 1996 s
   PASS  drc          3 of 3 items passed, 5816 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       21 of 21 items passed, 394 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures: setup +0.166 ns (func and capture, slow), hold +0.078 ns (func
and capture, fast), IR drop 0.180% on VDD and 0.153% on VSS, power 43.62 mW
on the workload at the typical corner, coverage 99.47% of lines and 95.91%
of branches, mutants 30 of 30 and 20 of 20 (10, 19 and 26 set aside by the
command's rule and redrawn), bench runs 62 s in all.

4 Own checks
============

Every own check passed: views read-back, clock report, scan shift (16
chains, 2,424 edges), TAP capture (22 cases), reset check on RTL and
netlist (61 checks each), crossing assertions, control-bit proof, TM2.bR,
controller checks alone and in the final netlist, equivalence of the final
netlist to the RTL (EQUIVALENT), and the stricter antenna check (0
markers). The clock report of the hand-off views gave, at the slow corner:

.. code-block:: text

   func     slow  clk_bus     17107   3.031   2.745   3.303   0.557
   func     slow  clk_core      975   2.657   2.603   2.696   0.092
   func     slow  clk_bus     25734  0.175   0.166    0 clkbuf_0__000928_/A
   SRAM lead, func, slow: 0.418 to 0.481 ns
   register clock-pin slew at typ: 0.088 ns

The same report read with the sign-off command's parasitics of this layout
(its parasitics folder of a ``--only slack,electrical,clocks`` run) also
passed: clk_bus skew 0.564 ns, insertion 3.021 / 2.640 ns, worst clock-path
slew 0.166 ns, SRAM leads 0.411 to 0.474 ns.

5 Clean rebuild (r76)
=====================

``make finish`` in a fresh clone of commit 602cc88 with an empty build
folder made the same final DEF, sha256 ed69d3a0bd63a2d9..., byte for byte.
The whole sign-off and ``make ci`` were not run in that clone.
