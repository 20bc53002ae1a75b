=======================================================
r61: ECO stage with the held-wire route, commit 9f2abd2
=======================================================

1 Run
=====

Run r60 left 29 neighbours of the ECO's nets rerouted by the detailed
router, which moves sound wires to make way. In this run the stage stops
after global route and writes its DEF. ``scripts/eco_held_route.py`` turns
every routed net of it into special wiring with the same shapes, and
``flow/eco_held_route.tcl`` routes the 165 open nets beside them. A held net
that the router names in a violation, or whose wire lies within 1 um of a
violation among new wires, is let go and routed with the open nets, and the
rounds repeat until the route is clean. The stage then runs again, which
gives the same database up to that point, and writes the wiring of the
routed nets into it in place of its own detailed route.

The held route was first built on the pre-route DEF of release 1.1's ECO
(948 open nets), where holding every net left 215 violations at pins that
the router could not reach behind fixed wires, and 192 held nets had to be
let go (1,232 nets changed against 1,354 with every net free, and one wire
ring that the router's wiring check reported). On the release 1.1.1 patch
it closed as follows (``build/dtu_eco1/logs/held_route.log``):

.. code-block:: text

   held: 1 held nets let go at the start
   held: route round 1: 16 router violations
   held: 10 held nets let go after round 1
   held: route round 2: 2 router violations
   held: 4 held nets let go after round 2
   held: route round 3: 0 router violations
   held: 15 held nets let go, 0 router violations, 0 antenna violations, 0 nets unrouted
   held: done in 505.0 s

One of the 15 is a clock leaf net (``clknet_leaf_114__000800_``).

2 Result
========

The table compares release 1.1 (run r56, records r58 and r59), run r60 and
this run. Cell and net counts are the sign-off command's frozen figures,
slack its worst in ns.

=========================== ======== ======== ========
Figure                      r56      r60      r61
=========================== ======== ======== ========
Cells added                 645      74       74
Cells removed               94       0        0
Cells resized, moved        0, 0     0, 0     0, 0
Nets rerouted               1,352    194      180
Setup, func and capture     +0.033   +0.062   +0.061
Hold, func and capture      +0.080   +0.081   +0.081
Setup, shift                n/a      +0.754   +0.753
Hold, shift                 +0.087   +0.089   +0.089
Stage run time (s)          < 120    146      743
=========================== ======== ======== ========

The 180 nets are the 165 open nets of the patch and the 15 held nets let go.
The sign-off command's slack at the three D pins is listed below in ns, func
and capture alike, against release 1.0's (run r57's check of the release
layout, equal to r54).

===================== ============= ============= ============= =============
Pin                   setup slow    hold fast     setup fast    hold slow
===================== ============= ============= ============= =============
ahb_hrdata[8]/D 1.0   1.523         0.285         3.347         0.799
ahb_hrdata[8]/D r61   1.052         0.285         3.339         0.800
ahb_hrdata[9]/D 1.0   0.733         0.304         2.928         1.002
ahb_hrdata[9]/D r61   0.584         0.349         2.871         1.116
ahb_hrdata[10]/D 1.0  1.549         0.296         3.346         0.836
ahb_hrdata[10]/D r61  1.307         0.296         3.338         0.836
===================== ============= ============= ============= =============

Bit 9, whose term sits at D, lost 0.149 ns, the gate's delay, and keeps
0.584 ns. Bits 8 and 10 lost more than in r60 because their held-route
wires run longer around the held metal, but their worst paths come from
``cfg_wr_data``, not from trace read data, and keep over 1 ns.

On this layout the sign-off command passed placement, structure, antenna,
equiv, crossings, rtl, frozen, electrical (28 of 28), slack (57 of 57),
routing and clocks. Every own check passed (``make BLOCK=dtu_eco1
own-checks`` without the stricter antenna check), the clock report among
them with the worst clock-path slew at 0.171 ns. A gate-level run of the
sign-off command's bench on this layout's netlist was stopped after its
first runs, which passed, to leave the machine to the whole sign-off run.

3 Not run
=========

The DRC and LVS decks, power, IR drop, the bench, mutants, coverage, the
faults and the stricter antenna check were left to the whole sign-off run
r62 of the same stage.
