=====================================
r40 and r41: Global route adjustments
=====================================

1 Cause
=======

The first global route of the routing stage ran on the clock-tree database
of the placement then in the flow (32 comparators, die 6.48 mm2), with
capacity cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5, timing-weighted nets and the functional mode only. The placement's
own estimate, with its smaller cuts, had no overflow. At the routing stage's cuts the route ended
with 34 tracks of overflow, and the timing repair on global routes (3,036
slew buffers and about 100 hold buffers) raised it to 51:

.. code-block:: text

   Metal2   overflow       11  gcells over capacity  0.01%
   Metal3   overflow       31  gcells over capacity  0.02%
   Metal4   overflow        0  gcells over capacity  0.00%
   Metal5   overflow        9  gcells over capacity  0.01%

Every crowded gcell edge lies in the comparator array, between 100 and
870 um from the south edge, and each is one or two tracks over the cut
capacity. None is over the real track count.

2 Trials
========

The same database was routed globally with other cuts and options. The
table gives the overflow after the repair, in tracks, and the slack of the
functional mode after the repair (r40 is the first row, r41 the last).

===================================== ======== ======= ======== =========
Cuts M2/M3/M4/M5, option              Overflow WNS bus WNS core Hold fast
===================================== ======== ======= ======== =========
0.65/0.5/0.15/0.15                    51       +0.454  +0.568   +0.103
0.65/0.5/0.15/0.15, full reroute      38       +0.333  +0.705   +0.030
0.65/0.5/0.1/0.1                      16       +0.492  +0.571   +0.103
0.6/0.45/0.15/0.15, full reroute      21       +0.320  +0.752   +0.024
0.55/0.45/0.15/0.15                   27       +0.210  +0.636   +0.106
0.6/0.4/0.15/0.15                     8        +0.482  +0.593   +0.105
0.6/0.4/0.15/0.15, without timing     3        +0.330  +0.597   +0.103
===================================== ======== ======= ======== =========

A full reroute after the repair in place of the incremental one cut little
overflow and lost hold slack that the repair had bought. Fifty congestion
rounds in place of the early end changed nothing.

3 Decision
==========

The routing stage cuts Metal2 by 0.6, Metal3 by 0.4 and the two upper
signal layers by 0.15, and routes globally without timing weights
(``route(critical_nets)`` 0). The timing repair that follows makes up for
the lost weights, and the detailed router closed r41 with no violation in
40 s.

4 Not checked
=============

No setting tried reached zero overflow after the repair. The residue of
3 to 24 tracks moves with each placement and with the number of repair
buffers (``runs/r42_route_modes.rst``). The
differences between neighbouring rows are of the order of a change of
placement draw.
