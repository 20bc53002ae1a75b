===================================================
r55: First ECO stage of release 1.1, commit 663c572
===================================================

1 Run
=====

The ECO stage (``make BLOCK=dtu_eco1 eco``) on the final database of
release 1.0, rebuilt byte for byte from commit 54e3a65, with the patched
netlist of the release 1.1 RTL. It ran at eight threads in 107 s, and a
second run gave the same DEF. The frozen-layout figures come from the
sign-off command's frozen check on this DEF.

2 Result
========

The stage added the cones of the 13 new and three changed registers and
routed them clean:

.. code-block:: text

   cells added                 666
   cells removed                97
   cells resized                 0
   cells moved                   0
   nets with new pins          940
   global route overflow         1
   router violations             0
   antenna violations            0

Of the added cells, 452 are cone gates, 13 registers, 50 buffers that keep
the new wire off 1.0 nets, 150 repair buffers and inverters and one clock
leaf buffer. The worst slack after extraction, by mode, was the following.

============ ========= ========
Scene        Setup     Hold
============ ========= ========
func slow    0.463     0.183
func fast    1.360     0.100
shift slow   1.028     0.283
shift fast   2.377     0.080
============ ========= ========

Capture had the func figures. The scan shift simulation, the route check
and the clock report passed on the layout.

3 Miss
======

The frozen check counted 1,635 rerouted nets against the goal of 1,200 set
before the run. The new nets account for 666 and the removed for 97, 274
nets changed pins, and about 600 neighbours were rerouted by the detailed
router. Of those, 393 run beside the new nets that took double spacing,
most of them scan links of one to three millimetres. The balancing rule put
one new clk_bus flop on each of chains 5 to 14, and six of those chains pass
nowhere near the new cells. Run r56 takes this up.
