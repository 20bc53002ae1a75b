.. ============================================================================
.. release.rst    Release notes of the DTU block
.. ============================================================================

===========================
Chiavari-DTU release 1.0
===========================

1 Release
=========

Release 1.0 hands the ``dtu`` block to chip integration as a hard block. It
is the layout that the release sign-off run r54 built from a clean checkout
of commit 8163e92, with an empty build folder, and signed off with the
sign-off command's release bars (``make release``). The run ended
**SIGNOFF PASS**, and every own check of the project passed on the same
layout (section 3).

The commits after 8163e92 change documents and run records only: this page,
the README, the integration notes' figures and the record of the release
run. None of them changes the design, the constraints or the flow. To build
the release again::

    git checkout 8163e92
    make release

The flow is deterministic at its pinned thread counts. The final DEF of the
release run is byte-identical to that of the whole sign-off run r52 of
commit 5c3286e, which shares its design, constraints and flow.

2 Contents
==========

The release holds the sources of the block and everything that builds,
checks and documents it. No view that the kit or the flow produces is
committed. ``make views`` builds them from the sources (Chiavari-DTU
integration notes, section 8.1), and the table below lists the parts of
the release.

=============================== ===================================================
Part                            Contents
=============================== ===================================================
``rtl/``                        SystemVerilog of the block at N_BUS_CMP = 32, frozen
                                (plan, section 10)
``constraints/``                SDC of the func, shift and capture modes, with shared
                                files by clock and interface
``flow/``                       floorplan, power grid, placement, scan, clock trees,
                                routing, finishing and the hand-off views
``tools/``                      make include, synthesis script and hooks of the
                                programs that run each step, with their versions
``tb/``, ``tests/``,            testbench, own checks and their bad cases, crossing
``formal/``                     assertions and the control-bit proof
``signoff/``                    sign-off configuration, the specification's limits,
                                supply feed points and the (empty) pending list
``doc/``                        plan, interface, integration notes, design review
                                and these notes
``runs/``                       run records and the recorded sign-off figures
=============================== ===================================================

The hand-off views that ``make views`` builds are the merged GDS, the LEF
abstract, Liberty at the slow, typical and fast corners, the routed netlist
with and without supply pins, SPEF at each RC corner, the SDC of the three
modes and the clock-tree report. ``make views-check`` reads each of them back.

3 Sign-off
==========

The release rests on three runs of the sign-off command, listed below.

* r52, ``make signoff`` in a clean checkout of commit 5c3286e: every check,
  DRC with the kit's main and extra rules among them, with ``--record``.
  SIGNOFF PASS. Its figures are the record in runs/signoff.csv
  (runs/r52_signoff.rst).
* r53, ``make release`` in a clean checkout of commit c7c077e: SIGNOFF
  FAIL on one planted fault. The clock report's fault weakened a clock
  buffer that drives only leaf buffers on this layout, and the check rightly
  found every target met with it. Commit 8163e92 weakens the leaf buffer
  itself, with which the report fails in every mode (runs/r53_release.rst).
* r54, ``make release`` in a clean checkout of commit 8163e92: the release
  bars, which compare the run's main figures with that record and allow no
  open item, then every own check. SIGNOFF PASS (runs/r54_release.rst).

The release bars leave out the kit's extra DRC rules on a block of over
10,000 cells, and the release run did not run them. They passed, with no
violation, on the same layout in r52. The two faults planted only at a
release (a weakened clock-tree buffer against the clock report, a swapped
gate against the equivalence check) ran in r54 and failed their checks.
``signoff/pending`` lists no open item.

4 Figures
=========

The table below gives the figures that the release run r54 measured. Clock figures are
at the slow corner in func, from the clock report with each corner's
parasitics.

====================================== ======================= ============================
Figure                                 Target                  Release run r54
====================================== ======================= ============================
Verdict of the release sign-off        SIGNOFF PASS            SIGNOFF PASS
Setup slack, worst mode and corner     at least 0              +0.061 ns (func and capture,
                                                               slow)
