==============================
r68: make ci of commit e9ffc5b
==============================

1 Run
=====

``.ci/run`` in a fresh clone of commit e9ffc5b, whose sources are those of
commit cd912e3 (the later commit changes documents only), with an empty
build folder. The script installs its packages, runs ``make check-tools``,
empties HOME and runs the README's test command, ``make ci``. It ran beside
the DRC decks, faults and own checks of sign-off run r67 on the same
machine (15 cores, 47 GiB).

2 Result
========

``make ci`` passed, and the whole script took 74 minutes (4,466 s). The
steps ended as follows:

.. code-block:: text

   views-check-fault: every part failed on its fault
   antenna-strict-fault: the check failed on its fault
   PASS  lock, design, bench, coverage, mutants
   SIGNOFF PARTIAL dtu (not signed off): 5 passed
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   SIGNOFF PARTIAL dtu (not signed off): 4 passed; not applicable: placement   (make early)
   check_floorplan: all checks pass
   route check: 0 failed
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   clock report: all figures within their targets
   SCAN SHIFT PASS chains=16 edges=2424
   TAP CAPTURE PASS cases=3 cells=18147
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   DONE (PASS, rc=0)                      (control-bit proof)
   TM2 SPACING PASS
   Verdict: EQUIVALENT (exit 0)           (routed netlist to the RTL)

The mutant check caught 30 of 30 and 20 of 20 in control logic and set
aside mutants 10, 19 and 26 by its rule, as in run r67. The bench runs took
61 s in all. The placed, routed and final DEFs are byte for byte those of
run r67 (final DEF sha256 2121af69...).

The clock report here read the final layout with the timing views'
parasitics of each corner, as the CI target has done since commit 29bc082.

3 Not run
=========

* This run had the TAP capture check of three cases. The check of 22 cases
  (commit e00b8d7) ran in CI run r70.
