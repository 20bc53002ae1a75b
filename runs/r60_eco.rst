======================================================================
r60: ECO stage with difference terms and matched cones, commit 18710a4
======================================================================

1 Run
=====

The first run of the release 1.1.1 stage on release 1.0's final database,
with the detailed router of release 1.1 (every net free). The goals of the
ECO were set afresh in commit aa1f201, before this run, from the edit list
of a trial of the new stage stopped after global route: 74 cells added, none
removed, 165 nets with new pins. The ceilings are 150 cells added, none
removed or moved and 330 nets rerouted.

The changed registers ``u_ahb.ahb_hrdata[10:8]`` keep their release cones.
Bits 8 and 10 take a gate on the register-read branch and bit 9 a gate at D
(plan, section 13). The cones of the 13 new registers end at release nets
of the same function, found by random simulation of both netlists (179 of
240 cone nets), so 39 gates are copied in place of 419. With few new cells,
incremental global placement left them near the die's centre, where they
start, and one trial needed a second leaf buffer. New cells now start at
the mean of their placed neighbours. In another trial the term at bit 9's D
pin was placed between its far decode inputs and the register, which put a
repair buffer and 0.63 ns in series with the ``ahb_hready`` path into D
(0.025 ns slack at global route). Each term gate now stays beside the cell
whose pin it takes over, and that path kept 0.299 ns at global route.

2 Result
========

The table compares the stage of release 1.1 (run r56) with this run. Cell
and net counts are the sign-off command's frozen figures. Slack is the
sign-off command's worst in ns, for r56 from its records r58 and r59,
which did not give the setup slack of shift mode.

=========================== ======== ========
Figure                      r56      r60
=========================== ======== ========
Cells added                 645      74
Cells removed               94       0
Cells resized, moved        0, 0     0, 0
Nets rerouted               1,352    194
Setup, func and capture     +0.033   +0.062
Hold, func and capture      +0.080   +0.081
Setup, shift                n/a      +0.754
Hold, shift                 +0.087   +0.089
=========================== ======== ========

Of the 194 nets, 165 have new pins, and 29 are neighbours that the router
moved. The added cells are 13 registers, 39 cone gates, 3 difference terms,
9 isolating buffers, 9 repair buffers and delay cells and one leaf buffer
(``eco1_clock_leaf``, for six clk_bus registers).

The sign-off command's setup and hold slack at the three D pins is listed
below against release 1.0's (run r57's check of the release layout, equal to
r54), in ns. Capture has the figures of func. Hold at each pin is the same
path as in 1.0.

===================== ============= ============= ============= =============
Pin, func             setup slow    hold fast     setup fast    hold slow
===================== ============= ============= ============= =============
ahb_hrdata[8]/D 1.0   1.523         0.285         3.347         0.799
ahb_hrdata[8]/D r60   1.278         0.285         3.339         0.798
ahb_hrdata[9]/D 1.0   0.733         0.304         2.928         1.002
ahb_hrdata[9]/D r60   0.586         0.349         2.872         1.115
ahb_hrdata[10]/D 1.0  1.549         0.296         3.346         0.836
ahb_hrdata[10]/D r60  1.479         0.296         3.339         0.836
===================== ============= ============= ============= =============

The sign-off command passed equiv, antenna, crossings, frozen, electrical,
slack (57 of 57), routing and clocks on this layout. Its goals check failed
only for the figures that the run did not measure (bench, die area), while
the ECO's four goals passed. ``make BLOCK=dtu_eco1 equiv`` proved the
layout netlist equal to the patched RTL, and every own check passed
(``make BLOCK=dtu_eco1 own-checks`` without the stricter antenna check).
The clock report passed, the worst clock-path slew being 0.171 ns.

3 Not run
=========

The bench, mutants, coverage, gate-level runs, faults, DRC and LVS decks,
power and IR drop were not run on this layout. Run r61 replaces its route.
