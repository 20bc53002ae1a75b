======================================
r01, r08 to r10: Bus comparator count
======================================

1 Synthesis
===========

The first synthesis with the full RTL was run at three values of N_BUS_CMP.
Cell counts and areas come from ``build/dtu/synth/counts.rpt``, where each
flop is counted with the area of its scan twin, except the clock
controllers' pulse generators and control bits.

The figures of the three builds are in this table.

========= ============ ============ ============= ================== ==========
N_BUS_CMP Cells        Cells        Scan flops    Cells with scan    Die at 55%
          with buffers w/o buffers                (mm2)              (mm2)
========= ============ ============ ============= ================== ==========
24        73,586       63,528       14,755        1.530              5.77
28        83,335       72,616       16,431        1.719              6.11
32        93,721       80,366       18,107        1.915              6.48
========= ============ ============ ============= ================== ==========

The sizing rule of the Chiavari-DTU implementation plan (section 5) asks for
the count nearest to 110,000 cells within 10 to 32 while the cells with scan
stay under about 2.0 mm2. The count cannot reach 110,000 in that range, so
the rule gives 32: 93,721 cells and a die of 6.48 mm2, under 7 mm2.

2 Placement
===========

Each size was then placed with the same scripts and settings, twice, at a
target density of 0.50 and of 0.55. Timing met the placement targets at
every size (``reports/place_timing.rpt``):

.. code-block:: text

   N_BUS_CMP 24  clk_bus  wns  0.159  clk_core wns  0.619
   N_BUS_CMP 28  clk_bus  wns  0.153  clk_core wns  0.740
   N_BUS_CMP 32  clk_bus  wns  0.155  clk_core wns  0.803

Routing demand does not scale with the area. The overflow of the global
route (``reports/place_overflow.rpt``) is in this table.

========= ============== ==============
N_BUS_CMP Density 0.50   Density 0.55
========= ============== ==============
24        21,385         24,023
28        46,205         48,360
32        44,082         76,514
========= ============== ==============

At 24 comparators 2 to 4% of the gcells of each layer are over capacity, at
28 and 32 comparators 4 to 10%, concentrated in the south band. The die width
is set by the macro rows and the north port channel (2,632 um of core), so
extra comparators only make the band taller, while the watch-bus select
network grows with every comparator. The comparators compute the byte
compares and their combination in one stage into one match register, so
each comparator's logic gathers around that register and its 64 selected
bits cross the band (see ``r03_port_flops.rst``).

3 Decision
==========

The recommended value is 24, the planned value and the RTL default, because
it is the only size whose routing overflow the router can be expected to
clear. The rule of the plan alone would give 32, which the flow builds with
``make place N_BUS_CMP=32``. Registering the per-byte
compare flags, as section 2.1 of the plan describes for stage B2, is the
change that would let a larger count route, and the sizing should be
repeated after it.

4 Not checked
=============

No size was routed, so the overflow figures are estimates of one placer
draw each. The die of 5.77 mm2 at 24 comparators is not yet fixed in
``flow/settings.tcl`` (``floorplan(cell_area)`` is still empty), so the
outline follows the netlist until RTL freeze.
