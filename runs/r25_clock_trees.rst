=====================================================
r25 to r28: Clock tree structure, controllers, trunks
=====================================================

1 Cause
=======

The first tree (r25) was the tree builder's own, from the placement of r10,
with every sink on its clock. It missed the skew limit and put the
controllers' flops far behind their gates:

* The builder spends skew on timing unless it is bounded. The bus tree came
  out 1.78 to 2.65 ns, 0.87 ns of skew, with the trace SRAMs earliest.
* The pulse generator flops of each controller sit on the functional clock
  ahead of its gate. The builder balanced them against the tree behind the
  gate and gave them a chain of 21 buffers, so ``pgen_open`` left 2.6 ns
  late towards the gate enable.
* In func mode the clock muxes' scan_clk inputs are sinks of scan_clk. The
  builder balanced them against the control bits with a chain of 17
  buffers.

2 Fixes
=======

``flow/cts.tcl`` now builds the trees in these steps, each found by query
from the clock ports and the controller names in ``flow/settings.tcl``:

1. Every load of a functional clock pin other than its controller's gate
   (the pulse generators), the muxes' scan_clk inputs and the trace SRAM
   clock pins are taken off their nets. The controllers' gates and muxes
   and the control bits' gates are held in place (r28).
2. The builder runs with its skew bounded to 0.15 ns and at most 8 sinks a
   cluster, the fanout limit of the kit.
3. The pulse generators go back onto the net at their gate's clock pin, and
   each controller whose gate is left at the end of a long wire gets
   repeaters halfway to it.
4. A trunk of delay cells between each controller's mux and the top of its
   tree makes up the insertion delay that the tree lacks.
5. The trace SRAMs get branches of their own (``r33_sram_lead.rst``), and
   the scan_clk input of each mux a delay chain that aligns the three trees
   in shift.

In r26 the control bits' gates were also taken off scan_clk. Their nets
then had no tree, and the lockup latch at the head of chain 15, placed at
the chain's first flop, saw a slew of 5.3 ns. The control bits now keep
their own small tree on scan_clk.

In r27 the builder moved both controllers into their trees: the bus
controller's gate and mux went from the north edge to the middle of the die
(1274, 1331 um), so the clock pin reached the mux only after 1.19 ns and
the bus insertion came out at 3.17 ns, which a trunk cannot take back. From
r28 on the controllers' cells are held in place while the trees are built.

3 Measurement
=============

``scripts/clock_report.tcl`` first estimated the wires itself from the
placement (r26). That estimate prices every clock wire with the platform's
single clock resistance and read the bus insertion 0.27 ns longer than the
flow, which prices each wire by the layer it will be routed on. The stage
now writes its own estimate as SPEF beside the DEF (``4_cts_slow.spef``),
and the report reads it, so both see the same wires until there is an
extraction.

The report was seen to fail on a layout without trees. Given the placed
design of r35 (``make clock-report CLOCK_DEF=.../3_place.def``), it listed
86 figures out of target and exited with 1:

.. code-block:: text

   FAIL  capture typ: clk_bus skew 40.919 ns over 0.600
   FAIL  capture typ: clock net _001220_ drives 1040 pins, over 8
   clock report: 86 failures

The runs r26, r27, r28, r30, r33 and r37 also failed it on real trees.

4 Figures
=========

The figures at the slow corner in func mode are listed below. Skew includes
the trace SRAMs. r25 had no trunk and no repair.

====== ============ ============ ========= ========= ============== =========
Run    Insertion    Insertion    Skew      Skew      Report         WNS bus
       clk_bus (ns) clk_core     clk_bus   shift     failures       (ns)
====== ============ ============ ========= ========= ============== =========
r25    1.78 to 2.65 1.73 to 2.56 0.87      not taken not run        n/a
r26    3.284        2.573        0.774     0.952     48             +0.101
r27    3.173        2.697        0.684     0.684     31             +0.030
r28    3.007        2.766        0.542     0.542     6              +0.120
====== ============ ============ ========= ========= ============== =========

The r26 figures rest on the report's own wire estimate, the later ones on
the stage's. The six failures left in r28 were clock slews at the typical
corner (``r29_clock_slew.rst``).

5 Not checked
=============

The trees are judged on estimated wires. The builder's choices were seen to
move with the placement (r26 and r27 differ by 0.3 ns on the bus tree with
the same placement and different held loads), so each placement needs its
own run of the stage and of the report.
