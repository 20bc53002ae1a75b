==============================
r70: make ci of commit e00b8d7
==============================

1 Run
=====

``.ci/run`` in a fresh clone of commit e00b8d7, the last commit that
changes what CI runs (the TAP capture check of 22 cases), with an empty
build folder. The script installs its packages, runs ``make check-tools``,
empties HOME and runs the README's test command, ``make ci``. For its first
minutes it ran beside the faults check of run r69; the rest of the time it
was alone on the machine (15 cores, 47 GiB).

2 Result
========

``make ci`` passed, and the whole script took 67 minutes (4,014 s). The
steps ended as follows:

.. code-block:: text

   views-check-fault: every part failed on its fault
   antenna-strict-fault: the check failed on its fault
   PASS  lock, design, bench, coverage, mutants
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   PASS  exceptions, constrained, sdc                        (make early)
   check_floorplan: all checks pass
   route check: 0 failed
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   clock report: all figures within their targets
   SCAN SHIFT PASS chains=16 edges=2424
   TAP CAPTURE PASS cases=22 cells=18147
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   DONE (PASS, rc=0)                      (control-bit proof)
   TM2 SPACING PASS
   Verdict: EQUIVALENT (exit 0)           (routed netlist to the RTL)

The final DEF is byte for byte that of runs r67 and r68 (sha256
2121af69...). The bench runs took 54 s in all.

The mutant check passed with 29 of 30 caught (96.7%, against 85%) and 20 of
20 in control logic. It set aside mutants 10 and 19 by its rule, and drew
mutant 26 (u_wb_in.sample_live stuck at 1), which survived, as in release
1.0 and in a check run before run r66. In runs r67 and r68 the command had
set it aside.

3 Not run
=========

* CI does not run the kit's DRC decks, LVS, the sign-off timing and power
  checks or the planted faults; those run only in a whole sign-off.
