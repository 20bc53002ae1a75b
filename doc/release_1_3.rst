.. ============================================================================
.. release_1_3.rst    Release notes of the DTU block, release 1.3
.. ============================================================================

===========================
Chiavari-DTU release 1.3
===========================

1 Release
=========

Release 1.3 is a new layout of the block ``dtu`` from its sources. The RTL
has the function and pins of release 1.2 and one repair of the AHB slave
(section 2). The floorplan, pins, outline, supplies, power grid, flow
settings and clock trim are those of release 1.2. Release 1.3 replaced
release 1.2, and is replaced by release 1.3.1 (Chiavari-DTU release
1.3.1), a new layout of the same sources.

The whole sign-off run r71, ``make signoff`` in a clean clone of commit
4a510d7 with an empty build folder, built the layout from synthesis to GDS
and the hand-off views, ended SIGNOFF PASS with 30 checks passed, and every
own check passed on the same layout (section 3). The layout nonetheless
breaks the constraints' clock-path slew limit of 0.175 ns at two pins,
clkbuf_3_1_0__001194_/A at 0.1925 ns and clkbuf_3_0_0__001194_/A at 0.1919
ns at the slow corner in func, shift and capture mode, in sign-off's
parasitics. The sign-off command's electrical check of this machine does
not report them, and the flow's parasitics, which priced each via at 0.002
ohm, hid them from the clock report. With the vias priced, the clock report
also reads a clk_bus skew of 0.610 ns, over 0.6 ns (run r74). The figures of
sections 3 and 4 are those of run r71.

To build it again, from a clean checkout with an empty build folder::

    make signoff          # layout, views, whole sign-off and own checks

The layout is the same at commit cd912e3 and at every later commit, since
the changes after it touch no input of the flow; every clean build of
these commits made the same final DEF byte for byte (runs/README.rst).

2 Changes at the ports
======================

The repair changes what the ports show in the cases below. Everything else
is as in release 1.2 (Chiavari-DTU interface specification).

=============================================== ==============================================
Case                                            Release 1.3
=============================================== ==============================================
rst_bus_n asserted in the last cycle of an AHB  The read completes with OKAY and the value
read, after ahb_hreadyout has risen             read. Release 1.2 completed it with OKAY and
                                                ahb_hrdata 0.
ahb_hrdata outside the data phase of a read     The value of the last read, also through
                                                rst_bus_n, and unknown from power-on until the
                                                first read. Release 1.2 cleared it to 0 on
                                                rst_bus_n.
=============================================== ==============================================

In the RTL, the read data register of the AHB slave has no reset. It is
loaded only when a read's data is taken, one cycle before the read
completes. ahb_hreadyout and ahb_hresp already had no reset, so no output
that the master samples at the end of a transfer changes on a reset
asserted in that transfer's last cycle. A reset that falls in an earlier
cycle of a read holds the read with ahb_hreadyout low, as before, and the
read is performed once the bus side has left reset.

The ID register reads version 0x02, as in releases 1.1 to 1.2, since the
register map is unchanged (Chiavari-DTU interface specification, section
5.2).

3 Sign-off
==========

The release rests on the runs below.

* r71, ``make signoff`` in a clean clone of commit 4a510d7 with an empty
  build folder: synthesis, the layout with the flow and clock trim of
  release 1.2, the GDS, hand-off views and pictures, the whole sign-off
  with ``--record`` and the stricter antenna check beside it, then every
  own check (runs/r71_signoff.rst). It ended SIGNOFF PASS: 30 checks
  passed, the kit's DRC decks with 862 rules and no marker, LVS, timing in
  every mode and corner, IR drop and the faults check with 21 of 21 planted
  faults caught among them. Every own check passed, the TAP capture check
  with 22 cases and the stricter antenna check with no marker among them.
* r72 and r73, ``make ci`` in clean clones with empty build folders of the
  same commit and of commit 9612475, which adds only documents and run
  records, passed in 69 and 66 minutes (runs/r72_ci.rst, runs/r73_ci.rst).

The testbench's test ``test=reset_in_read`` (run 7) asserts rst_bus_n at
the middle of each eighth of a clk_bus period over the address phase and
every data-phase cycle of an ID read and of a trace read, and checks that
each read that completes with OKAY returns its value. On the RTL of release
1.2 it fails at the eight points of each read that fall in its last cycle,
with 20 errors; on release 1.3 it passes. The sign-off command planted the
earlier reset of the read data register as the bench fault read_data_reset
in run r71, and the bench caught it. The release run under the release bars
(``make release``) has not been made.

4 Figures
=========

The figures of release 1.3 from run r71 are listed below beside those of
release 1.2 from run r66.

========================================== ================ ================
Figure                                     Release 1.2      Release 1.3
========================================== ================ ================
Setup slack, worst mode and corner         +0.150 ns        +0.169 ns
Hold slack, worst mode and corner          +0.074 ns        +0.085 ns
Insertion, clk_bus and clk_core, slow      3.015, 2.677 ns  3.047, 2.719 ns
Skew, clk_bus and clk_core, slow           0.568, 0.075 ns  0.572, 0.101 ns
Trace SRAM lead                            0.408-0.481 ns   0.405-0.464 ns
Clock-path slew, slow                      0.171 ns         0.166 ns
Register clock-pin slew, typical           0.085 ns         0.087 ns
Scan flops, chain lengths                  18,141, 1,134-5  18,141, 1,134-5
Timing exceptions, excepted endpoints      33, 25,065       33, 25,001
Static IR drop, VDD and VSS                0.16%, 0.18%     0.18%, 0.15%
Power on the workload, typical             44.07 mW         43.63 mW
Synthesized cells                          94,522           93,921
========================================== ================ ================

The worst setup path is in func and capture at the slow corner, and the
worst hold path in func and capture at the fast corner, at an address pin
of a trace SRAM. Every figure is within its limit (Chiavari-DTU block
specification). Coverage was 99.47% of lines and 95.91% of branches, and
the mutant check caught 30 of 30 and 20 of 20 in control logic.

5 Open points
=============

The open points of release 1.2 stand (Chiavari-DTU release 1.2, section 5),
with the figures of run r71 where they have one:

* The release run under the release bars has not been made, so the two
  faults that only a release plants were not planted on this layout.
* The testbench's AHB master model takes the response 1.5 ns after the
  clk_bus edge. Only ``test=reset_in_read`` also samples it 10 ps ahead of
  the edge, where a master takes it, so the other tests would not see a
  response that changes later in the cycle.
* The bench runs took 78 s in all in run r71, over the sign-off command's
  note of 40 s.
* Mutant 26 (u_wb_in.sample_live stuck at 1) was set aside by the sign-off
  command's rule, without proof, in run r71; in CI run r72 it
  was set aside too. It survives the bench when it is drawn, and is held to
  be invisible at the ports, which was argued from the RTL and not proved.
* The ID register reads version 0x02, as in releases 1.1 to 1.2, so
  software cannot tell release 1.3 from release 1.2 by it.
