=============================
r29 to r32: Clock slew limit
=============================

1 Cause
=======

r28 met the insertion and skew targets but failed the clock slew limit of
0.150 ns at the typical corner in six places, all on two pins
(``reports/clock_tree.rpt``):

.. code-block:: text

   FAIL  func typ: slew 0.311 ns at u_occ_core.u_gate.u_cell/CLK over 0.150
   FAIL  func typ: slew 0.157 ns at clkbuf_leaf_8__001220_/A over 0.150

The clk_core pin is on the west edge and its controller at the north
channel, about 1,000 um apart. The builder buffered that wire only part of
the way. The second pin is inside a gated branch of the bus tree, where the
builder aimed only at the slew of the register pins. At the slow corner, 488
clock pins were over 0.150 ns, against 10 at the typical corner.

2 Trials
========

* r29: the tree builder given ``set_max_transition -clock_path`` of
  0.150 ns. It then worked to that slew at the slow corner, which took more
  levels, and the bus insertion came out at 3.28 ns before any trunk,
  beyond the target.
* r30: the limit scaled to the slow corner, 0.175 ns, since slews in these
  trees are 1.17 times as long at the slow corner as at the typical one. The
  trees then met the limit, with a bus insertion of 2.77 ns before the trunk.
  Two pins still failed: the core controller's gate (0.324 ns) and the
  clock pin of one trace SRAM (0.227 ns), whose branch buffer stood next to
  the read registers' gate and drove a long wire to the pin.
* r31: the router's clock net repair with a wire limit of 500 um. It found
  215 long wires inside the trees, buffered them all, and moved the bus
  insertion to 3.17 ns and the core to 3.16 ns. Setup then failed on
  clk_bus by 0.43 ns. This was dropped.
* r32: repeaters halfway between a controller's gate and its driver until
  the gate's slew is under 0.175 ns at the slow corner (one was needed for
  clk_core), and each SRAM branch placed beside its SRAM's clock pin, just
  outside the halo.

3 Figures
=========

The figures at the slow corner in func mode, and the worst clock slew at the
typical corner, are listed below.

====== ============= ============= ============ ============ =========
Run    Insertion     Insertion     Skew         Worst slew   WNS bus
       clk_bus (ns)  clk_core (ns) clk_bus (ns) typ (ns)     (ns)
====== ============= ============= ============ ============ =========
r28    3.007         2.766         0.542        0.311        +0.120
r29    3.281         2.756         not taken    not taken    +0.092
r30    2.999         2.673         0.543        0.324        +0.161
r31    3.168         3.164         not taken    not taken    -0.430
r32    3.000         2.683         0.556        0.132        +0.178
====== ============= ============= ============ ============ =========

The r29 and r31 insertion figures are the stage's own means before the
trunk. In r32 every figure of ``scripts/clock_report.tcl`` was within its
target.

The margin on the port wire of clk_core was later found to be 2 ps. In r38
the input of the tree builder's buffer on that wire read 0.160 ns at the
slow corner and 0.148 ns at the typical one, a ratio of 1.08, because a
long wire's slew hardly changes with the corner. Setup repair had also moved
the buffer at the pin by 46 um. From r39 on the repeaters hold every wire
between a clock pin and its controller gate to 0.150 ns at the slow corner,
and all clock tree buffers are kept as built while setup and hold are
repaired. The worst slew at the typical corner is then 0.135 ns, inside the
core tree (r39).

4 Not checked
=============

The slews rest on estimated wires. Routing can lengthen them, and the
margin left at the typical corner is 15 ps on the worst pin.
