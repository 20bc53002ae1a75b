.. ============================================================================
.. release_1_3_1.rst    Release notes of the DTU block, release 1.3.1
.. ============================================================================

=============================
Chiavari-DTU release 1.3.1
=============================

1 Release
=========

Release 1.3.1 is a new layout of the block ``dtu`` from the sources of
release 1.3, with the same RTL, constraints, floorplan, pins, outline,
supplies and power grid. Only the routing stage's extraction and clock
trim changed (section 2). It replaces release 1.3 for chip integration.
Its function, ports, registers and ID (0x02) are those of release 1.3
(Chiavari-DTU release 1.3, section 2).

Release 1.3.1 is signed off. Run r77, ``make signoff`` in a clean clone of
commit 602cc88 with an empty build folder, ended SIGNOFF PASS with 30
checks passed, and every own check passed on the same layout (section 3).
Its final DEF (sha256 ed69d3a0...) is byte for byte that of run r75, the
same target in the working checkout, and of run r76. ``make ci`` passed in
a clean clone of commit 0d07034, which adds only documents and run records
(run r78).

To build it again, from a clean checkout with an empty build folder::

    make signoff          # layout, views, whole sign-off and own checks

2 Changes
=========

The layout of release 1.3 (run r71) has two clock pins over the
constraints' clock-path slew limit of 0.175 ns at the slow corner, the
inputs of clkbuf_3_0_0__001194_ and clkbuf_3_1_0__001194_ at 0.1919 and
0.1925 ns in sign-off's parasitics, in func, shift and capture mode. They
are the far end of clknet_2_0_0__001194_, a net of 1,030 um and 24 vias in
the gated tree of bus comparator 22's pipeline registers, which span the
width of the core. The sign-off command's electrical check of this machine
does not report a clock pin over that limit, and the flow's extraction,
which the clock trim and the clock report read, priced each via at 0.002
ohm instead of the kit's 20 ohm (Tool log excerpts, section 9), so they
read 0.138 ns there. With the vias priced, the clock report fails the r71
layout on the two pins and on a clk_bus skew of 0.610 ns at the slow
corner, over 0.6 ns (run r74).

Release 1.3.1 changes the routing stage as follows:

* Every extraction of the routed wires, in the routing stage, the clock
  trim and the final stage, prices each via cut at the technology LEF's
  resistance (20 ohm on Via1 to Via4), as sign-off does. The hand-off
  SPEF and the clock report therefore carry the vias too.
* The clock trim repairs a tree net over the slew limit with a repeater of
  its driver's size halfway to its worst load where the driver is a buffer
  of the largest size or a buffer behind a clock gate. Only buffers that a
  tree buffer drives are sized up, so that a clock gate's weak output is
  not loaded further. In the run of section 3 the trim added 10 repeaters
  and sized up 2 buffers, clknet_2_0_0__001194_ among the repeated nets.

3 Sign-off
==========

The release rests on the runs below.

* r74, the clock report of release 1.3's layout (run r71) with the vias
  priced: 7 failures, the two pins at 0.194 ns in each mode and a clk_bus
  skew of 0.610 ns (runs/r74_clock_vias.rst). It is the failing case of the
  clock report on this fault.
* r75, ``make signoff`` in the working checkout at commit 602cc88, alone on
  the machine but for run r76: the GDS, hand-off views and pictures, the
  whole sign-off with ``--record`` and the stricter antenna check beside
  it, then every own check (runs/r75_signoff.rst). It ended SIGNOFF PASS:
  30 checks passed, the kit's DRC decks with the extra rules and no marker,
  LVS, timing in every mode and corner, IR drop and the faults check with
  21 of 21 planted faults caught among them. Every own check passed, the
  clock report among them, and the stricter antenna check had no marker.
  The clock report read with sign-off's own parasitics of the same layout
  also passed: worst clock-path slew 0.166 ns, clk_bus skew 0.564 ns.
* r76, ``make finish`` in a clean clone of commit 602cc88 with an empty
  build folder: the same final DEF as r75, byte for byte.
* r77, ``make signoff`` in a clean clone of commit 602cc88 with an empty
  build folder, from synthesis on (runs/r77_signoff.rst). It ended SIGNOFF
  PASS with 30 checks passed and every own check passed, and the stricter
  antenna check had no marker. Its final DEF, pictures, runs/signoff.csv
  and clock report are identical to those of r75. The whole target took 2
  hours 8 minutes.
* r78, ``.ci/run`` in a clean clone of commit 0d07034 with an empty build
  folder: ``make ci`` passed in 43 minutes (2,581 s), with the same final
  DEF (runs/r78_ci.rst).

The sign-off command's electrical check of this machine does not judge
clock pins against the constraints' clock-path limit, so the clock report
is this project's check of it (section 5).

4 Figures
=========

The figures of release 1.3.1 from run r75 are listed below beside those of
release 1.3 from run r71. Run r77 gave the same figures for release 1.3.1.

========================================== ================ ================
Figure                                     Release 1.3      Release 1.3.1
========================================== ================ ================
Setup slack, worst mode and corner         +0.169 ns        +0.166 ns
Hold slack, worst mode and corner          +0.085 ns        +0.078 ns
Insertion, clk_bus and clk_core, slow      3.140, 2.783 ns  3.031, 2.657 ns
Skew, clk_bus and clk_core, slow           0.610, 0.092 ns  0.557, 0.092 ns
Trace SRAM lead, func, slow                0.417-0.473 ns   0.418-0.481 ns
Clock-path slew, slow                      0.194 ns         0.166 ns
Register clock-pin slew, typical           0.088 ns         0.088 ns
Static IR drop, VDD and VSS                0.18%, 0.15%     0.18%, 0.15%
Power on the workload, typical             43.63 mW         43.62 mW
Synthesized cells                          93,921           93,921
========================================== ================ ================

The clock figures of release 1.3 are from the clock report with the vias
priced (run r74), the others from run r71; all of release 1.3.1 are from
run r75. Every figure of release 1.3.1 is within its limit (Chiavari-DTU
block specification). Coverage was 99.47% of lines and 95.91% of branches,
and the mutant check caught 30 of 30 and 20 of 20 in control logic, with
mutants 10, 19 and 26 set aside by the command's rule and redrawn. The
bench runs took 62 s in all in run r75 and 51 s in run r77, over the
sign-off command's note of 40 s.

5 Open points
=============

The open points of release 1.3 stand (Chiavari-DTU release 1.3, section 5),
and the following are added:

* The sign-off command's electrical check does not report a clock pin over
  the constraints' clock-path limit, so the clock report is the only check
  of that limit here. Its worst pin at the slow corner is the input of
  clkbuf_0__000928_ at 0.166 ns, driven by a clock gate, which the trim
  does not repair.
* The ECO stage of release 1.1.1 (``flow/eco.tcl``, at commit e4cf24f)
  still extracts with each via at 0.002 ohm.
