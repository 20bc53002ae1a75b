==================================================
r53: Release sign-off of commit c7c077e, failed
==================================================

1 Run
=====

``make release`` in a clean clone of commit c7c077e with an empty build
folder: the flow from the RTL to GDS, the hand-off views, the sign-off
command with ``--release``, then every own check on the final layout. The
design, constraints and flow are those of run r52 (commit 5c3286e), and
the final DEF is byte-identical to r52's.

The flow, views and pictures took 20 minutes, the sign-off command 32
minutes (the DRC decks ran the main rules only) and the own checks 46
minutes, 38 of them in the stricter antenna check.

2 Result
========

The verdict was SIGNOFF FAIL, on one planted fault:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  bench        18 of 18 items passed, 59 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  crossings    12 of 12 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  macros       11 of 11 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  parasitics   3 of 3 items passed, 419 s
   PASS  electrical   28 of 28 items passed, 420 s
   PASS  slack        57 of 57 items passed, 425 s
   PASS  corners      15 of 15 items passed, 461 s
   PASS  power        5 of 5 items passed, 874 s
   PASS  gatesim      24 of 24 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 965 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  clocks       27 of 27 items passed, 1110 s
   PASS  constrained  26 of 26 items passed, 1110 s
   PASS  exceptions   3 of 3 items passed, 1110 s
   PASS  sdc          35 of 35 items passed, 1111 s
   PASS  lvs          11 of 11 items passed, 1196 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 1400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       14 of 15 items passed, 484 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dtu (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

The faults check noted that the project is over 3 GB, so its copies lack 37
built files of over 1 MB, each fault naming the files it needs. The DRC
check noted that the kit's extra rules were not run, as at every release
of over 10,000 cells, and that density was not checked.

The failed fault is the clock report's, planted only at a release. It swapped
the clk_core buffer one stage above the comparator flop
u_core.g_cmp[0].u_cmp.match for sg13g2_buf_1. On this layout that buffer
(clkbuf_8_4__f__001218_) drives only leaf buffers, and the clock report on
the damaged DEF stayed within every target: clk_core skew 0.168 ns and
worst clock-path slew 0.172 ns at the slow corner. The fault, not the
check, was too weak: on the r51 layout the same swap had raised the skew to
0.834 ns. Commit 8163e92 swaps the leaf buffer itself
(clkbuf_leaf_19__001218_), with which the report fails in every mode with 9
clock pins over the clock-path slew limit (worst 0.604 ns at the slow
corner), run by hand on this layout. The other release fault, a gate of the
final netlist swapped for its dual, failed the equivalence check as it
should.

Every other check passed, the record among them: all 17 recorded figures lie
within their bounds of runs/signoff.csv, and the figures equal r52's
(setup +0.061 ns, hold +0.079 ns, 29 exceptions, 24,981 excepted endpoints).

3 Own checks
============

Every own check passed on this layout:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   SBY  4:55:26 [build/dtu/checks/occ_proof] DONE (PASS, rc=0)
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   ANTENNA STRICT PASS markers=0
   own-checks: every own check passed

The equivalence check of the final netlist against the RTL ended equivalent,
with exit code 0.

4 Outcome
=========

The release was run again from commit 8163e92 as r54.