Hold slack, worst mode and corner      at least 0              +0.079 ns (fast)
Insertion, clk_bus                     3.0 +/- 0.15 ns         3.026 ns
Insertion, clk_core                    2.7 +/- 0.15 ns         2.740 ns
Skew, clk_bus, clk_core and tck        at most 0.6 ns          0.565, 0.149 and 0.026 ns
Trace SRAM lead over read registers    0.40 to 0.50 ns         0.416 to 0.469 ns
Clock-path slew, every pin             at most 0.175 ns        0.171 ns (slow)
Register clock-pin slew, typical       at most 0.150 ns        0.083 ns
Static IR drop, VDD and VSS            at most 2%              0.199% and 0.170%
Trace throughput                       at least 17 Gb/s        17.07 Gb/s
Retire match to halt request           at most 5 cycles        3 cycles
Line and branch coverage               at least 90%            99.4% and 95.7%
Mutants caught, all and control        85% and 70%             29 of 30 and 20 of 20
Exceptions and excepted endpoints      none                    29 and 24,981 of 89,810
Synthesized cells (N_BUS_CMP = 32)     110,000 (estimate)      94,065 (80,490 without
                                                               buffers)
Die                                    under 7 mm2             2,712.48 x 2,430.54 um
                                                               (6.59 mm2)
Power on the workload, typical         none                    42.9 mW
DRC, main rules                        no violation            0
DRC, extra rules                       no violation            0 in r52 (same layout)
LVS                                    clean                   clean
Stricter antenna deck                  no marker               0
====================================== ======================= ============================

5 Changes since r51
===================

Run r51 was the last whole sign-off before the release. Against it:

* The twelve synchronizer bounds start at the registers that launch each
  crossing, not at the whole launching clock, and the hold cuts from the
  reset ports and to the scan outputs are gone, since no hold check starts
  or ends there. The constraints hold 29 exceptions over 24,981 excepted
  endpoints, from 31 over 47,438 (plan, section 5.3).
* The slow and fast SPEF views, the clock trim and the setup ECO of the
  route stage take the nominal extraction's capacitance 12% up and down,
  the factors that sign-off states for its RC corners, in place of 11%.
* The LEF obstructs TopMetal2 only over the length of the supply straps, so
  the SoC can reach every strap end from outside the outline. The view
  read-back fails on a strap end under an obstruction.
* The kit's antenna deck, made stricter so that a diode counts for a layer
  only where the net reaches it there, runs on the merged GDS as an own
  check (``make antenna-strict``).
* ``make release`` runs the release sign-off, with the stricter antenna
  check beside it, and the own checks.

6 Open points
=============

The points below are open in release 1.0. None is judged by the sign-off
command, and none stands in ``signoff/pending``.

* Mutant 26 of the sign-off mutation check (u_wb_in.sample_live stuck at 1)
  survives the testbench. It is held to be invisible at the ports, because
  the run-start warm-up keeps the sequencer from acting on the one cycle
  where it differs. This was argued from the RTL, not proved.
* Neither the timer's slew check nor the sign-off command's electrical
  check reported a clock pin at 0.1775 ns against the constraints'
  clock-path limit of 0.175 ns on the layout of run r50. The project's clock
  report is therefore the only check of that limit.
* The TAP capture simulation does not tell the gates ahead of
  u_tap.state[1] and u_tap.state[2] from their duals, so a swap of either
  gate passes it.
* The clock controller checks and the TAP capture simulation run without
  delays. They show the order of edges, but not glitches or races from real
  delays at the controllers' gates and muxes, which only the timing of the
  enables covers.
* The statement of work estimated the block at 110,000 cells. The full
  function at N_BUS_CMP = 32, the top of its accepted range, has 94,065, and
  the block is neither padded nor cut to reach the estimate.
* The LEF leaves TopMetal2 free in the west and east margins of the outline
  for the strap feeds. SoC wires other than those feeds there are not in the
  block's parasitics (integration notes, section 8.5).
* The kit's density rules were not run on the block. The sign-off
  configuration does not ask for them, and the block carries no metal or
  active fill, so the SoC's fill and density check cover it.
* Scan patterns are not part of the release: the shift and TAP capture
  simulations check the chains and the capture path, and no ATPG pattern set
  or fault coverage figure was made.
