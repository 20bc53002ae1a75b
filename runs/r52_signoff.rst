=======================================================
r52: Whole sign-off, narrowed exceptions, RC factors
=======================================================

1 Run
=====

The layout of commit 5c3286e was built and signed off with
``make signoff`` in a clean clone of that commit with an empty build folder:
the flow from the RTL to GDS, the hand-off views, the whole sign-off command
with ``--record``, then every own check on the final layout. The limits are
the specification's as locked.

Against r51 three things changed:

* The twelve synchronizer bounds start at the registers that launch each
  crossing, and the hold cuts from the reset ports and to the scan outputs
  are gone (plan, section 5.3).
* The clock trim, the setup ECO of the route stage and the slow and fast
  SPEF views take the nominal extraction's capacitance 12% up and down, the
  factors that the sign-off command states for its RC corners on these
  rules, in place of 11%.
* The LEF obstructs TopMetal2 only over the length of the supply straps, so
  the strap ends can be reached from outside the outline.

The RTL, the synthesized netlist (94,065 cells, byte-identical to r51's) and
the placement and clock-tree stages are those of r51: the DEF after the
clock-tree stage is byte-identical. The layouts differ from the route stage
on, where the trim and the ECO now read the slow corner at 1.12.

The flow took 15 minutes from the RTL to the final database, the views and
pictures 5 more, the sign-off command 69 minutes (most of it in the DRC
decks), and the own checks 7 minutes.

2 Result
========

The verdict was SIGNOFF PASS, with every check passed or not applicable.
The lines of the report are:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2); logs in build/signoff/full
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  bench        18 of 18 items passed, 54 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  crossings    12 of 12 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  macros       11 of 11 items passed, 330 s
   PASS  rtl          6 of 6 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 379 s
   PASS  electrical   28 of 28 items passed, 380 s
   PASS  corners      15 of 15 items passed, 384 s
   PASS  slack        57 of 57 items passed, 385 s
   PASS  power        5 of 5 items passed, 736 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 943 s
   PASS  constrained  26 of 26 items passed, 1030 s
   PASS  clocks       27 of 27 items passed, 1031 s
   PASS  exceptions   3 of 3 items passed, 1031 s
   PASS  sdc          35 of 35 items passed, 1032 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  routing      6 of 6 items passed, 1096 s
   PASS  lvs          11 of 11 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 4088 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 60 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record

The faults check noted that 2 faults are planted only at a release.

The run's figures, recorded in runs/signoff.csv, were:

.. code-block:: text

   bench_trace_gbps=17.07 bench_halt_latency_cycles=3 synth_cells=94065
   die_area_um2=6.5928e+06 core_area_um2=6.3736e+06
   cell_area_um2=2.2486e+06 wire_length_um=1.124e+07 power_mw=42.895
   period_ns=7.5 setup_slack_ns=0.060765 hold_slack_ns=0.079486
   timed_endpoints=89810 exceptions=29 excepted_endpoints=24981
   max_delays_ns=6

The constraints count 29 exceptions over 24,981 excepted endpoints, from 31
over 47,438 in r51; the slacks moved by under 0.1 ps. The worst setup and
hold paths of each mode, from the slack check, are listed below.
Typical-corner slack is larger in every mode.

======= ===== ====== ======== ============================================================
Mode    Check Corner Slack    Path
======= ===== ====== ======== ============================================================
func    setup slow   +0.061   g_cmp[25].u_cmp.stage1_value[32] to stage2_match
func    hold  fast   +0.079   u_trace_buf.g_bank[2].addr[3] to g_bank[2].u_hi.u_macro
shift   setup slow   +0.776   rst_bus_n to g_cmp[5].u_cmp.g_word[6].u_word.u_gate.u_cell
shift   hold  fast   +0.089   g_cmp[16].u_cmp.g_word[0].u_word.q[27] to
                              g_cmp[15].u_cmp.stage2_value[27] (chain)
capture setup slow   +0.061   as in func
capture hold  fast   +0.079   as in func
======= ===== ====== ======== ============================================================

The static drop with feeds at the ends of the TopMetal2 straps was 2.38 mV
(0.199%) on VDD and 2.04 mV (0.170%) on VSS. Coverage was 99.4% of lines
and 95.7% of branches. Mutants: 29 of 30 caught over all modules and 20 of
20 in control logic (2 more proved equivalent); mutant 26
(u_wb_in.sample_live stuck at 1) survives, as in r51. Power on the
workload at the typical corner was 42.9 mW. All 13 faults of the
configuration that are planted outside a release failed their checks.

3 Clock trees
=============

The clock report on the final layout, with each corner's parasitics
(``views/dtu_clock_tree.rpt``), met every target. The lines at the slow
corner are:

.. code-block:: text

   mode     corner domain      sinks    mean     min     max    skew
   func     slow  clk_bus     17089   3.026   2.653   3.219   0.565
   func     slow  clk_core      972   2.740   2.681   2.831   0.149
   func     slow  tck            68   1.077   1.060   1.085   0.026
   shift    slow  scan_clk    18129   3.031   2.656   3.221   0.565

Every trace SRAM leads its read registers by 0.416 to 0.469 ns at the slow
corner. The worst clock-path slew is 0.171 ns at the slow corner
(clkbuf_0__000874_/A), against the constraints' limit of 0.175 ns, and the
worst register clock pin at the typical corner is at 0.083 ns, against
0.150 ns.

4 Own checks
============

``make signoff`` then ran every own check on the same build, and all
passed:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   SBY  3:52:13 [build/dtu/checks/occ_proof] DONE (PASS, rc=0)
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   own-checks: every own check passed

The equivalence check of the final netlist against the RTL ended equivalent,
with exit code 0. The view read-back found 64 obstructions on TopMetal2 and
no strap end under one.

The stricter antenna deck, derived from the kit's antenna deck as
``make antenna-strict`` now derives it (commit 0b212f8, after this run),
ran by hand on this run's merged GDS in 33 minutes and found no marker.
The derived deck was compared with the one that the check writes and is
the same.

5 Not run or not checked
========================

The controller checks and the TAP capture simulation run without delays,
so they show the order of edges but not glitches or races from real delays
at the controllers' gates and muxes, which sign-off's timing of the enables
covers. The TAP capture simulation does not tell the gates ahead of
u_tap.state[1] and u_tap.state[2] from their duals. The two faults planted
only at a release did not run here.
