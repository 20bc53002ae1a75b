===========================================================
r65: layout of the repaired RTL, commits ebe8007 to bbe9080
===========================================================

1 Run
=====

The sources now hold release 1.1's changes (commit 5be9d22) and the two
repairs of the sequencer and the TAP status crossing (commit ebe8007), so
the block is laid out again from synthesis with the flow and settings of
release 1.0. The flow's stages ran on 8 threads. A first start was stopped
in the clock stage, because the constraints did not yet bound the new
stop-state crossing. The run below, with the bound, built every stage.

Synthesis reported 94,608 cells with buffers (80,644 without), 94,522 in the
sign-off command's count against 94,065 of release 1.0, and 18,141 flops that take a scan twin, 30 more than release
1.0: the 13 registers of release 1.1, the five of the repaired trigger and
the 12 of the new status path.
The stages' own timing, from ``build/dtu/logs``:

.. code-block:: text

   place: clk_bus      wns    0.159  tns     0.000  failing     0  hold   -0.456  meets -0.375
   cts: slow   clk_bus    wns    0.231  tns     0.000  failing     0  hold    0.119
   routed: func_slow      all        wns   -0.110  tns    -0.141  failing     2  hold    0.041
   eco_after: func_slow      all        wns    0.057  tns     0.000  failing     0  hold    0.257
   route: func_slow      all        wns    0.465  tns     0.000  failing     0  hold    0.208
   route: func_fast      all        wns    1.390  tns     0.000  failing     0  hold    0.103

The two endpoints under zero after detailed routing were recovered by the
repair on extracted wires, and the setup ECO at the maximum RC left +0.057
ns there. The sign-off command's slack and electrical checks then passed on
the routed layout (``signoff run signoff/dtu.toml --only slack,electrical``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 694 s
   PASS  slack        57 of 57 items passed, 696 s
   figures: period_ns=7.5 setup_slack_ns=0.16777 hold_slack_ns=0.07443

2 Clock-path slew
=================

The clock report of the hand-off views failed on one pin of the clk_bus
tree in every mode at the slow corner:

.. code-block:: text

   FAIL  func slow: clk_bus has 2 clock pins over the clock-path slew limit 0.175, worst 0.201 at clkbuf_0__000800_/A

The pin is the input of the root buffer of the main clk_bus tree (a
sg13g2_buf_16). The clock trim had grown the clk_bus trunk by two delay
cells, placed beside the controller's clock mux, to bring the insertion
delay to 3.0 ns, and the last of them, a sg13g2_dlygate4sd1_1, drove the
wire of about 100 um to the root buffer. The trim's last slew repair only
sizes buffers up, so it listed the miss as not repaired. On release 1.0's
layout the same trunk had stayed under the limit.

The trim now puts a buffer (sg13g2_buf_4) beside a trunk delay cell that
misses the limit, so that the buffer drives the wire (commit bbe9080). The
buffer sits above every sink of the tree, so it moves only the insertion
delay. The first rerun of the routing stage stopped with RSZ-3003, because
the delay cell was dont-touch, and the trim now lifts that for the
insertion. The second rerun, from the saved clock-stage database, gave:

.. code-block:: text

   trim: last slew  trim1_clk_bus_net_280281                 0.201 at clkbuf_0__000800_/A, sg13g2_dlygate4sd1_1, sg13g2_buf_4 added
   trim: final  clk_bus                                       3.012
   trim: final  clk_core                                      2.674

and no slew miss in the trim's final list. The stages' timing was the same
as above. The final DEF (SHA-256 4081245d...) is the layout of the whole
sign-off run r66.

3 Not run
=========

The runs of this record were judged by the stages' own reports, the two
sign-off checks above and the clock report. Everything else ran in r66.
