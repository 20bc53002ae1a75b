======================================================
r64: Release sign-off of release 1.1.1, commit e4cf24f
======================================================

1 Run
=====

``make release-eco1`` in a clean clone of commit e4cf24f with an empty
build folder, alone on the machine (15 cores, 47 GB): release 1.0's flow
from the RTL to its final database, the patched copy of the sources and
its synthesis, the ECO stage with the other wires held, the hand-off views
and the picture of the ECO block, the sign-off command on
``signoff/dtu_eco1.toml`` with ``--release``, the stricter antenna check
beside it, and then every own check on the ECO layout. The final DEF of
release 1.0 came out byte-identical to that of runs r54 and r63 (SHA-256
72061a4c...), and the ECO's final DEF byte-identical to that of runs r61,
r62 and r63 (SHA-256 d956dc0f...). The ECO picture doc/layout_eco1.png
came out byte-identical to the committed one, and runs/signoff.csv was
left unchanged, so the run changed no committed file.

Release 1.0's flow took 22 minutes, the ECO block with its views and
picture 20 minutes, the sign-off command 45 minutes, the stricter antenna
check 63 minutes beside it, and the own checks 13 minutes after it: 1 hour
58 minutes in all.

2 Result
========

The verdict was SIGNOFF PASS:

.. code-block:: text

   signoff 1.6d: dtu_eco1 (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 100 s
   PASS  bench        18 of 18 items passed, 115 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  macros       11 of 11 items passed, 407 s
   PASS  crossings    13 of 13 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  parasitics   3 of 3 items passed, 585 s
   PASS  electrical   28 of 28 items passed, 591 s
   PASS  slack        57 of 57 items passed, 625 s
   PASS  corners      15 of 15 items passed, 628 s
   PASS  coverage     3 of 3 items passed, 715 s
   PASS  rtl          6 of 6 items passed, 1077 s
   PASS  frozen       7 of 7 items passed, 1191 s
   PASS  power        5 of 5 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1565 s
   PASS  gatesim      24 of 24 items passed, 1577 s
   PASS  exceptions   3 of 3 items passed, 1844 s
   PASS  clocks       27 of 27 items passed, 1844 s
   PASS  constrained  26 of 26 items passed, 1846 s
   PASS  sdc          35 of 35 items passed, 1848 s
   PASS  ir           2 of 2 items passed, 1899 s
   PASS  routing      6 of 6 items passed, 1996 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  lvs          11 of 11 items passed, 2307 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 354 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dtu_eco1: 32 passed; not applicable: rebuilt, levels

The record check compared the run's 15 figures with those that run r63
wrote to runs/signoff.csv (commit c37bcee) and found each equal to its
record, with no figure unlisted and none unmeasured. The frozen
check found no change to ports, pins, pin order, outline, placement or
clock tree beyond the 14 clock-tree changes that the configuration lists,
and no listed name that matched no change. The goals passed as set before
the first run of the ECO stage:

.. code-block:: text

   cells_moved      0 (at most 0)
   cells_added      74 (at most 150)
   cells_removed    0 (at most 0)
   nets_rerouted    180 (at most 330)

All six planted faults of the ECO block were caught, the equivalence fault
on the ECO's gates among them, which only a release plants:

.. code-block:: text

   eco_floorplan_layer       printed 'FAIL  layers: net eco1_net_75 is routed on TopMetal1'
   eco_route_open_net        printed 'FAIL  unrouted: 1 of '
   eco_scan_chain_cut        printed 'SCAN SHIFT FAIL chains=16'
   eco_equiv_swapped_gate    printed 'equiv: no proof of equivalence (exit 2)'
   core_dropped_not_cleared  caught by bench:run/test=core_events+core_dropped,seed=4:
                             a run without drops after a run with drops: CORE_DROPPED 1,
                             expected 0 (STATUS 402)
   marker_refused_counted    caught by bench:run/test=core_events+core_dropped,seed=4:
                             markers sweep, point 8: CORE_DROPPED 1 in the new run,
                             expected 0

The main figures are listed below, from the sign-off command's report of
this run.

============================== ============ ============================
Figure                         Value        Note
============================== ============ ============================
Setup slack                    +0.061 ns    func and capture, slow
Hold slack                     +0.081 ns    func and capture, fast
Shift hold slack               +0.089 ns    fast
Power                          42.06 mW     typical, workload
Static IR drop                 0.198%       2.37 mV, worst rail
Coverage                       99.45%       lines, 95.81% branches
Mutants                        100%         100% in control logic
Trace throughput               17.07 Gb/s   halt latency 3 cycles
Cells added, removed           74, 0        none moved or resized
Nets rerouted                  180          goal at most 330
Utilisation                    60.2%        placed cells and macros
============================== ============ ============================

The DRC decks ran the kit's main rules only, since the release bars leave
out the extra rules on a block of over 10,000 cells, and density was not
checked. The whole sign-off run r63 ran the extra rules on the same
layout with no marker.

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
   Verdict: EQUIVALENT (exit 0)           (layout netlist to the patched RTL)
   own-checks: every own check passed

The clock report of the ECO layout met every target in every mode and
corner. At the slow corner in func, clk_bus has an insertion of 3.031 ns
with 0.565 ns of skew and clk_core 2.742 ns with 0.148 ns, and the trace
SRAMs lead their read registers by 0.416 to 0.469 ns. ``make
release-eco1`` exited with status 0.

4 Not run
=========

The kit's extra DRC rules are not part of a release run of a block of this
size; they ran on the same layout in the whole sign-off run r63. CI
(``make ci``) was not run beside this run, so that the release ran alone
on the machine.
