=======================================================
r58: Recorded figures of the ECO layout, commit f1cc91a
=======================================================

1 Run
=====

The sign-off command with ``--record`` on the layout of the ECO stage of
run r56, in the project's build, for every check but those of the decks,
the bench's gate-level, mutant and coverage runs, faults and the rebuilt
and levels checks (``--only``). It wrote the first figures of dtu_eco1 to
runs/signoff.csv, against which the release run compares its own. The
patched bench and model are those of commit 8c0eacc.

2 Result
========

24 checks passed, and the goals check is open on the rerouted nets:

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, grid, antenna,
         equiv, crossings, macros, rtl, frozen, parasitics, electrical,
         corners, slack, power, ir, routing, clocks, sdc, constrained,
         exceptions
   FAIL  goals        fail nets_rerouted: 1352 (at most 1200) [open: ...]
   SIGNOFF PARTIAL dtu_eco1 (not signed off): 24 passed; open: goals

The main figures are listed below against release 1.0's record (run r52).

===================== ============ ============
Figure                dtu (r52)    dtu_eco1
===================== ============ ============
Setup slack           +0.061 ns    +0.033 ns
Hold slack            +0.079 ns    +0.080 ns
Power                 42.90 mW     42.10 mW
Synthesized cells     94,065       93,714
Exceptions            29           31
Excepted endpoints    24,981       25,019
Timed endpoints       89,810       89,888
===================== ============ ============

The two new exceptions are the bound and hold cut of the dropped-record
count's synchronizer. The frozen check passed every kept item with the
listed exceptions and gave 645 cells added, 94 removed, none resized or
moved, and 1,352 nets rerouted. The patched bench's mutant and coverage
runs, made in the development tree with the same bench, caught 28 of 30
mutants and hung on 2 (30 of 30), 20 of 20 in control logic, and reached
99.45% of lines and 95.81% of branches.
