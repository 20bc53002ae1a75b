====================================
r48: Second whole sign-off run
====================================

1 Run
=====

The layout of commit 7ebfcaf was rebuilt from a clean checkout, and the
sign-off command then ran every check on it (``make signoff``). It is the
first layout with the RTL frozen, the chain ends kept off every
synchronizer, the pulse-generator clock buffers, the control-bit clock
chains, the clock trim on the routed layout and the supply feed points at
the ends of the TopMetal2 straps. The project's clock report was run on
the same layout with its extracted parasitics.

2 Result
========

The verdict was SIGNOFF FAIL, on crossings, clocks and record. Three items
of r47 now pass, so their pending rows are stale and are reported as such.
One new item fails, and the run was not recorded:

.. code-block:: text

   FAIL  crossings    11 of 13 items passed
         fail reset/rst_bus_n: rst_bus_n reaches
         g_cmp[0].u_cmp.g_word[0].u_word.u_gate.u_cell.GATE, which is no
         flip-flop, ... and 10151 more
         fail pending/synchroniser/u_seq.triggered: nothing fails under the
         pending row: remove the row
   FAIL  clocks       27 of 29 items passed
         fail pending/tree/*: nothing fails under the pending row
         fail pending/port_skew/shift/slow_1p08V_125C/scan_clk: nothing fails
         under the pending row
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dtu: run once with
         --record, and commit it

Every other check passed: lock, design, size, placement, bench, structure,
grid, antenna, equiv, coverage, macros, rtl, parasitics, electrical, slack
(63 items), corners, power, gatesim, mutants, ir, routing, lvs,
exceptions, constrained, sdc, goals and drc. The static drop with feeds at
the strap ends only was 1.87 mV (0.16%) on VDD, against 2% of 1.2 V. The
DRC decks, main and extra rules, found no violation; the run took 98
minutes in all, 67 of them in one deck of the extra rules (front-end
device rules), which runs on one core. The run's figures were:

.. code-block:: text

   bench_trace_gbps=17.07 bench_halt_latency_cycles=3 synth_cells=94208
   die_area_um2=6.5928e+06 core_area_um2=6.3736e+06 cell_area_um2=2.2548e+06
   wire_length_um=1.0873e+07 power_mw=42.762 period_ns=7.5
   setup_slack_ns=0.17962 hold_slack_ns=0.074

The clock report of the routed layout (``make clock-report`` with the final
SPEF) met the insertion targets (clk_bus 3.020 ns, clk_core 2.725 ns) and
every SRAM lead (0.402 to 0.482 ns), and missed two items:

.. code-block:: text

   FAIL  func slow: clk_bus skew 0.607 ns over 0.600
   FAIL  func typ: slew 0.163 ns at clkbuf_7_6_0__000800_/A over 0.150

3 Causes
========

* Synthesis had rebuilt the scan bypass of u_rst_bus
  (``scan_mode ? rst_in_n : sync_rst_n``) as logic with a consensus term
  that joins the raw and the synchronized reset. Case analysis on
  scan_mode does not cut that term, so in func the raw rst_bus_n reached
  the configuration words' clock-gate enables, which take the synchronized
  reset (``write | ~rst_n``). In r47 the same RTL was mapped to a plain
  multiplexer. The bypass of every reset synchronizer is now a placed
  multiplexer cell (commit 5d371a2).
* The clk_bus skew is the earliest SRAM clock pin (g_bank[1].u_lo, lead
  0.455 to 0.470 ns) against the latest register (0.125 ns after the
  mean). The tree builder was allowed 0.15 ns of register skew, which
  with a lead of up to 0.5 ns does not fit the 0.6 ns limit. Its bound is
  now 0.10 ns, and the trim ends each SRAM's window where the skew limit
  would be passed.
* The slew is on a level-6 wire of the trace-buffer tree, 670 by 544 um,
  whose driver is already the largest buffer.

* The record check needs the run's figures in runs/signoff.csv. make
  signoff now runs the command with --record, and the file is committed
  with the record of the run that wrote it.

4 Not run or not checked
========================

The stricter antenna deck of the kit was not run.
