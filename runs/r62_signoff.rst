================================================
r62: make signoff of both blocks, commit 8277f49
================================================

1 Run
=====

``make signoff`` in a clean clone of commit 8277f49 with an empty build
folder, alone on the machine. It builds release 1.0's layout from the RTL,
its GDS, views and pictures, runs the sign-off command with ``--record`` and
the stricter antenna check beside it, then every own check, and does the
same for the ECO block ``dtu_eco1`` of release 1.1.1. Two earlier starts of
the same call were stopped within minutes: the first because
``signoff/pending`` still held the rerouted-nets row of release 1.1, under
which nothing would have failed (a row that the sign-off command counts as
a failure), and the second because a settings array of the held route,
named ``held``, clashed with a list of that name in the clock tree stage.

2 Release 1.0, block dtu
========================

The flow rebuilt release 1.0's final DEF byte for byte (SHA-256 72061a4c...,
as in r54 and r59). The sign-off command ended as follows, after 114
minutes, most of them in the kit's extra DRC rules:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  slack        57 of 57 items passed, 1032 s
   PASS  clocks       27 of 27 items passed, 2350 s
   PASS  mutants      2 of 2 items passed, 2402 s
   PASS  gatesim      24 of 24 items passed, 2516 s
   PASS  lvs          11 of 11 items passed, 2932 s
   PASS  drc          3 of 3 items passed, 6853 s
   PASS  faults       13 of 13 items passed, 64 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record

The 15 recorded figures are equal to release 1.0's record in
runs/signoff.csv (the file did not change), so no dtu figure differs from
run r54. Every own check passed, among them the stricter antenna check
with no marker, the scan shift of 16 chains, the TAP capture, the reset
check on RTL and netlist, the crossing assertions, the controller checks
and proof, the TM2.bR check, the view read-back and the equivalence of the
layout netlist to the RTL.

3 Release 1.1.1, block dtu_eco1
===============================

The ECO stage rebuilt the layout of run r61 byte for byte (final DEF SHA-256
d956dc0f...), with the same held route (15 held nets let go, no router,
antenna or unrouted fault) and the same report: 74 cells added, none
removed, resized or moved, 165 nets with new pins. The views, the clock
report (PASS) and the picture followed, and the sign-off command then ran
with the stricter antenna check beside it. At the end of the session, 31
minutes into its run, every check but the DRC decks and the three that
follow them had passed:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    13 of 13 items passed, 308 s
   PASS  electrical   28 of 28 items passed, 426 s
   PASS  slack        57 of 57 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 892 s
   PASS  frozen       7 of 7 items passed, 896 s
   PASS  power        5 of 5 items passed, 1150 s
   PASS  clocks       27 of 27 items passed, 1251 s
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  routing      6 of 6 items passed, 1697 s
   PASS  lvs          11 of 11 items passed, 1811 s

The lock, design, size, placement, structure, grid, antenna, macros,
parasitics, corners, exceptions, constrained and sdc checks passed as well.
The static drop was 0.20% on VDD and 0.17% on VSS (``ir/VDD.log``,
``ir/VSS.log``). The run was then stopped with the session, in the kit's
DRC decks, which had taken 114 minutes on release 1.0's block. The drc,
goals, faults and record checks of the ECO block, its own checks after the
sign-off command and the stricter antenna check beside it did not finish,
so ``make signoff`` has no verdict, and the figures of dtu_eco1 were not
recorded in runs/signoff.csv. The goals' figures are those of run r61 (74
cells added, none removed or moved, 180 nets rerouted), and every own check
passed on the same layout in run r61.

4 Not run
=========

The release run of release 1.1.1 (``make release-eco1``) was not made. It
compares the figures with the record of dtu_eco1, which is still release
1.1's, so the next whole ``make signoff`` must record the ECO block first.
