===========================
r08: Power grid and IR drop
===========================

1 Grid
======

The grid has Metal1 rails on the cell rows, straps on TopMetal1 (vertical)
and TopMetal2 (horizontal), and Metal5 straps over each SRAM. Its sizes are
in ``flow/settings.tcl`` and are given in this table.

============ ========= ======== ========= ==============================
Layer        Width um  Pitch um Offset um Purpose
============ ========= ======== ========= ==============================
Metal1       0.44      3.78     rows      cell rails
TopMetal1    3.0       75.6     18.9      vertical straps, VDD and VSS
TopMetal2    4.0       75.6     18.9      horizontal straps, block pins
Metal5       2.0       20.0     5.0       over each SRAM, to its Metal4 bars
============ ========= ======== ========= ==============================

The TopMetal2 straps are 4 um wide, under the 5 um from which the kit's
wide-line rule (TM2.bR) asks for 5 um of spacing, so only the 2 um minimum
applies. A VDD strap and its VSS neighbour are 33.8 um apart.
``pdn.tcl`` stops if the width is raised to 5 um, and
``scripts/check_floorplan.tcl`` measures the spacing of every pair of
TopMetal2 lines in the layout.

Every TopMetal2 strap is a block pin, so the drop is made in the lower
layers. A Metal1 rail (0.135 ohm a square, 0.31 ohm/um at 0.44 um) feeds a
band of 7.56 um between two TopMetal1 crossings 75.6 um apart. At the mean
current density of the placed design (46 mA over 5.67 mm2 of core) its
largest drop is 0.31 x 6.1e-8 A/um x 75.6^2 / 8, about 0.01 mV, so the 2%
limit (21.6 mV at 1.08 V) is left to local peaks of current and to the vias.

2 Estimate
==========

The placed design of r08 was analysed with the straps as sources, the
slow-corner power at default activity (49.7 mW) and ideal clocks:

.. code-block:: text

   VDD  worst drop 26.6 mV  2.47 %
   VSS  worst drop  5.8 mV  0.54 %

Only 4 of 89,538 supply pins of VDD lie below 2%. All sit at the bus clock
controller (``u_occ_bus``), whose clock multiplexer drives the whole
unbuffered bus clock net before the clock tree exists, and draws about
3 mA there. After the tree that load moves to buffers spread over the die.

3 Not checked
=============

The estimate is not part of the flow. It has no clock tree and no workload
activity. Sign-off measures the static drop on the final layout.
