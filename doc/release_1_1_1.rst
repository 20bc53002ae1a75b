.. ============================================================================
.. release_1_1_1.rst    Release notes of the DTU block, release 1.1.1
.. ============================================================================

=============================
Chiavari-DTU release 1.1.1
=============================

1 Release
=========

Release 1.1.1 has the function and pins of release 1.1: STATUS.CORE_DROPPED
and version 0x02 in ID[15:8] (Chiavari-DTU interface specification,
sections 5.2 and 6). It is made by a functional ECO on the final layout of
release 1.0, as release 1.1 was, but the ECO now patches the design at its
points of change. The three changed read data registers keep their 1.0
cones and take one gate each, the new registers' cones end at 1.0 nets of
the same function, and the new and changed nets are routed with the other
wires held (Chiavari-DTU block specification, section 13). In the project
it is the block ``dtu_eco1`` at commit e4cf24f; the commits after 8277f49
change documents, comments and run records only.

Release 1.1.1 is signed off. Its release run r64, ``make release-eco1`` in
a clean clone of commit e4cf24f with an empty build folder, ended SIGNOFF
PASS under the sign-off command's release bars, with its figures equal to
the record that the whole sign-off run r63 wrote (commit c37bcee) and six
of six planted faults caught, and every own check passed on the same
layout. The whole sign-off run r63, ``make signoff`` in a clean clone of
commit 5f8046e, ended SIGNOFF PASS on the ECO block with the kit's extra
DRC rules, which the release bars leave out at this size (section 3).

To build it again, from a clean checkout of that commit with an empty build
folder::

    make release-eco1     # release 1.1.1, block dtu_eco1, on top of 1.0

Release 1.1 is built again from its own commit 9ee0a07 (Chiavari-DTU
release 1.1, section 1).

2 Contents
==========

Release 1.1.1 holds everything of release 1.1 (Chiavari-DTU release 1.1,
section 2) and the parts below.

=============================== ===================================================
Part                            Contents
=============================== ===================================================
``flow/dtu_eco1_rectify.tcl``   the difference terms of ``ahb_hrdata[10:8]``
``eco/match_nets.py``           nets of the new cones that the 1.0 layout already
                                has, found by random simulation of both netlists
``scripts/eco_held_route.py``   scratch DEF with the held wires, for the held route
``flow/eco_held_route.tcl``     route of the ECO's nets beside the held wires
``eco/dtu_eco1/faults/``        a second bench fault, a refused marker counted as
                                a drop
=============================== ===================================================

The testbench patch adds a run-start sweep in which markers fill the FIFO,
and judges every point of both sweeps. The specification lets a drop counted
at clk_bus edge W-1 of a run start belong to either run (Chiavari-DTU
interface specification, section 6). For the SoC the function, pins, views
and their names are those of release 1.1 (Chiavari-DTU integration notes,
section 10).

3 Sign-off
==========

The release rests on the runs below.

* r60, the first run of the new ECO stage, with every net free for the
  router, and r61, the same stage with the held-wire route, each with the
  sign-off command's layout and timing checks and every own check
  (runs/r60_eco.rst, runs/r61_eco.rst).
* r62, ``make signoff`` in a clean clone of commit 8277f49 with an empty
  build folder, alone on the machine: release 1.0's block SIGNOFF PASS with
  every own check, its figures equal to its record; the ECO block built byte
  for byte as in r61, and its sign-off stopped at the end of the session in
  the DRC decks, with 28 checks passed, LVS, routing, slack, clocks, bench,
  gate-level runs, coverage, mutants, power and IR drop among them
  (runs/r62_signoff.rst).

* r63, the same whole ``make signoff`` in a clean clone of commit 5f8046e:
  SIGNOFF PASS on release 1.0's block, its figures equal to its record, and
  on the ECO block, rebuilt byte for byte as in r61, with 31 checks passed,
  the DRC decks with the kit's extra rules, goals and five planted faults
  among them; every own check and the stricter antenna check passed on
  both. The run recorded the ECO block's figures in runs/signoff.csv
  (runs/r63_signoff.rst).

* r64, the release run ``make release-eco1`` in a clean clone of commit
  e4cf24f with an empty build folder, alone on the machine: both layouts
  rebuilt byte for byte, SIGNOFF PASS on the ECO block under the release
  bars with 32 checks passed, its figures equal to the record of r63, and
  six of six planted faults caught, the swapped gate of the equivalence
  fault among them; every own check and the stricter antenna check passed
  (runs/r64_release.rst).

4 Figures
=========

The figures of release 1.1.1 from run r61 are listed below beside those of
release 1.1 from run r59.

========================================== ================ ================
Figure                                     Release 1.1      Release 1.1.1
========================================== ================ ================
Setup slack, worst mode and corner         +0.033 ns        +0.061 ns
Hold slack, worst mode and corner          +0.080 ns        +0.081 ns
Setup slack at ahb_hrdata[9]/D, func slow  n/a              +0.584 ns
Insertion, clk_bus and clk_core, slow      3.026, 2.741 ns  3.031, 2.742 ns
Skew, clk_bus and clk_core, slow           0.563, 0.149 ns  0.565, 0.148 ns
Trace SRAM lead                            0.417-0.469 ns   0.416-0.469 ns
Clock-path slew, slow                      0.171 ns         0.171 ns
Register clock-pin slew, typical           0.083 ns         0.083 ns
Cells added, removed, moved                645, 94, 0       74, 0, 0
Nets rerouted                              1,352            180
Scan flops and chain lengths               18,124, 1,133-5  18,124, 1,133-5
Timing exceptions                          31               31
========================================== ================ ================

The ECO added 13 registers, 39 cone gates, 3 difference terms, 9 buffers
that keep new wire off release 1.0's nets, 9 repair cells and one clock leaf
buffer. No cell of release 1.0 was removed, moved or resized. In run r62
the static drop was 0.20% on VDD and 0.17% on VSS. In run r63 the sign-off
command's setup slack was +0.061 ns and its hold slack +0.081 ns, and LVS,
the power check, the DRC decks with the kit's extra rules (862 rules, no
marker) and the stricter antenna check (no marker) passed. Release run r64
gave the same setup and hold slack and power, and the DRC decks with the
kit's main rules found no marker.

5 Open points
=============

The open points of release 1.0 stand (Chiavari-DTU release 1.0, section 6),
and of release 1.1 those below.

* A drop whose clk_core edge coincides with a clk_bus edge that the
  specification counts from is not simulated. The bench accepts either
  outcome at edge W-1 of a run start, but no sweep point has landed on it.
* The bench catches the refused-marker fault only where a refusal follows
  the last drop by one or two clk_core edges, which depends on the phase of
  the clocks. It was caught with each of the seeds 1 to 12 of that test.
* The equivalence check ends without a proof, not with a counterexample, on
  the planted swapped gate of the ECO, because the job names no reset. The
  check fails either way, and the fault entry expects that message.

Release 1.1.1 adds the ones below.

* The matches of new cone nets to 1.0 nets come from random simulation of
  8,192 patterns under two seeds. Only the equivalence check of the whole
  layout netlist proves them, so a wrong match would show there and not
  earlier.
* The held route lets go of the held nets that block it: 15 of them, one a
  clock leaf net, were rerouted. It takes about eight of the stage's twelve
  minutes.
* The bench's run with the new sweeps takes close to the sign-off command's
  40 s note when the machine is loaded.
