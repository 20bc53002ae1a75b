==============================
r50: Whole sign-off, final run
==============================

1 Run
=====

The layout of commit b4b477f was signed off with ``make signoff`` in a clean
checkout of that commit: the whole sign-off command with ``--record``, then
every own check on the final layout. It differs from r49 only in the scan
stitching of chain 15, which keeps synchronizer first stages off the end of
each domain's run.

The checkout reused the build folder of the same commit's flow, made in
another checkout from the same files. Every stage stamp matched, so no
stage ran again. A clean clone of the same commit rebuilt the flow through
detailed routing in CI (``make ci``, which passed in 31 minutes) and reached
the same slack in every scene. The sign-off command ran for 70 minutes, 69
of them until the last DRC deck ended, and the own checks for 5 more.

2 Result
========

The verdict was SIGNOFF PASS, with every check passed or not applicable.

The lines of the report are:

.. code-block:: text

   signoff 1.6d: dtu (block, ihp-sg13g2); logs in build/signoff/full
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  bench        18 of 18 items passed, 59 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 139 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  crossings    12 of 12 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  macros       11 of 11 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 568 s
   PASS  electrical   28 of 28 items passed, 570 s
   PASS  rtl          6 of 6 items passed, 578 s
   PASS  slack        57 of 57 items passed, 584 s
   PASS  corners      15 of 15 items passed, 622 s
   PASS  power        5 of 5 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  mutants      2 of 2 items passed, 1235 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  exceptions   3 of 3 items passed, 1444 s
   PASS  clocks       27 of 27 items passed, 1444 s
   PASS  constrained  26 of 26 items passed, 1444 s
   PASS  sdc          35 of 35 items passed, 1445 s
   PASS  routing      6 of 6 items passed, 1501 s
   PASS  lvs          11 of 11 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 4148 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run's figures, recorded in runs/signoff.csv, were:

.. code-block:: text

    bench_trace_gbps=17.07 bench_halt_latency_cycles=3 synth_cells=94065
    die_area_um2=6.5928e+06 core_area_um2=6.3736e+06
    cell_area_um2=2.2585e+06 wire_length_um=1.1207e+07 power_mw=43.017
    period_ns=7.5 setup_slack_ns=0.13262 hold_slack_ns=0.079789
    timed_endpoints=89810 exceptions=31 excepted_endpoints=47438
    max_delays_ns=6

3 Clock trees
=============

The project's clock report on the final layout with its extracted
parasitics (``views/dtu_clock_tree.rpt``) met every target. The lines at
the slow corner are:

.. code-block:: text

   mode     corner domain      sinks    mean     min     max    skew
   func     slow  clk_bus     17089   3.044   2.672   3.226   0.553
   func     slow  clk_core      972   2.665   2.599   2.719   0.120
   func     slow  tck            68   1.083   1.045   1.095   0.050
   shift    slow  scan_clk    18129   3.054   2.679   3.232   0.553

Every trace SRAM leads its read registers by 0.404 to 0.478 ns at the slow
corner, and the worst clock slew at the typical corner is 0.119 ns.

4 Own checks
============

Every own check of ``make signoff`` passed on the final layout:

.. code-block:: text

   check_floorplan: all checks pass
   clock report: all figures within their targets
   SCAN SHIFT PASS chains=16 edges=2420
   TAP CAPTURE PASS cases=3 cells=18117
   rtl: RESET CHECK PASS checks=61
   netlist: RESET CHECK PASS checks=61
   TM2 SPACING PASS
   OCC CHECK PASS period_ps=7500 captures=81
   OCC CHECK PASS period_ps=6000 captures=81
   OCC FINAL PASS bus_period_ps=7500 core_period_ps=6000 captures=42 scan_pulses=258

The equivalence check of the final netlist against the RTL ended equivalent,
with exit code 0. Its verdict line is kept in Tool log excerpts, section 6.

The worst paths of the slack check were these:

=========== ============== ======================================================== =======
Check       Scene          Path                                                     Slack
=========== ============== ======================================================== =======
setup       func, slow     g_cmp[16].u_cmp.stage1_value[55] to stage2_match         +0.133
hold        func, fast     u_trace_buf.write_data[56] to g_bank[1].u_lo.u_macro     +0.080
=========== ============== ======================================================== =======

The static drop with feeds at the ends of the TopMetal2 straps was 2.13 mV
(0.177%) on VDD and 1.71 mV (0.142%) on VSS. Coverage was 97.8% of lines
and 94.7% of branches. Mutants: 28 of 30 caught over all modules and 19 of
20 in control logic (2 more proved equivalent). The survivors are 24
(scan_clk stuck at the TAP's clock mux, which acts only in shift), 26
(u_wb_in.sample_live stuck at 1) and 104 (u_seq.halt_trigger never reset).
No test was written for them; 26 and 104 are held to be masked at the
ports by the run warm-up and by the trigger's own reset, which was argued
and not proved.

5 Not run or not checked
========================

The stricter antenna deck of the kit was not run. The controller checks and
the TAP capture simulation run without delays, so they show the order of
edges but not glitches or races from real delays at the controllers' gates
and muxes, which sign-off's timing of the enables covers.
