.. ============================================================================
.. release_1_2.rst    Release notes of the DTU block, release 1.2
.. ============================================================================

===========================
Chiavari-DTU release 1.2
===========================

1 Release
=========

Release 1.2 is a new layout of the block ``dtu`` from its sources. The RTL
has the function and pins of release 1.1 (ID version 0x02,
STATUS.CORE_DROPPED) and two repairs of the sequencer and the TAP status
crossing (section 2). The floorplan, pins, outline, supplies, power grid
and flow settings are those of release 1.0, and the clock trim takes one
added step (section 3). Release 1.2 replaced releases 1.0 and 1.1.1 for
chip integration, and release 1.3 replaces it (Chiavari-DTU release 1.3).

Release 1.2 is signed off. The whole sign-off run r66, ``make signoff`` of
commit d4b07be, ended SIGNOFF PASS with 30 checks passed, the kit's extra
DRC rules and 19 planted faults among them, and every own check passed on
the same layout (section 3). That run was made in the working checkout and
reused the flow stages of run r65 instead of rebuilding them; no run built
release 1.2 from a clean checkout with an empty build folder. The commits
after d4b07be change documents, run records and the CI target only.

To build it again, from a clean checkout of commit d4b07be with an empty
build folder::

    make signoff          # layout, views, whole sign-off and own checks

Release 1.1.1, the ECO on the layout of release 1.0, is built again from
its own commit e4cf24f with ``make release-eco1`` (Chiavari-DTU release
1.1.1, section 1). Its patches, ECO scripts and sign-off configuration stay
in the tree but are no longer part of the build, since their changes are
now in the sources.

2 Changes at the ports
======================

The two repairs change what the ports show in the cases below. Everything
else is as in release 1.1.1 (Chiavari-DTU interface specification).

=============================================== ==============================================
Case                                            Release 1.2
=============================================== ==============================================
CTRL written with ENABLE 0 while the sequencer  No trigger, no evt_irq, no halt action. A
holds a state that the write names as           CTRL write with ENABLE 0 fires the trigger
FINAL_STATE (CTRL = 0 among them)               only through a transition into the
                                                FINAL_STATE in force for the run's last sample.
FINAL_STATE, HALT_EN or CLK_STOP_EN changed     The trigger, its halt action and its clock
near a trigger on sample E                      stop use the value in force for sample E,
                                                which a write with W = E+2 or earlier changes
                                                and one with W = E+3 or later does not.
TAP STATUS[2:0] with clk_bus and clk_core       The state that the sequencer holds, also when
stopped on evt_clk_stop_req                     it was entered just before the stop.
TAP STATUS[2:0] after tap_trst_n with the       The held state, while the clocks are stopped
clocks stopped                                  and after they return.
=============================================== ==============================================

Writing FINAL_STATE with the state that the sequencer holds, while ENABLE
stays 1, still fires the trigger. The ID register still reads version 0x02,
so software cannot tell release 1.2 from release 1.1.1 by it.

In the RTL, the trigger, its halt action and the clock stop that belongs to
the trigger's sample take FINAL_STATE, HALT_EN and CLK_STOP_EN one register
later than before, since they are decided in the cycle after the sample.
The TAP status crossing gains a second path: the bus side holds the state
at the stop, from STOPPED until the next run start, and the tck side takes
it through a two-flop synchronizer while the synchronized clk_stop is high
and the value agrees at two tck edges. The bound of that crossing (6.0 ns)
is shorter than a clk_bus period, so the fall of clk_stop reaches tck ahead
of any change of the held state (Chiavari-DTU interface specification,
section 3.3).

The interface specification and the integration notes were corrected in
the same release where they were false against the design or left out a
rule. The design was right in those cases.

3 Sign-off
==========

The release rests on the runs below.

* r65, the layout of the repaired RTL with the flow of release 1.0. Its
  first layout missed the clock-path slew limit at the root of the clk_bus
  tree (0.201 ns against 0.175 ns), and the routing stage was run again with
  the clock trim's new buffer step (runs/r65_layout.rst).
* r66, ``make signoff`` of commit d4b07be on the layout of r65: the GDS,
  hand-off views and pictures, the whole sign-off with ``--record`` and the
  stricter antenna check beside it, then every own check
  (runs/r66_signoff.rst). It ended SIGNOFF PASS with
  30 checks passed, and every own check passed.

The testbench's five new tests fail on the RTL before the repair and pass
on release 1.2, and the sign-off command plants two faults of the earlier
behaviour in the bench and two in the crossing assertions at every whole
sign-off. The release run under the release bars (``make release``) has
not been made.

4 Figures
=========

The figures of release 1.2 from run r66 are listed below beside those of
release 1.1.1 from run r61.

========================================== ================ ================
Figure                                     Release 1.1.1    Release 1.2
========================================== ================ ================
Setup slack, worst mode and corner         +0.061 ns        +0.150 ns
Hold slack, worst mode and corner          +0.081 ns        +0.074 ns
Insertion, clk_bus and clk_core, slow      3.031, 2.742 ns  3.015, 2.677 ns
Skew, clk_bus and clk_core, slow           0.565, 0.148 ns  0.568, 0.075 ns
Trace SRAM lead                            0.416-0.469 ns   0.408-0.481 ns
Clock-path slew, slow                      0.171 ns         0.171 ns
Register clock-pin slew, typical           0.083 ns         0.085 ns
Scan flops, chain lengths                  18,124, 1,133-5  18,141, 1,134-5
Timing exceptions                          31               33
Static IR drop, VDD and VSS                0.20%, 0.17%     0.16%, 0.18%
========================================== ================ ================

The worst setup path is in func and capture at the slow corner, and the
worst hold path in shift at the fast corner. The sign-off command counts
94,522 synthesized cells, against 94,065 for release 1.0, whose layout release 1.1.1's ECO extended by
74 cells.

5 Open points
=============

The open points of release 1.0 stand (Chiavari-DTU release 1.0, section 6),
except those of the ECO method, which release 1.2 no longer uses. Release
1.2 adds the ones below.

* TAP STATUS[2:0] shows the state at the stop while clk_stop is high. If
  FINAL_STATE is changed after the stop while ENABLE stays 1, which the
  specification forbids, the sequencer can move on while STATUS keeps the
  state at the stop, and after ENABLE 0 no handshake sends the new state.
  No test covers this case, since it breaks a rule of the specification.
* A CLK_STOP_EN change next to a stop that a post-trigger count or limit
  makes, rather than the trigger with POST_COUNT 0, is not tested. The
  RTL takes CLK_STOP_EN of the cycle of that stop.
* The test of a FINAL_STATE write on the held state accepts evt_irq at
  either of two edges, so it does not pin which sample the trigger
  belongs to.
* The crossing assertion on the state at the stop fails only on a fault
  that clears the state with tap_trst_n. A fault that lets the state follow
  the sequencer while STOPPED is set passes every testbench run, because no
  input that the specification allows moves the sequencer then.
* The bench runs took 74 s in all in run r66, over the sign-off command's
  note of 40 s for all runs together.
* Mutant 26 (u_wb_in.sample_live stuck at 1) was set aside by the sign-off
  command's rule, without proof, in run r66, and survived in a check run of
  the same RTL before it, as in release 1.0.
* The two faults that only a release plants were not planted on this
  layout, since no release run was made. The clock-tree fault expects the
  number of clock pins over the limit that release 1.0's layout gave.
