=====================================================================
r77: make signoff of release 1.3.1 from a clean clone, commit 602cc88
=====================================================================

1 Run
=====

``make signoff`` in a fresh clone of commit 602cc88 with an empty build
folder. The target synthesized the RTL, made the layout with the flow of
release 1.3.1 (the extraction that prices each via cut at the technology
LEF's resistance and the clock trim with repeaters), built the GDS, the
hand-off views and both pictures, compared the supply feed points with the
committed list, ran the sign-off command with ``--record`` and the stricter
antenna check beside it, and then every own check. The CI run r78 ran in
another clone on the same machine (15 cores, 47 GiB) from the fifth to
the 48th minute. The whole target took 2 hours 8 minutes.

2 Layout
========

Synthesis gave 93,921 cells (80,709 without buffers). The flow's figures
after routing were:

.. code-block:: text

   func_slow      all        wns    0.383  tns     0.000  failing     0  hold    0.208
   func_fast      all        wns    1.264  tns     0.000  failing     0  hold    0.046
   shift_fast     all        wns    2.372  tns     0.000  failing     0  hold    0.058
   global route overflow  23
   router violations      0
   antenna violations     0
   unrouted nets          0

The final DEF is byte for byte that of runs r75 and r76 (sha256
ed69d3a0...). The pictures, runs/signoff.csv and the clock report of the
hand-off views came out identical to those that run r75 made and that are
committed.

3 Sign-off command
==================

.. code-block:: text

   SIGNOFF PASS dtu: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed, 4812 s
   PASS  lvs          11 of 11 items passed
   PASS  faults       21 of 21 items passed
   PASS  mutants      2 of 2 items passed

Setup slack +0.166 ns and hold slack +0.078 ns at the worst mode and
corner, power 43.62 mW, 0 DRC markers. The mutant check set aside mutants
10, 19 and 26 by its rule, without proof, and redrew them. The bench runs
took 51 s in all, over the command's note of 40 s. The faults check notes
that 2 faults are planted only at a release; they were not planted here.

4 Own checks
============

``own-checks: every own check passed``: floorplan, clock report ("all
figures within their targets", the report identical to run r75's, worst
clock-path slew 0.166 ns at the slow corner), views check, scan shift
(16 chains, 2,424 edges), TAP capture (22 cases), four-state reset check
(61 checks on the RTL and the netlist), crossing assertions, control-bit
proof, TM2.bR spacing, clock controller checks on the RTL and the final
netlist, and the equivalence of the final netlist to the RTL. The stricter
antenna check passed with 0 markers.

5 Not run
=========

* ``make release`` (the release bars, with the 2 release-only faults) was
  not run.
