=====================================================
r41 to r46: Routing in every mode, and sign-off slack
=====================================================

1 Test modes at routing
=======================

The first detailed route (r41) closed with no router violation and no
unrouted net. Timed in the functional mode alone, on extracted wires, it
met setup by 0.005 ns on clk_bus and missed hold by 0.001 ns at the fast
corner on ``ahb_hresp``. The same layout timed in all three modes showed
misses that the functional mode cannot see:

.. code-block:: text

   shift_slow    recovery    -1.58 ns  rst_bus_n to g_cmp[14].u_cmp.g_word[1].u_word.q[20]/RESET_B
   shift_slow    max delay   -1.41 ns  rst_bus_n to g_cmp[23].u_cmp.u_ctrl.u_gate.u_cell/GATE
   shift_fast    hold        -0.02 ns  dump_shift[2]

In shift and capture, ``scan_mode`` bypasses the reset synchronizers, so
each reset port reaches every register of its domain through the reset
buffer tree (7.3 ns at the slow corner against the 6.0 ns bound of
``constraints/resets.sdc``). At global route, before any repair, the shift
mode also had about 3,000 scan paths that missed hold at the fast corner by
up to 0.33 ns.

The routing stage therefore reads the constraints of all three modes and
times each at the slow and the fast corner (six scenes). The repair on
global routes and the repair on routed wires work on all six at once. On
the same placement (r42) every scene met setup and hold after routing,
with about 4,200 hold buffers added for the scan paths.

2 Correlation with sign-off
===========================

The first run of the whole flow from the RTL (r43) met every scene in the
flow with at least 0.073 ns of setup slack and 0.100 ns of hold slack.
Sign-off's slack check on its final DEF did not agree:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.2994 ns (at least 0), g_cmp[17].u_cmp.stage1_value[56]$_DFF_P_/Q to g_cmp[17].u_cmp.stage2_match$_DFF_PP0_/D; 8 of 19358 endpoints miss, by 1.221 ns in all
   fail port_buffers: 101 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[13] and 96 more

The path is one of the comparator's long combining nets, where weak gates
drive 70 to 90 fF. Sign-off extracts its own parasitics, and on this path
they carry about 10% more wire capacitance and a later launch clock than
the router's extraction. The platform's RC file also sets the via
resistance to 2 ohm where the technology LEF has 20 ohm, which accounts
for 0.03 ns. The same layout timed in the flow with sign-off's parasitics
read -0.42 ns. Hold read about 0.05 ns worse in sign-off than in the flow.

Two changes followed. The repairs aim beyond zero for setup by
``route(setup_margin)`` and keep 0.1 ns for hold. A buffer is put at every
switching port ahead of global routing, and the repairs keep these buffers.
The first try (r44) left out ports whose net met registers alone, and
sign-off still listed 68 of them, so r45 buffers those too. With a setup
margin of 0.4 ns, r44 and r45 left sign-off 0.12 and 0.05 ns, so r46 aims
0.5 ns beyond zero.

3 Results
=========

The table gives the worst slack of each clock over the modes timed, in ns,
after routing, and the time of the routing stage on 8 threads.

=== ========== ===== ======= ======== ========= ========= ======== === ==========
Run Die (mm2)  Modes WNS bus WNS core Hold slow Hold fast Overflow DRC Time (min)
=== ========== ===== ======= ======== ========= ========= ======== === ==========
r41 6.48       func  +0.005  +0.784   +0.095    -0.001    3        0   1.7
r42 6.48       all   +0.103  +0.400   +0.270    +0.100    5        0   not taken
r43 6.59       all   +0.073  +0.298   +0.223    +0.100    14       0   3.3
r44 6.59       all   +0.419  +0.412   +0.249    +0.100    15       0   4.5
r45 6.59       all   +0.438  +0.554   +0.244    +0.099    24       0   5.1
r46 6.59       all   +0.527  +0.636   +0.257    +0.100    13       0   4.5
=== ========== ===== ======= ======== ========= ========= ======== === ==========

Sign-off's slack and electrical checks on the final DEF of the runs from
the RTL gave the following, over all modes and the slow, typical and fast
corners.

=== ========= ========= ==========================
Run Setup     Hold      Port buffers
=== ========= ========= ==========================
r43 -0.299    +0.049    101 ports without a buffer
r44 +0.121    +0.094    68 ports without a buffer
r45 +0.046    +0.085    all ports buffered
r46 +0.142    +0.090    all ports buffered
=== ========= ========= ==========================

From r45 on every slack and electrical item of sign-off passes. In r46 the
worst setup path runs into a comparator's clock-gate enable, and the worst
hold slack is at a trace SRAM's data input:

.. code-block:: text

   setup/func/slow_1p08V_125C pass 0.14226 ns (at least 0), u_regs.cfg_addr[9]$_DFF_P_/Q to g_cmp[17].u_cmp.g_word[7].u_word.u_gate.u_cell/GATE
   hold/func/fast_1p32V_m40C pass 0.090408 ns (at least 0), u_trace_buf.write_data[124]$_DFF_P_/Q to u_trace_buf.g_bank[0].u_hi.u_macro/A_DIN[60]
   hold/shift/fast_1p32V_m40C pass 0.092495 ns (at least 0), u_trace_sel.fixed_value2[50]$_DFF_P_/Q to g_cmp[28].u_cmp.stage1_value[50]$_DFF_P_/SCD

The routing stage of r46 added 3,068 buffers for slew and load and about
4,200 hold buffers, most of them on scan paths, and ends at 60%
utilization. The placement had buffered all but 13 ports by then. The
netlist of r46's routed layout was proved equal to the RTL by the
project's equivalence check (``make equiv`` on ``5_route.def``).

4 Not checked
=============

The router's extraction and sign-off's differ by 0.37 to 0.39 ns of setup
on the comparator paths. The 0.5 ns margin rests on four comparisons on
three placements. The global route still ends 3 to 24 tracks over the cut
capacity (``runs/r40_global_route.rst``), although no gcell edge is over
its real track count and the router closes without a violation. Antenna
rules were checked with ``check_antennas`` only. DRC and LVS of the merged
GDS and the other sign-off checks were not run on these layouts, and
sign-off ran on a copy of the constraints and RTL beside the build, not on
``build/dtu``.
