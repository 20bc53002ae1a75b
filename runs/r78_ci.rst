==============================
r78: make ci of commit 0d07034
==============================

1 Run
=====

``.ci/run`` in a fresh clone of commit 0d07034, which adds the documents
and run records of release 1.3.1 to commit 602cc88 and changes nothing that
CI runs, with an empty build folder. The machine (15 cores, 47 GiB) also
ran the whole sign-off of run r77 in another clone at the same time. The
script installs its packages, runs ``make check-tools``, empties HOME and
runs the README's test command, ``make ci``.

2 Result
========

``make ci`` passed, and the whole script took 43 minutes (2,581 s). The
steps ended as follows:

.. code-block:: text

   views-check-fault: every part failed on its fault
   antenna-strict-fault: the check failed on its fault
   PASS  lock, design, bench, coverage, mutants
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   PASS  constrained, exceptions, sdc                        (make early)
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

The final DEF is byte for byte that of runs r75 and r76 (sha256
ed69d3a0...), so the clock report above read release 1.3.1's layout with
the vias priced. The bench runs took 48 s in all, over the sign-off
command's note of 40 s. Coverage was 99.47% of lines and 95.91% of
branches.

The mutant check passed with 30 of 30 caught and 20 of 20 in control
logic. It set aside mutants 10, 19 and 26 by its rule, without proof, and
redrew them, so mutant 26 (u_wb_in.sample_live stuck at 1), which survives
the bench, was not drawn.

3 Not run
=========

* CI does not run the kit's DRC decks, LVS, the sign-off timing and power
  checks, the electrical check or the planted faults; those run only in a
  whole sign-off.
