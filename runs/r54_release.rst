=============================================
r54: Release sign-off of release 1.0
=============================================

1 Run
=====

``make release`` in a clean clone of commit 8163e92 with an empty build
folder: the flow from the RTL to GDS, the hand-off views and pictures, the
sign-off command with ``--release`` with the stricter antenna check beside
it, then every other own check on the final layout. This is the release
run of release 1.0. Against r53 only the clock report's planted fault
changed. The final DEF and the clock report are byte-identical to those of
the whole sign-off run r52 (commit 5c3286e).

The flow, views and pictures took 24 minutes, the sign-off command 33
minutes, the stricter antenna check 35 minutes beside it, and the other own
checks 8 minutes. A CI run of a fresh clone of the same commit ran on the
machine at the same time and passed.

2 Result
========

The verdict was SIGNOFF PASS, with every check passed or not applicable:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  bench        18 of 18 items passed, 74 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  crossings    12 of 12 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  macros       11 of 11 items passed, 389 s
   PASS  parasitics   3 of 3 items passed, 544 s
   PASS  electrical   28 of 28 items passed, 545 s
   PASS  slack        57 of 57 items passed, 548 s
   PASS  corners      15 of 15 items passed, 548 s
   PASS  rtl          6 of 6 items passed, 584 s
   PASS  power        5 of 5 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1298 s
   PASS  routing      6 of 6 items passed, 1320 s
   PASS  clocks       27 of 27 items passed, 1365 s
   PASS  constrained  26 of 26 items passed, 1365 s
   PASS  exceptions   3 of 3 items passed, 1365 s
   PASS  sdc          35 of 35 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  lvs          11 of 11 items passed, 1437 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 512 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dtu: 31 passed; not applicable: frozen, rebuilt, levels

The DRC check noted that the kit's extra rules were not run, as at every
release of over 10,000 cells, and that density was not checked. The extra
rules passed with no violation on the same layout in r52. The faults check
noted that the project is over 3 GB, so its copies lack 37 built files of
over 1 MB, each fault naming the files it needs. Both faults planted only
at a release failed their checks:

.. code-block:: text

   clock_tree_weak_buffer  the command exited with 2 and printed 'func slow: clk_core has 9 clock pins over the clock-path slew limit'
   equiv_swapped_gate      the command exited with 2 and printed 'equiv: the layout netlist differs from the RTL'

The record passed: all 17 recorded figures lie within their bounds of
runs/signoff.csv, and equal r52's. The main figures were:

.. code-block:: text

   bench_trace_gbps=17.07 bench_halt_latency_cycles=3 synth_cells=94065
   die_area_um2=6.5928e+06 core_area_um2=6.3736e+06
   cell_area_um2=2.2486e+06 wire_length_um=1.124e+07 power_mw=42.895
   period_ns=7.5 setup_slack_ns=0.060765 hold_slack_ns=0.079486
   timed_endpoints=89810 exceptions=29 excepted_endpoints=24981
   max_delays_ns=6

The worst setup slack is +0.061 ns (g_cmp[25] stage 1 to stage 2, func and
capture, slow) and the worst hold slack +0.079 ns (trace buffer address
into its SRAM, fast). The static IR drop is 0.199% on VDD and 0.170% on VSS.
Coverage is 99.4% of lines and 95.7% of branches, and the mutants are 29 of
30 caught over all modules and 20 of 20 in control logic.

3 Clock trees
=============

The clock report of the final layout with each corner's parasitics met
every target. Its lines at the slow corner are:

.. code-block:: text

   mode     corner domain      sinks    mean     min     max    skew
   func     slow  clk_bus     17089   3.026   2.653   3.219   0.565
   func     slow  clk_core      972   2.740   2.681   2.831   0.149
   func     slow  tck            68   1.077   1.060   1.085   0.026
   shift    slow  scan_clk    18129   3.031   2.656   3.221   0.565

The trace SRAMs lead their read registers by 0.416 to 0.469 ns at the slow
corner, the worst clock-path slew is 0.171 ns (limit 0.175 ns) and the
worst register clock pin at the typical corner is at 0.083 ns (limit
0.150 ns).

4 Own checks
============

Every own check passed on the same layout:

.. code-block:: text

   ANTENNA STRICT PASS markers=0
   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   SBY  6:10:02 [build/dtu/checks/occ_proof] DONE (PASS, rc=0)
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   own-checks: every own check passed

The equivalence check of the final netlist against the RTL ended equivalent,
with exit code 0.

5 Not run or not checked
========================

The kit's extra DRC rules were left out by the release bars (see r52), and
density was not checked, since the configuration does not ask for it and
the block carries no fill. The controller checks and the TAP capture
simulation run without delays, and the TAP capture simulation does not tell
the gates ahead of u_tap.state[1] and u_tap.state[2] from their duals.
