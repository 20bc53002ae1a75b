=================
Chiavari-DTU runs
=================

Every run below is the full block on IHP SG13G2 at the slow corner
(slow_1p08V_125C) with ideal clocks, scan flops, clock gates, 5% derates and
the setup uncertainty of the specification. No run has gone past placement,
so there is no router DRC count yet.

1 Figures
=========

Overflow is the usage above capacity summed over the gcells of the signal
layers Metal2 to Metal5, in tracks, from a global route of the placed design
(``reports/place_overflow.rpt``). Hold is the worst hold slack with ideal
clocks, before any hold repair, and is given where it was taken.

2 Table
=======

The table lists the runs in the order in which they were made.

=== ========== ========= ======= ======== ======= ====== ========= ========== ============ ==============
Run N_BUS_CMP  Stage     WNS bus WNS core TNS bus Hold   Overflow  DRC        Die (mm2)    Record
=== ========== ========= ======= ======== ======= ====== ========= ========== ============ ==============
r01 24, 28, 32 synthesis n/a     n/a      n/a     n/a    n/a       n/a        5.77 to 6.48 r01_sizing
r02 32         placement -0.435  +0.149   -3.279  n/a    not taken not routed 6.48         r02_sram_read
r03 32         placement -1.206  -0.013   -64.558 n/a    not taken not routed 6.48         r02_sram_read
r04 32         placement +0.153  +0.504   0.000   n/a    not taken not routed 6.48         r02_sram_read
r05 32         placement +0.153  +0.552   0.000   n/a    96,646    not routed 6.48         r03_port_flops
r06 32         placement +0.151  +0.917   0.000   n/a    82,049    not routed 6.48         r03_port_flops
r07 32         placement 0.000   +0.759   0.000   n/a    86,296    not routed 6.48         r03_port_flops
r08 24         placement +0.159  +0.619   0.000   -0.603 21,385    not routed 5.77         r01_sizing, r08_power_grid
r09 28         placement +0.153  +0.740   0.000   n/a    46,205    not routed 6.11         r01_sizing
r10 32         placement +0.155  +0.803   0.000   n/a    44,082    not routed 6.48         r01_sizing
=== ========== ========= ======= ======== ======= ====== ========= ========== ============ ==============

Runs r02 to r07 were made before the crossing constraints existed, with a
set_max_delay of 6.0 ns between each pair of functional clocks in their
place. Runs r08 to r10 use ``constraints/func.sdc`` as it stands.

The placement target is a WNS of -0.375 ns or better on clk_bus and
-0.300 ns or better on clk_core. Every run from r04 on meets it.
The worst hold slack of r08 (-0.603 ns) is at the data inputs of the trace
SRAMs, whose hold time at the slow corner is about 0.94 ns. Hold is
repaired after the clock tree, which is not built yet.
