=============================================
r33 to r39: Shift alignment and the SRAM lead
=============================================

1 Cause
=======

r32 met every target, but with two margins of a few picoseconds. In shift
the scan_clk skew over all three trees was 0.590 ns against 0.6, and one
trace SRAM led its read registers by up to 0.498 ns against 0.50:

.. code-block:: text

   shift    slow  clk_bus     17085   2.966   2.483   3.039   0.556
   shift    slow  tck            68   3.069   3.065   3.072   0.007
   shift    slow  scan_clk    18125   2.968   2.483   3.072   0.590

The delay chains were grown cell by cell and kept a last short cell when it
landed nearer to the goal, even past it. On the tck branch that put the tck
tree 0.10 ns after the bus tree's mean and above the bus tree's latest
register, while the bus tree's earliest pin is a trace SRAM 0.45 ns ahead
of its registers. The SRAM branches had only the tap and the buffer size to
choose from, so some ended 0.05 ns from the middle of the window.

2 Fixes
=======

* The scan_clk chains stop below their goal (r33, r34), so the tck and core
  trees stay at or before the bus tree's mean in shift. r33 applied that to
  every chain and moved two SRAM leads out of the window, up to 0.556 ns,
  so the trunks and SRAM branches keep the nearer rule.
* Each SRAM branch ends with a choice among no extra buffer or one of five
  sizes at the pin, each with five sizes of the branch buffer, and keeps the
  pair nearest to a lead of 0.45 ns whose slews stay under the limit (r36).
* r37, the first full ``make cts`` with that choice on the present
  placement, failed the slew limit at the input of one branch buffer,
  0.161 ns at the typical corner: the buffer stood beside its SRAM, at the
  end of a long wire from its tap. The branch buffer now stands at the
  tap's driver and drives the wire itself, and the slew check covers every
  input of the branch (r38, r39).

3 Figures
=========

The figures at the slow corner are listed below. The lead is over all 512
read registers of the eight trace SRAMs.

====== ============ ============ ============ ============ ============== ========
Run    Insertion    Insertion    Skew         Skew         SRAM lead      Report
       clk_bus (ns) clk_core     clk_bus (ns) shift (ns)   (ns)           failures
====== ============ ============ ============ ============ ============== ========
r32    3.000        2.683        0.556        0.590        0.427 to 0.498 0
r33    3.000        2.683        0.626        0.626        0.472 to 0.556 8
r34    3.000        2.683        0.557        0.557        0.427 to 0.498 0
r35    3.000        2.744        0.538        0.538        0.425 to 0.499 0
r36    3.000        2.744        0.484        0.484        0.425 to 0.469 0
r37    2.961        2.727        0.578        0.578        0.413 to 0.469 3
r38    2.958        2.727        0.543        0.543        0.434 to 0.463 0
r39    3.004        2.674        0.583        0.583        0.417 to 0.479 0
====== ============ ============ ============ ============ ============== ========

Runs r32 to r34 are on the placement of r10, r35 and r36 on the placement
flow of r24, r37 and r38 on the RTL of the next change, and r39 on the
present flow, where placement also buffers every switching port. r39 was
built twice from the RTL with ``make cts``, with the same figures.

4 Present flow
==============

In r39 the bus tree's earliest pin is the clock of a trace SRAM and its
latest the clock pin of the lockup latch that joins the bus tree to chain
15, 0.04 ns after the latest register:

.. code-block:: text

   func     slow  clk_bus     17088   3.004   2.533   3.117   0.583
   func     slow  clk_core      972   2.674   2.648   2.724   0.076
   shift    slow  scan_clk    18128   2.975   2.507   3.091   0.583

The registers alone lie within 0.13 ns, so the skew is the SRAM lead and
that spread. A trial with the tree builder's skew bound at 0.10 ns on the
same placement gave 0.578 ns and a worst slew of 0.146 ns at the typical
corner, against 0.135 ns, and was not kept. All 512 read paths from the trace
SRAMs meet setup at the slow corner with the derates and propagated clocks,
the worst by 0.526 ns.

5 Not checked
=============

The figures rest on the stage's wire estimate, not on extraction. The lead
window is 0.10 ns wide and the lead moves with every change of the tree, so
it must be measured again after routing. The bus skew leaves 17 ps to the
limit.

The stage repairs the functional mode alone, and the other modes were timed
on r36 and r39 without repair. In shift at the fast corner, hold fails by
21 ps at the scan input of a trace read register (r39), and by 15 ps at the
dump outputs (r36), whose tck tree is early there because its delay chain
shrinks more from slow to fast than the wires of the bus tree. In shift and
capture at the slow corner, the 6.0 ns bound from ``rst_bus_n`` fails by
2.59 ns at a comparator's clock gate (r39), since scan_mode passes the
reset around its synchronizer to the whole bus side.
