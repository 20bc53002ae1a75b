=====================================
r49: Clock trees closed, lockup latch
=====================================

1 Run
=====

The layout of commit 626b77a was rebuilt from a clean checkout and signed
off with ``make signoff``. It has the reset bypass cells of commit 5d371a2,
the tree builder held to 0.10 ns of register skew and the clock trim with
skew-bounded SRAM windows and read-register gate delays. The run was
stopped in its DRC and LVS decks, once the crossing fault was known and
fixed, so that the next layout could take the machine. DRC and LVS have no
result on this layout.

2 Result
========

The reset crossing of r48 passed. One synchronizer item failed:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
         fail synchroniser/u_core_link.cmd_req: u_core_link.cmd_req to
         u_core.u_cmd_sync.meta_q: stage 1 of 2 (u_core.u_cmd_sync.meta_q)
         must feed one flip-flop of its own clock and nothing else, and
         feeds scan_lockup_15_2, u_core.u_cmd_sync.sync_q

Lock, design, size, placement, bench, structure, grid, antenna, equiv,
macros, coverage, rtl, parasitics, electrical, slack (57 items), corners,
power, gatesim, mutants, ir, routing, clocks (27 items), constrained,
exceptions and sdc passed before the run was stopped.

The project's clock report on the final layout with its extracted
parasitics met every target for the first time. The lines at the slow
corner in func are:

.. code-block:: text

   mode     corner domain      sinks    mean     min     max    skew
   func     slow  clk_bus     17089   3.015   2.565   3.137   0.572
   func     slow  clk_core      972   2.736   2.671   2.779   0.108
   func     slow  tck            68   1.102   1.071   1.121   0.050

Every trace SRAM led its read registers by 0.404 to 0.472 ns, and the worst
clock slew at the typical corner was 0.121 ns.

The table below compares the clock figures at the slow corner with r48.

=========================== =============== =============== ===============
Figure                      Target          r48             r49
=========================== =============== =============== ===============
clk_bus insertion, mean     3.0 +/- 0.15    3.020           3.015
clk_core insertion, mean    2.7 +/- 0.15    2.725           2.736
clk_bus skew                at most 0.6     0.607           0.572
Trace SRAM lead             0.40 to 0.50    0.402 to 0.482  0.404 to 0.472
Clock slew at typical       at most 0.150   0.163           0.121
=========================== =============== =============== ===============

3 Cause and fix
===============

Chain 15 passes from the bus to the core tree and on to tck, with a lockup
latch at each change. The stitching kept synchronizer first stages off the
chains' ends, but not off the end of a domain's run, which feeds the lockup
latch's data input. On this layout the core run ended on
u_core.u_cmd_sync.meta_q. The stitching now swaps a first stage at the end
of any domain's run with another register of that run, as it does at a
chain's end.

The global route before detailed routing reported 80 tracks of overflow,
against 13 to 26 in the runs before, and detailed routing still ended with
no violation. The cause of the rise was not examined.
