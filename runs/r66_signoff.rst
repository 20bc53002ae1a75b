================================================
r66: make signoff of release 1.2, commit d4b07be
================================================

1 Run
=====

``make signoff`` in the checkout of commit d4b07be. Beside it ran only the
exception table, ``make early``, ``make ci-route`` and a second run of the
own checks (section 3). The flow's stages were those
of run r65, which the build reused because their inputs had the same
content at this commit. The target built the GDS, the hand-off views and
both pictures, compared the supply feed points with the committed list, ran
the sign-off command with ``--record`` and the stricter antenna check beside
it, and then every own check. The machine had 15 cores and 47 GiB.

2 Result
========

The whole target took 2 hours 57 minutes. It built the GDS, the views and
both pictures in 8 minutes, and the
supply feed points matched the committed list. The sign-off command ran for
2 hours 35 minutes, 145 minutes of them in the kit's DRC decks with the
extra rules, and ended as follows:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  placement    3 of 3 items passed, 151 s
   PASS  grid         7 of 7 items passed, 245 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  bench        18 of 18 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  crossings    14 of 14 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  macros       11 of 11 items passed, 777 s
   PASS  parasitics   3 of 3 items passed, 902 s
   PASS  rtl          6 of 6 items passed, 903 s
   PASS  electrical   28 of 28 items passed, 903 s
   PASS  slack        57 of 57 items passed, 912 s
   PASS  corners      15 of 15 items passed, 914 s
   PASS  power        5 of 5 items passed, 1692 s
   PASS  gatesim      24 of 24 items passed, 1766 s
   PASS  mutants      2 of 2 items passed, 2014 s
   PASS  ir           2 of 2 items passed, 2095 s
   PASS  routing      6 of 6 items passed, 2410 s
   PASS  clocks       27 of 27 items passed, 2513 s
   PASS  constrained  26 of 26 items passed, 2514 s
   PASS  exceptions   3 of 3 items passed, 2514 s
   PASS  sdc          35 of 35 items passed, 2516 s
   PASS  lvs          11 of 11 items passed, 2649 s
   PASS  drc          3 of 3 items passed, 8672 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       19 of 19 items passed, 633 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC decks ran 862 rules with no marker, and the command notes that
density was not checked. The 19 planted faults were caught, the four bench
faults and the two new crossing-assertion faults among them:

.. code-block:: text

   trigger_final_state_early  caught by bench:run/test=reset_core+final_state_change,seed=6
   tap_stop_path_cut          caught by bench:run/test=tap+clock_select+stop_state_clocks+stop_state_trst,seed=3
   stop_state_trst_reset      printed 'stop_state changed while clk_stop was high'
   stop_path_takes_snapshot   printed 'state_seen did not take the state at the stop'
   core_dropped_not_cleared   caught by bench:run/test=core_events+core_dropped,seed=4
   marker_refused_counted     caught by bench:run/test=core_events+core_dropped,seed=4

The mutant check caught 30 of 30 and 20 of 20 in control logic. It set
aside mutants 10, 19 and 26 by its rule, without proof, and drew others. In
the check run of bench, coverage and mutants on the same RTL earlier in the
session, mutant 26 (u_wb_in.sample_live stuck at 1) was not set aside and
survived, as in release 1.0, and 29 of 30 were caught. The bench runs took
74 s in all, over the command's note of 40 s.

The run wrote release 1.2's figures to runs/signoff.csv in place of release
1.0's, which commit 5d2d019 holds:

============================== ============ ============
Figure                         Release 1.0  Release 1.2
============================== ============ ============
setup_slack_ns                 0.060765     0.149546
hold_slack_ns                  0.079486     0.074411
power_mw                       42.8954      44.0724
synth_cells                    94065        94522
cell_area_um2                  2.2486e+06   2.29089e+06
exceptions                     29           33
excepted_endpoints             24981        25065
timed_endpoints                89810        89990
wire_length_um                 1.12398e+07  1.09878e+07
============================== ============ ============

The other six figures are unchanged. The worst setup path is in func and
capture at the slow corner, and the worst hold path in shift at the fast
corner. The static drop was 0.163% on VDD and 0.183% on VSS.

3 Own checks
============

The stricter antenna check ran beside the sign-off command and found no
marker. Every own check then passed on the final layout:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2424
   TAP CAPTURE PASS cases=3 cells=18147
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

The clock report gave an insertion delay of 3.015 ns on clk_bus and 2.677 ns
on clk_core, skews of 0.568, 0.075 and 0.027 ns on clk_bus, clk_core and tck,
SRAM leads of 0.408 to 0.481 ns, and a worst clock-path slew of 0.171 ns at
the slow corner (g_cmp[5].u_cmp.u_pipe_gate.u_cell/GCLK), with register
clock pins within 0.085 ns at the typical corner. The same own checks,
run in a second clone of commit d4b07be on a copy of the build while the
sign-off command was in its DRC decks, gave the same lines.

Beside the run, ``make early`` (the sign-off command's early checks on the
placed layout) and ``make ci-route`` passed on the same layout:

.. code-block:: text

   SIGNOFF PARTIAL dtu (not signed off): 4 passed; not applicable: placement; ...
   route check: 0 failed

4 Not run
=========

* This run was not made from a clean clone with an empty build folder. The
  layout stages came from run r65 in the same checkout, whose inputs have
  the same content as commit d4b07be.
* The release run under the release bars (``make release``) was not made,
  so the two faults that only a release plants (the weakened clock leaf
  buffer and the swapped gate of the equivalence check) were not planted on
  this layout. The clock-tree fault's expected message names the number of
  clock pins over the limit on release 1.0's layout.
* ``make ci`` was not run on this commit here. Its steps that the whole
  sign-off leaves out, ``make early`` and ``make ci-route``, passed on the
  same layout during the run. After the run, CI's clock report, which read
  the routed layout with the routing stage's single nominal extraction,
  failed on this layout with ``u_trace_buf.g_bank[1].u_lo.u_macro leads its
  read registers by 0.399 to 0.427 ns, outside 0.40 to 0.50`` at the slow
  corner, where the hand-off views give 0.408 ns. CI now builds the final
  database and its timing views and reads those, as the own check does. That
  CI target has not been run whole.
