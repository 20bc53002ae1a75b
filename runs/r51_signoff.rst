=============================================
r51: Whole sign-off, clock slew in every mode
=============================================

1 Run
=====

The layout of commit 42153a8 was built and signed off with
``make signoff`` in a clean clone of that commit with an empty build folder:
the flow from the RTL to GDS, the hand-off views, the whole sign-off command
with ``--record``, then every own check on the final layout. The limits are
the specification's as locked with the outline of the RTL freeze.

Against r50 the layout differs in its clock trees and in one ECO. Every
mode's constraints now limit clock-path slew to 0.175 ns. The clock trim
after detailed routing reads the trees at the slow corner's maximum RC (the
nominal extraction with 11% more capacitance), sizes up tree drivers over
the limit, and aims each trace SRAM's lead at the middle of its window. A
sizing ECO at the same corner closes the paths under 0.05 ns of setup slack.
The RTL, the floorplan and the placement flow are those of r50, and the
synthesized netlist again has 94,065 cells.

The flow took 18 minutes from the RTL to the final database, the views and
pictures 4 more, the sign-off
command 70 minutes (69 of them until the DRC decks ended), and the own
checks 8 minutes. A fresh clone of the same commit passed CI
(``make ci``) in 28 minutes, and the final DEF of the main build folder,
made from the same files in another checkout, is byte-identical to this
run's.

2 Result
========

The verdict was SIGNOFF PASS, with every check passed or not applicable.
The lines of the report are:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2); logs in build/signoff/full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  bench        18 of 18 items passed, 57 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 110 s
   PASS  crossings    12 of 12 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  macros       11 of 11 items passed, 349 s
   PASS  rtl          6 of 6 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 396 s
   PASS  electrical   28 of 28 items passed, 398 s
   PASS  corners      15 of 15 items passed, 401 s
   PASS  slack        57 of 57 items passed, 402 s
   PASS  power        5 of 5 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1002 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  clocks       27 of 27 items passed, 1115 s
   PASS  constrained  26 of 26 items passed, 1115 s
   PASS  exceptions   3 of 3 items passed, 1116 s
   PASS  sdc          35 of 35 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  lvs          11 of 11 items passed, 1129 s
   PASS  routing      6 of 6 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 4113 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 68 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record


The run's figures, recorded in runs/signoff.csv, were:

.. code-block:: text

   bench_trace_gbps=17.07 bench_halt_latency_cycles=3 synth_cells=94065
   die_area_um2=6.5928e+06 core_area_um2=6.3736e+06
   cell_area_um2=2.2486e+06 wire_length_um=1.1240e+07 power_mw=42.905
   period_ns=7.5 setup_slack_ns=0.060732 hold_slack_ns=0.079451
   timed_endpoints=89810 exceptions=31 excepted_endpoints=47438
   max_delays_ns=6

The worst setup and hold paths of each mode, from the slack check's reports,
are listed below. Typical-corner slack is larger in every mode.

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
20 in control logic (2 more proved equivalent). ``test=clock_select``
catches mutant 24 and ``test=halt_reset`` mutant 104. Mutant 26
(u_wb_in.sample_live stuck at 1) survives ``test=stale_sample``. It differs
from the design only while no run is on, where matches are blocked, and in
the first cycle of a run, where the run-start warm-up keeps the sequencer
from acting on the stale sample. That it cannot be seen at the ports was
argued from the RTL, not proved. All 13 faults of the configuration that
are planted outside a release failed their checks.

3 Clock trees
=============

The clock report on the final layout, with each corner's parasitics
(``views/dtu_clock_tree.rpt``), met every target. The lines at the slow
corner are:

.. code-block:: text

   mode     corner domain      sinks    mean     min     max    skew
   func     slow  clk_bus     17089   3.018   2.640   3.208   0.569
   func     slow  clk_core      972   2.735   2.677   2.825   0.149
   func     slow  tck            68   1.076   1.058   1.084   0.026
   shift    slow  scan_clk    18129   3.023   2.642   3.210   0.569

Every trace SRAM leads its read registers by 0.422 to 0.468 ns at the slow
corner. The slew at every pin of the clock network is listed below against
the constraints' limit of 0.175 ns. The r50 figure was read with the nominal
extraction at every corner. The first layout of this revision was trimmed on
the nominal extraction and, read with 12% more capacitance at the slow
corner, missed the limit at three pins.

========================= ============ ================================== ==========
Layout                    Slow, worst  Pin                                Pins over
========================= ============ ================================== ==========
r50 (commit b4b477f)      0.178 ns     clkbuf_2_0_0__001213_/A            1
Trim on nominal RC        0.177 ns     clkbuf_3_1__f__001106_/A           3
r51                       0.170 ns     clkbuf_0__000874_/A                0
========================= ============ ================================== ==========

At the typical corner the worst register clock pin is at 0.083 ns, against
0.150 ns.

4 Own checks
============

In ``make signoff`` every own check passed but the read-back of the hand-off
views, whose part for the clock-tree report failed with "the report does not
read extracted parasitics". The fault was in the check: it did not accept
the report's new line for one parasitics file of each corner. Commit 81b4242
mends the check, and commit 06098f9 gives the own checks of ``make signoff``
a target of their own. ``make own-checks`` at commit 06098f9, on the same
build folder of this run, then passed every own check:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   views-check: every view read back
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   CDC CHECKS PASS
   SBY  0:59:59 [build/dtu/checks/occ_proof] DONE (PASS, rc=0)
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258
   own-checks: every own check passed

The equivalence check of the final netlist against the RTL ended equivalent,
with exit code 0.

5 Not run or not checked
========================

The kit's stricter antenna deck was not run. The controller checks and the
TAP capture simulation run without delays, so they show the order of edges
but not glitches or races from real delays at the controllers' gates and
muxes, which sign-off's timing of the enables covers. The TAP capture
simulation does not tell the gates ahead of u_tap.state[1] and
u_tap.state[2] from their duals. The two faults planted only at a release
(the clock report on a weakened tree buffer and the equivalence check on a
swapped gate) did not run here; they failed their checks in a fault run
with their release flag cleared (plan, section 11.1). The narrowed
exceptions of the plan, section 5.3, are not in these constraints.
