====================================================
r57: Sign-off of release 1.0's layout after the ECO
====================================================

1 Run
=====

``make signoff-block BLOCK=dtu`` in a clean clone of commit 54e3a65, the
first commit with the ECO block's Makefile, on release 1.0's layout rebuilt
from the RTL in this session. The final DEF (SHA-256 72061a4c...) and the
clock report of the rebuilt layout equal those of the release run r54.

2 Result
========

The sign-off command was stopped by the kernel, out of memory, 38 minutes
in, while the DRC decks ran and a second sign-off run of the ECO block had
been started beside it. Every check that had finished passed:

.. code-block:: text

   PASS  lock, design, size, placement, bench, structure, grid, antenna,
         coverage, crossings, equiv, macros, rtl, parasitics, electrical,
         slack, corners, power, mutants, ir, gatesim, exceptions, clocks,
         constrained, sdc, routing, lvs

drc, rebuilt, levels, goals, faults and record did not finish, so the run
gives no verdict.

The sign-off command was then run again on the same layout, in the
project's build at commit 9ee0a07, for every check but the decks, the
bench's gate-level, mutant and coverage runs, faults, frozen, rebuilt and
levels, and with the record check, which compares the main figures with
runs/signoff.csv (``--only``). All 25 checks passed, and every recorded
figure equals the record of run r52:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=42.895 period_ns=7.5 setup_slack_ns=0.060765
            hold_slack_ns=0.079486 timed_endpoints=89810 exceptions=29
            excepted_endpoints=24981 max_delays_ns=6
   SIGNOFF PARTIAL dtu (not signed off): 25 passed; not run: coverage,
            mutants, gatesim, frozen, drc, lvs, rebuilt, levels, faults

The whole run with the decks was not repeated. The release run r59 rebuilt
release 1.0's final DEF from an empty build folder with the same SHA-256.

The own checks were run again on the same layout in the project's build,
at commit 1ca5d73, after the floorplan check had moved to the layout tool
and learned to read routed layouts (``make own-checks OWN_ANTENNA=no``).
Each passed:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   equiv: EQUIVALENT (exit 0)

The stricter antenna check was not run again, since the GDS is unchanged.
