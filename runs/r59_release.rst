====================================================
r59: Release sign-off of release 1.1, commit 9ee0a07
====================================================

1 Run
=====

``make release-eco1`` in a clean clone of commit 9ee0a07 with an empty
build folder: release 1.0's flow from the RTL to its final database, the
patched copy of the sources and its synthesis, the ECO stage, the hand-off
views and pictures of the ECO block, the sign-off command on
``signoff/dtu_eco1.toml`` with ``--release``, the stricter antenna check
beside it, and then every own check on the ECO layout. The final DEF of
release 1.0 came out byte-identical to that of run r54 (SHA-256
72061a4c...), and the ECO's final DEF byte-identical to that of runs r56
and r58 (SHA-256 62197dd8...).

The flow of both blocks with their views took 35 minutes, the sign-off
command 41 minutes, and the stricter antenna check ran beside it. A CI run
of the same commit ran at low priority at the same time.

2 Result
========

The verdict was SIGNOFF FAIL, on the one goal that signoff/pending lists,
which the release bars do not accept:

.. code-block:: text

   signoff 1.6d: dtu_eco1 (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  bench        18 of 18 items passed, 113 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  crossings    13 of 13 items passed, 379 s
   PASS  macros       11 of 11 items passed, 391 s
   PASS  parasitics   3 of 3 items passed, 567 s
   PASS  electrical   28 of 28 items passed, 578 s
   PASS  slack        57 of 57 items passed, 596 s
   PASS  corners      15 of 15 items passed, 631 s
   PASS  coverage     3 of 3 items passed, 659 s
   PASS  rtl          6 of 6 items passed, 978 s
   PASS  frozen       7 of 7 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 1488 s
   PASS  exceptions   3 of 3 items passed, 1498 s
   PASS  clocks       27 of 27 items passed, 1499 s
   PASS  constrained  26 of 26 items passed, 1499 s
   PASS  sdc          35 of 35 items passed, 1502 s
   PASS  power        5 of 5 items passed, 1621 s
   PASS  gatesim      24 of 24 items passed, 1682 s
   PASS  ir           2 of 2 items passed, 1855 s
   PASS  lvs          11 of 11 items passed, 1910 s
   PASS  routing      6 of 6 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2186 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 1352 (at most 1200) [open: 1352 against the ceiling of 1200 set before t
   PASS  faults       5 of 5 items passed, 222 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dtu_eco1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels

The frozen check allowed the 94 removed cells and the 14 clock-tree
additions that the configuration lists, and found every other kept item
unchanged. All five planted faults of the ECO block were caught, the new
bench test among them:

.. code-block:: text

   eco_floorplan_layer       printed 'FAIL  layers: net eco1_net_832 is routed on TopMetal1'
   eco_scan_chain_cut        printed 'SCAN SHIFT FAIL chains=16'
   eco_route_open_net        printed 'FAIL  unrouted: 1 of '
   eco_equiv_swapped_gate    printed 'equiv: no proof of equivalence (exit 2)'
   core_dropped_not_cleared  caught by bench:run/test=core_events+core_dropped,seed=4:
                             a run without drops after a run with drops: CORE_DROPPED 1,
                             expected 0 (STATUS 402)

The main figures are listed below.

============================== ============ ============================
Figure                         Value        Note
============================== ============ ============================
Setup slack                    +0.033 ns    func and capture, slow
Hold slack                     +0.080 ns    func and capture, fast
Shift hold slack               +0.087 ns    fast
Power                          42.10 mW     typical, workload
Static IR drop                 0.198%       2.38 mV, worst rail
Coverage                       99.45%       lines, 95.81% branches
Mutants                        30 of 30     20 of 20 in control logic
Trace throughput               17.07 Gb/s   test=workload
Cells added, removed           645, 94      none moved or resized
Nets rerouted                  1,352        goal at most 1,200
============================== ============ ============================

The DRC decks ran the kit's main rules only, since the release bars leave
out the extra rules on a block of over 10,000 cells, and density was not
checked.

3 Own checks
============

Every own check passed on the ECO layout, the stricter antenna check beside
the sign-off command:

.. code-block:: text

   ANTENNA STRICT PASS markers=0
   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2424
   TAP CAPTURE PASS cases=3 cells=18130
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   DONE (PASS, rc=0)                      (control-bit proof)
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   equiv: EQUIVALENT (exit 0)
   own-checks: every own check passed

The whole run took 91 minutes. The clock report of the ECO layout met
every target in every mode and corner. At the slow corner in func, clk_bus
has an insertion of 3.026 ns with 0.563 ns of skew and clk_core 2.741 ns
with 0.149 ns, the trace SRAMs lead their read registers by 0.417 to
0.469 ns, and the worst clock-path slew is 0.171 ns.

4 Miss
======

The goal on rerouted nets is the only miss. It was set before the first
ECO run at about twice what the patch was thought to need, and three
changes of the ECO stage brought the figure from 1,635 to 1,352 (runs r55
and r56). It stands in signoff/pending with its cause.
