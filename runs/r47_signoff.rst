=====================================
r47: First whole sign-off run
=====================================

1 Run
=====

The whole flow was built from a clean checkout of commit 43fe1df (32 bus
comparators) to the merged GDS in 10 minutes at 8 threads, and the sign-off
command then ran every check on it (``signoff run signoff/dtu.toml``) in
about half an hour. The project's clock-tree measurement was run on the same
final layout with its extracted slow SPEF.

2 Result
========

The verdict was SIGNOFF FAIL, on two checks. The lines of the report are:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
         fail synchroniser/u_seq.triggered: u_seq.clk_stop to
         u_tap.u_status.u_flag_sync.meta_q[2]: stage 1 of 2 must feed one
         flip-flop of its own clock and nothing else, and feeds scan_out[15]
   FAIL  clocks       23 of 27 items passed
         fail tree/func: clk_bus: drives 2 registers with no tree between
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4707 ns (at most 1.2),
         u_occ_bus.ctl_q[2]$_DFF_P_/CLK at 1.521, mean 2.992

Every other check that ran passed: lock, design, size, placement, bench,
structure, grid, antenna, coverage, equiv, macros, rtl, parasitics,
electrical, slack (57 items in three modes at slow and fast), corners,
power, gatesim, routing, mutants, constrained, exceptions, sdc, ir and lvs.
The DRC check (the kit's main and extra rules) was still running when this
record was written.

The clock-tree measurement on the routed layout failed where the clock stage
had passed:

=========================== =============== =============== ===============
Figure at slow              Target          Clock stage     Routed
=========================== =============== =============== ===============
clk_bus insertion, mean     3.0 +/- 0.15    3.004           2.838
clk_core insertion, mean    2.7 +/- 0.15    2.674           2.411
clk_bus skew                at most 0.6     0.583           0.601
Trace SRAM lead             0.40 to 0.50    0.417 to 0.479  0.417 to 0.525
=========================== =============== =============== ===============

3 Causes
========

* The chain stitching keeps chain ends off synchronizers found by the name
  pattern ``*u_sync*``. The TAP's flag synchronizer is named ``u_flag_sync``,
  so chain 15 ended on its first stage. The first stage is ``meta_q`` in every
  dtu_sync instance, which is the pattern to use.
* The clock stage takes the pulse generators' flops off the functional clock
  net while it builds the tree, and leaves the two synchronizer flops of
  u_occ_bus on the pin's net with no buffer.
* The controllers' control bits are clocked by scan_clk through their own
  gate, outside the balanced tree, and ctl_q[2] takes scan_in[15]. It is
  1.47 ns ahead of the mean arrival of the chain's port registers in shift.
* The trunks were tuned on the clock stage's wire estimate, which reads the
  routed trees 0.16 to 0.26 ns slower than the extraction of the final
  layout.

4 Not run or not checked
========================

The IR drop was judged with ideal supplies over every TopMetal2 pin, not at
the real feed points. The controller checks ran on each controller's own
netlist, not on the final netlist. The stricter antenna deck of the kit was
not run. Since this run, the RTL has had one fix (commit 203d5b3), so the
next whole run must start from a new layout.
