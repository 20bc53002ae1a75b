==================================================
r63: make signoff of both blocks, commit 5f8046e
==================================================

1 Run
=====

``make signoff`` in a clean clone of commit 5f8046e with an empty build
folder, alone on the machine, started at the beginning of a session. It
builds release 1.0's layout from the RTL, its GDS, views and pictures, runs
the sign-off command with ``--record`` and the stricter antenna check beside
it, then every own check, and does the same for the ECO block ``dtu_eco1``
of release 1.1.1. Commit 5f8046e differs from commit 8277f49 of run r62 in
documents, comments and run records only. The machine had 15 cores and
48 GiB; the flow's stages ran on 8 threads.

2 Release 1.0, block dtu
========================

The flow rebuilt release 1.0's final DEF byte for byte (SHA-256 72061a4c...,
as in r54, r59 and r62) in 25 minutes. The sign-off command then ran for
114 minutes, 79 of them in the kit's extra DRC rules, and ended as follows:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2)
   PASS  bench        18 of 18 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 396 s
   PASS  electrical   28 of 28 items passed, 588 s
   PASS  slack        57 of 57 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  gatesim      24 of 24 items passed, 1519 s
   PASS  routing      6 of 6 items passed, 1769 s
   PASS  clocks       27 of 27 items passed, 1798 s
   PASS  lvs          11 of 11 items passed, 1949 s
   PASS  drc          3 of 3 items passed, 6687 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 128 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record

The lock, design, size, placement, structure, antenna, grid, crossings,
macros, parasitics, corners, rtl, power, ir, exceptions, constrained and
sdc checks passed as well. The 15 recorded figures (setup slack
+0.060765 ns, hold slack +0.079486 ns, power 42.895 mW, 94,065 cells after
synthesis) are equal to release 1.0's record in runs/signoff.csv, and the
file did not change, so no dtu figure differs from run r54.

Every own check passed, the stricter antenna check beside the sign-off
command:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   DONE (PASS, rc=0)                      (control-bit proof)
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   Verdict: EQUIVALENT (exit 0)           (layout netlist to the RTL)
   own-checks: every own check passed
   ANTENNA STRICT PASS markers=0

3 Release 1.1.1, block dtu_eco1
===============================

The ECO stage rebuilt the layout of runs r61 and r62 byte for byte (final
DEF SHA-256 d956dc0f...), with the same held route (15 held nets let go, no
router, antenna or unrouted fault) and the same report: 74 cells added,
none removed, resized or moved, 165 nets with new pins. The picture
doc/layout_eco1.png came out unchanged. The patched sources, their
synthesis, the ECO stage, the GDS and the views took 30 minutes. The
sign-off command then ran for 117 minutes, 111 of them in the kit's DRC
decks with the extra rules, and ended as follows:

.. code-block:: text

   signoff 1.6d: dtu_eco1 (block, ihp-sg13g2)
   PASS  bench        18 of 18 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  crossings    13 of 13 items passed, 518 s
   PASS  electrical   28 of 28 items passed, 673 s
   PASS  slack        57 of 57 items passed, 693 s
   PASS  coverage     3 of 3 items passed, 807 s
   PASS  rtl          6 of 6 items passed, 966 s
   PASS  frozen       7 of 7 items passed, 1304 s
   PASS  mutants      2 of 2 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 1659 s
   PASS  power        5 of 5 items passed, 1670 s
   PASS  clocks       27 of 27 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  routing      6 of 6 items passed, 1968 s
   PASS  lvs          11 of 11 items passed, 2313 s
   PASS  drc          3 of 3 items passed, 6676 s
           note: density was not checked
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 339 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu_eco1: 31 passed; not applicable: rebuilt, levels, record

The lock, design, size, placement, structure, grid, antenna, macros,
parasitics, corners, exceptions, constrained and sdc checks passed as well.
The DRC decks ran 862 rules, the extra rules among them, with no marker;
the sign-off command notes that density was not checked. The frozen check
found no change to ports, pins, pin order, outline, placement or clock
tree beyond the 14 that the configuration lists, and no listed name that
matched no change. The goals passed as set before the first run of the new
stage:

.. code-block:: text

   cells_moved      0 (at most 0)
   cells_added      74 (at most 150)
   cells_removed    0 (at most 0)
   nets_rerouted    180 (at most 330)

The five faults of the ECO block that a whole sign-off plants were caught,
the bench's refused-marker fault among them; a sixth, the swapped gate of
the equivalence fault, is planted only at a release:

.. code-block:: text

   eco_floorplan_layer       printed 'FAIL  layers: net eco1_net_75 is routed on TopMetal1'
   eco_route_open_net        printed 'FAIL  unrouted: 1 of '
   eco_scan_chain_cut        printed 'SCAN SHIFT FAIL chains=16'
   core_dropped_not_cleared  caught by bench:run/test=core_events+core_dropped,seed=4
   marker_refused_counted    caught by bench:run/test=core_events+core_dropped,seed=4

The run wrote the figures of dtu_eco1 to runs/signoff.csv in place of
release 1.1's, which commit c37bcee holds:

============================== ============ ============
Figure                         Release 1.1  Release 1.1.1
============================== ============ ============
Setup slack (ns)               +0.033024    +0.060809
Hold slack (ns)                +0.079774    +0.080819
Power (mW)                     42.0955      42.0574
Cell area (um2)                2,254,650    2,250,010
Wire length (um)               11,287,000   11,254,600
Cells after synthesis          93,714       93,714
Timed endpoints                89,888       89,888
Exceptions                     31           31
============================== ============ ============

Every own check passed on the ECO layout, the stricter antenna check beside
the sign-off command:

.. code-block:: text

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
   ANTENNA STRICT PASS markers=0

``make signoff`` ended with ``signoff: every block signed off`` and exit
status 0, 5 hours 17 minutes after its start.

4 Not run
=========

The release run of release 1.1.1 (``make release-eco1``) was not made in
this session: it takes about an hour after the whole sign-off, which would
have ended past the session's time for landing work. It is the next run,
from a clean checkout of commit c37bcee or later, whose runs/signoff.csv
holds the record that it compares with. The equivalence fault on the ECO's
gates is planted only at a release, so the sign-off command did not plant
it. After the run, the same damage (the fault entry's build step on a copy
of the ECO's final DEF: the new gate eco1_cell_41 at
``u_regs.drop_start[1]`` swapped from o21ai to a21oi) was checked by hand
with the fault entry's command, ``make BLOCK=dtu_eco1 equiv`` on 4
threads, in the run's build folder. It failed in 4 minutes as the entry
expects:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...
   equiv: no proof of equivalence (exit 2)
