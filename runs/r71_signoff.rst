===================================================================
r71: make signoff of release 1.3 from a clean clone, commit 4a510d7
===================================================================

1 Run
=====

``make signoff`` in a fresh clone of commit 4a510d7 with an empty build
folder, alone on the machine (15 cores, 47 GiB). Commit 4a510d7 holds the
TAP capture check of 22 cases; its flow inputs are those of commit cd912e3
(run r67). The target synthesized the RTL, made the layout with the flow
and clock trim of release 1.2, built the GDS, the hand-off views and both
pictures, compared the supply feed points with the committed list, ran the
sign-off command with ``--record`` and the stricter antenna check beside
it, and then every own check.

2 Layout
========

Synthesis gave 93,921 cells (80,709 without buffers, 13,212 buffers) and
18,141 flops to take a scan twin. The outline and floorplan are those of
the freeze. The flow's own figures were:

.. code-block:: text

   cts:    slow   clk_bus    wns   -0.115  tns    -0.599  failing    17  hold    0.154
   global: func_slow      clk_bus    wns   -0.238  tns    -1.564  failing    19  hold    0.142
   route:  func_slow      all        wns    0.387  tns     0.000  failing     0  hold    0.235
   route:  shift_fast     all        wns    2.374  tns     0.000  failing     0  hold    0.081
   route:  global route overflow 23, router violations 0, antenna violations 0, unrouted nets 0

The final DEF is byte for byte that of runs r67, r68 and r70 (sha256
2121af69...), and the committed pictures and runs/signoff.csv came out
unchanged. The layout took 45 minutes from the clone to the routed
database.

3 Sign-off command
==================

The sign-off command ran for 2 hours 26 minutes, 138 minutes of them in the
kit's DRC decks with the extra rules, and ended as follows:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  bench        18 of 18 items passed, 138 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  antenna      1 of 1 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  crossings    14 of 14 items passed, 381 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  macros       11 of 11 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 575 s
   PASS  electrical   28 of 28 items passed, 581 s
   PASS  slack        57 of 57 items passed, 618 s
   PASS  corners      15 of 15 items passed, 630 s
   PASS  rtl          6 of 6 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 1581 s
   PASS  power        5 of 5 items passed, 1597 s
   PASS  gatesim      24 of 24 items passed, 1623 s
   PASS  routing      6 of 6 items passed, 1677 s
   PASS  ir           2 of 2 items passed, 1823 s
   PASS  clocks       27 of 27 items passed, 1873 s
   PASS  exceptions   3 of 3 items passed, 1874 s
   PASS  constrained  26 of 26 items passed, 1874 s
   PASS  sdc          35 of 35 items passed, 1876 s
   PASS  lvs          11 of 11 items passed, 2251 s
   PASS  drc          3 of 3 items passed, 8259 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       21 of 21 items passed, 494 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record

The faults check caught all 21 planted faults, among them the two on the
TAP and the bench fault of the AHB read:

.. code-block:: text

   tap_shift_gate   the command exited with 2 and printed 'TAP CAPTURE FAIL cases=22'
   tap_state_gate   the command exited with 2 and printed 'TAP CAPTURE FAIL cases=22'
   read_data_reset  caught by bench:run/test=reset_cdc+reset_in_read,seed=7: ... reset_in_read: ID read,
                    rst_bus_n 22.969 ns after the address phase opened: completed 1, HRESP 0,
                    HRDATA 00000000 at the edge, expected OKAY and 44540220

The command notes that two faults are planted only at a release. The DRC
decks ran 862 rules with no marker; the command notes that density was not
checked and that the SRAMs are black boxes to DRC and LVS. LVS compared
308,257 instances, 132,185 nets and 1,262 ports with no fault. The mutant
check caught 30 of 30 and 20 of 20 in control logic, and set aside mutants
10, 19 and 26 by its rule, without proof, and redrew them. Coverage was
99.47% of lines (749 of 753) and 95.91% of branches (375 of 391). The bench
runs took 78 s in all, over the command's note of 40 s.

The figures that the run wrote to runs/signoff.csv are those of run r67:
setup slack 0.169104 ns, hold slack 0.085019 ns, power 43.6273 mW,
93,921 synthesized cells, cell area 2.30345 mm2, die 6.5928 mm2, wire
length 11.068 m, trace throughput 17.07 Gb/s and a halt latency of three
cycles. The worst setup path is in func and capture at the slow corner,
into g_cmp[25].u_cmp.stage2_match, and the worst hold path in func and
capture at the fast corner, into an address pin of
u_trace_buf.g_bank[2].u_hi. The static drop was 0.180% on VDD (2.16 mV)
and 0.153% on VSS (1.83 mV).

4 Own checks
============

The stricter antenna check ran beside the sign-off command and found no
marker. Every own check then passed on the final layout:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2424
   TAP CAPTURE PASS cases=22 cells=18147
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
   signoff: every block signed off

The floorplan check gave a utilization of 0.5497 at the start and 0.5689
placed. The clock report, the same file as that of run r67, gave an
insertion delay of 3.047 ns on clk_bus and 2.719 ns on clk_core, skews of
0.572, 0.101 and 0.014 ns on clk_bus, clk_core and tck, SRAM leads of
0.405 to 0.464 ns, and a worst clock-path slew of 0.166 ns at the slow
corner (g_cmp[20].u_cmp.u_ctrl.u_gate.u_cell/GCLK), with register clock
pins within 0.087 ns at the typical corner, all at the slow corner in func
unless named.

The whole target took 3 hours 31 minutes (09:34 to 13:05) and exited with
0.

5 Not run
=========

* The release run under the release bars (``make release``) was not made,
  so the two faults that only a release plants were not planted.
* The kit's density rules were not run; the sign-off configuration does not
  ask for them.
