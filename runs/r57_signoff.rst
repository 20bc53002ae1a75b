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
gives no verdict. The run was not repeated in the session.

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
