===================================================================
r67: make signoff of release 1.3 from a clean clone, commit cd912e3
===================================================================

1 Run
=====

``make signoff`` in a fresh clone of commit cd912e3 with an empty build
folder, alone on the machine (15 cores, 47 GiB) until CI run r68 started
beside the sign-off command's DRC decks. The target synthesized the RTL,
made the layout with the flow and clock trim of release 1.2, built the GDS,
the hand-off views and both pictures, compared the supply feed points with
the committed list, ran the sign-off command with ``--record`` and the
stricter antenna check beside it, and then every own check.

2 Layout
========

Synthesis gave 93,921 cells (80,709 without buffers) and 18,141 flops to
take a scan twin. The outline and floorplan are those of the freeze. The
flow's own figures were:

.. code-block:: text

   cts:    slow   clk_bus    wns   -0.115  tns    -0.599  failing    17  hold    0.154
   global: func_slow      clk_bus    wns   -0.238  tns    -1.564  failing    19  hold    0.142
   routed: func_slow      clk_bus    wns   -0.118  tns    -0.163  failing     2  hold    0.041
   route:  func_slow      all        wns    0.387  tns     0.000  failing     0  hold    0.235
   route:  shift_fast     all        wns    2.374  tns     0.000  failing     0  hold    0.081
   route:  global route overflow 23, router violations 0, antenna violations 0, unrouted nets 0

The repair at global route ended at +0.298 ns on its own reading, with the
trace read path into ``u_ahb.ahb_hrdata`` as the worst endpoints, as in
release 1.2. The clock trim took four rounds. In its second round the
window of u_trace_buf.g_bank[3].u_lo narrowed to 0.400 to 0.430 ns, and the
delay cell that it put ahead of the bank's read registers moved its lead
from 0.425 to 0.533 ns; the third round retuned the SRAM's branch to 0.439
ns, and every lead ended inside its window. The layout took 44 minutes from
synthesis to the routed database.

3 Sign-off command
==================

The sign-off command ran for 2 hours 34 minutes, 144 minutes of them in the
kit's DRC decks with the extra rules, and ended as follows:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  placement    3 of 3 items passed, 132 s
   PASS  bench        18 of 18 items passed, 183 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  crossings    14 of 14 items passed, 387 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  macros       11 of 11 items passed, 636 s
   PASS  parasitics   3 of 3 items passed, 660 s
   PASS  electrical   28 of 28 items passed, 662 s
   PASS  rtl          6 of 6 items passed, 667 s
   PASS  slack        57 of 57 items passed, 671 s
   PASS  corners      15 of 15 items passed, 674 s
   PASS  power        5 of 5 items passed, 1477 s
   PASS  gatesim      24 of 24 items passed, 1592 s
   PASS  mutants      2 of 2 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 1752 s
   PASS  ir           2 of 2 items passed, 1839 s
   PASS  exceptions   3 of 3 items passed, 2098 s
   PASS  constrained  26 of 26 items passed, 2099 s
   PASS  clocks       27 of 27 items passed, 2099 s
   PASS  sdc          35 of 35 items passed, 2102 s
   PASS  lvs          11 of 11 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 8627 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       19 of 20 items passed, 555 s
           fail tap_shift_gate: the command exited with 0 and did not print 'TAP CAPTURE FAIL cases=3'
   SIGNOFF FAIL dtu (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

Every check of the layout and of the design passed. The one failure is a
planted fault of the project's own TAP capture check: on this layout the
gate ahead of ``u_tap.dr[5]/D`` is again an o21ai, but its dual (an a21oi)
passed the check's three cases, which on release 1.2's layout had told them
apart. The check's cases do not drive that gate's inputs to a combination
where the two differ. The TAP capture check now has 22 cases (commit
e00b8d7), which fail on this fault; run r69 planted the faults again on
this layout with that check. This run stays SIGNOFF FAIL.

The other 19 faults were caught, the new bench fault among them:

.. code-block:: text

   read_data_reset  caught by bench:run/test=reset_cdc+reset_in_read,seed=7: ... reset_in_read: ID read,
                    rst_bus_n 22.969 ns after the address phase opened: completed 1, HRESP 0,
                    HRDATA 00000000 at the edge, expected OKAY and 44540220

The DRC decks ran 862 rules with no marker; the command notes that density
was not checked. LVS compared 308,257 instances, 132,185 nets and 1,262
ports with no fault. The mutant check caught 30 of 30 and 20 of 20 in
control logic, and set aside mutants 10, 19 and 26 by its rule, without
proof. Coverage was 99.47% of lines (749 of 753) and 95.91% of branches.
The bench runs took 65 s in all, over the command's note of 40 s.

The run wrote these figures to runs/signoff.csv in place of release 1.2's:

============================== ============ ============
Figure                         Release 1.2  r67
============================== ============ ============
setup_slack_ns                 0.149546     0.169104
hold_slack_ns                  0.074411     0.085019
power_mw                       44.0724      43.6273
synth_cells                    94522        93921
cell_area_um2                  2.29089e+06  2.30345e+06
excepted_endpoints             25065        25001
timed_endpoints                89990        89894
wire_length_um                 1.09878e+07  1.1068e+07
============================== ============ ============

The other seven figures are unchanged. The worst setup path is in func and
capture at the slow corner, into g_cmp[25].u_cmp.stage2_match, and the
worst hold path in func and capture at the fast corner, into an address pin
of u_trace_buf.g_bank[2].u_hi. The static drop was 0.180% on VDD and 0.153%
on VSS.

4 Own checks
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

The clock report gave an insertion delay of 3.047 ns on clk_bus and 2.719 ns
on clk_core, skews of 0.572, 0.101 and 0.014 ns on clk_bus, clk_core and
tck, SRAM leads of 0.405 to 0.464 ns, and a worst clock-path slew of 0.166
ns at the slow corner (g_cmp[20].u_cmp.u_ctrl.u_gate.u_cell/GCLK), with
register clock pins within 0.087 ns at the typical corner, all at the slow
corner in func unless named.

The whole target took 3 hours 39 minutes and ended with the sign-off
command's failure.

5 Not run
=========

* The release run under the release bars (``make release``) was not made,
  so the two faults that only a release plants were not planted.
