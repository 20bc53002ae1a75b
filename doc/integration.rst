.. ============================================================================
.. integration.rst    Notes for integrating the DTU into the SoC
.. ============================================================================

==============================
Chiavari-DTU integration notes
==============================

1 Block
=======

The DTU is delivered as one hard block, ``dtu``, with its GDS, LEF, Liberty
views for the slow, typical and fast corners, the routed netlist, SPEF, the
constraints of its three modes and the clock-tree report (section 8.1). The
outline is 2,712.48 x 2,430.54 um. Signals use Metal1 to Metal5, and the
supply grid uses TopMetal1 and TopMetal2. The LEF obstructs Metal1 to
TopMetal1 over the whole outline and TopMetal2 over the length of the supply
straps, so the SoC cannot route across the block on any layer. The supply pins are
TopMetal2 straps, which the SoC joins at their west and east ends, across
the free margin between the strap ends and the outline (section 8.2).

2 Pins
======

Every signal pin is a 0.20 x 0.72 um rectangle on the outline, on Metal3 at
the west edge and on Metal4 at the north and south edges. The east edge has
no pins. The pins are listed below in their order along each edge, the west
edge from south to north and the north edge from west to east. Outside is the
maximum and minimum input or output delay left to the SoC, and inside is the
time that remains to the block after the setup uncertainty (Chiavari-DTU
block specification, section 7). The budgets are those of func, and for the
scan pins those of shift.

=================== ==== ===== ====== ========= ============ ===========
Pin                 Dir  Side  Layer  Clock     Outside (ns) Inside (ns)
=================== ==== ===== ====== ========= ============ ===========
core_ret_pc[31:0]   in   West  Metal3 clk_core  3.9 / 0.4    1.92
core_ret_valid      in   West  Metal3 clk_core  3.9 / 0.4    1.92
core_ret_mem        in   West  Metal3 clk_core  3.9 / 0.4    1.92
core_ret_store      in   West  Metal3 clk_core  3.9 / 0.4    1.92
clk_core            in   West  Metal3 n/a       n/a          n/a
rst_core_n          in   West  Metal3 none      none         6.0 bound
core_halt_req       out  West  Metal3 clk_core  3.9 / 0.4    1.92
core_ret_addr[31:0] in   West  Metal3 clk_core  3.9 / 0.4    1.92
wb_data[1023:0]     in   South Metal4 clk_bus   3.4 / 0.0    3.88
wb_valid[15:0]      in   South Metal4 clk_bus   3.4 / 0.0    3.88
scan_clk            in   North Metal4 n/a       n/a          n/a
scan_mode           in   North Metal4 scan_clk  16.0 / 0.0   constant
scan_en             in   North Metal4 scan_clk  16.0 / 0.0   constant
scan_in[15:0]       in   North Metal4 scan_clk  16.0 / 0.0   22.8
scan_out[15:0]      out  North Metal4 scan_clk  16.0 / 0.0   22.8
tck                 in   North Metal4 n/a       n/a          n/a
tap_trst_n          in   North Metal4 none      none         6.0 bound
tap_tms             in   North Metal4 tck       25.0 / 0.0   23.5
tap_tdi             in   North Metal4 tck       25.0 / 0.0   23.5
tap_tdo             out  North Metal4 tck       25.0 / 0.0   23.5
dump_shift[3:0]     out  North Metal4 tck       25.0 / 0.0   23.5
dump_in[3:0]        in   North Metal4 tck       25.0 / 0.0   23.5
dump_out            out  North Metal4 tck       25.0 / 0.0   23.5
clk_bus             in   North Metal4 n/a       n/a          n/a
rst_bus_n           in   North Metal4 none      none         6.0 bound
evt_irq             out  North Metal4 clk_bus   3.0 / 0.0    4.28
evt_clk_stop_req    out  North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hsel            in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_htrans[1:0]     in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hwrite          in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hsize[2:0]      in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hburst[2:0]     in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hprot[3:0]      in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hready          in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_haddr[15:0]     in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hwdata[31:0]    in   North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hreadyout       out  North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hresp           out  North Metal4 clk_bus   3.0 / 0.0    4.28
ahb_hrdata[31:0]    out  North Metal4 clk_bus   3.0 / 0.0    4.28
=================== ==== ===== ====== ========= ============ ===========

Each outside delay counts from the clock edge at the block's registers,
because the hand-off constraints refer it to the register clock pin nearest
the domain's mean insertion. An SoC tree that misses the insertion target of
section 3 moves the budget by the difference. The block was timed with
every input driven by sg13g2_buf_4 and every output loaded with 15 fF, and
the hand-off constraints keep both.

The reset inputs have no budget to a clock. Each is bounded from its pin to
the flops that it reaches, without clock latency and without a hold check,
because it is asserted asynchronously. No path from scan_mode or scan_en is
timed, because each mode's case analysis holds them constant. Their changes
follow the tester protocol of section 7. In func and capture each scan_out
carries the last register of its chain in that register's own domain, and it
is bounded to 6.0 ns from that register instead. In shift every functional
data pin takes the scan pins' budget on scan_clk, and in capture the tck pins
take 20.0 ns outside.

The watch bus is bit-interleaved along the south edge at a pitch of 2.4 um.
From west to east, for each bit b from 0 to 63, come wb_data[64g+b] for the
groups g from 0 to 15, and wb_valid[15:0] lies between bits 31 and 32. The
SoC must route the bus to the south edge with each group's bit b next to the
other groups' bit b, because every bit slice of the comparator array lies
above its 16 pins. The north pins enter between the FIFO and the trace
buffer. The exact coordinates are in the LEF.

3 Clocks
========

The four clocks are asynchronous to each other. Each enters at its pin and
reaches its tree through a clock mux of the block, as listed below. The
insertion targets are those that the SoC's trees are built against. They hold
at the slow corner (slow_1p08V_125C), from the pin to the mean of the
domain's register and SRAM clock pins.

========== ========= ============================ ==========================================
Clock      Period    Entry                        Insertion at the slow corner
========== ========= ============================ ==========================================
clk_bus    7.5 ns    clock controller A           3.0 ns (within 0.15 ns), matched to the
                     (u_occ_bus)                  fabric tree
clk_core   6.0 ns    clock controller B           2.7 ns (within 0.15 ns), matched to the
                     (u_occ_core)                 CPU tree
tck        50 ns     TAP clock mux (u_tck_mux)    not balanced to any SoC tree
scan_clk   40 ns     all three muxes, and the     shift only, not balanced to any SoC tree
                     controllers' control bits
========== ========= ============================ ==========================================

Each controller has a glitch-free clock gate and a clock mux between its pin
and its tree, and the insertion delay includes both. Skew within each domain
is at most 0.6 ns. The roots that the muxes select in each mode are listed
below (Chiavari-DTU block specification, section 5.1).

======== ============================================ ==========================
Mode     clk_bus and clk_core roots                   tck root
======== ============================================ ==========================
func     functional clock, gate held open             tck
shift    scan_clk                                     scan_clk
capture  gated functional clock, 1 to 4 pulses        tck, pulsed by the tester
======== ============================================ ==========================

4 Resets
========

rst_bus_n, rst_core_n and tap_trst_n are active low and may be asserted
asynchronously. Their release is synchronized inside the block. The minimum
lengths are listed below (Chiavari-DTU interface specification, section 3.2).

=========== ========= ============ ====================================
Reset       Domain    Minimum low  Condition
=========== ========= ============ ====================================
rst_bus_n   clk_bus   120 ns       clk_bus and clk_core running
rst_core_n  clk_core  120 ns       clk_bus and clk_core running
tap_trst_n  tck       100 ns
=========== ========= ============ ====================================

The 120 ns covers the slowest chain of the block's reset synchronizers with
margin (Chiavari-DTU block specification, section 6). At power-on all three
are asserted together. Each domain may be reset alone. The trace buffer keeps
its contents through every reset, so software can read a trace after an SoC
reset of the bus domain. An AHB transfer to the DTU during its bus reset is
held with hreadyout low until the reset has ended. A read in whose last
cycle rst_bus_n falls completes with OKAY and the value read, since the
read data register has no reset; ahb_hrdata is unknown from power-on until
the first read. The retire port ignores
beats until the second clk_core edge after rst_core_n rises.

5 Events
========

evt_irq is a level that software clears. evt_clk_stop_req rises when the
trace has stopped after the trigger and stays high until software clears
CTRL.ENABLE or rst_bus_n is asserted. The SoC clock controller may stop
clk_bus and clk_core in answer. The DTU's TAP and dump port run on tck and do
not need them. evt_irq and evt_clk_stop_req go low at once on rst_bus_n,
also with clk_bus stopped.

6 Dump port
===========

dump_shift[c] is the shift enable of the SoC's stopped chain c, and only the
selected chain shifts. The SoC must shift chain c on the rising edge of tck
while dump_shift[c] is high, from dump_out into the chain's scan input, with
the chain's scan output on dump_in[c]. The chains' clocks must be stopped in
functional mode at that time. Every tck input of the DTU is captured, and every
tck output launched, on the rising edge of tck. The TAP departs from IEEE
1149.1 in this, because TDO changes on the rising edge.

A host reads the stopped chains in the following sequence (Chiavari-DTU
interface specification, sections 8.1 and 8.2).

1. With CTRL.CLK_STOP_EN set, evt_clk_stop_req rises after the trace has
   stopped. The SoC clock controller stops the functional clocks of the
   chains to be read, with the chains in functional mode.
2. Load the instruction DUMP_SEL (0011) and shift the chain number c into its
   2-bit data register. The selection takes effect at Update-DR.
3. Load the instruction DUMP (0100) and go to Shift-DR. dump_shift[c] rises
   at the tck edge that enters Shift-DR and falls at the edge that leaves it.
4. To read and restore an N-bit chain, shift N+1 edges and write the chain's
   N bits at the edges 1 to N. The chain's first output bit is read at both
   the first and the second edge, and bit i at edge i+2.
5. Repeat steps 2 to 4 for each further chain. A chain that is not selected
   does not shift and keeps its state.

The clocks are restarted by the SoC clock controller. While clk_bus is
stopped, only rst_bus_n can lower evt_clk_stop_req, because software cannot
write CTRL.ENABLE without clk_bus (section 5).

7 Test modes
============

The block is tested by full scan with 16 chains. The three modes are listed
below.

======== ========= ======= ==================================================
Mode     scan_mode scan_en Use
======== ========= ======= ==================================================
func     0         0       normal operation
shift    1         1       load and unload of the chains on scan_clk
capture  1         0       launch and capture at speed by the controllers
======== ========= ======= ==================================================

The two clock controllers each have three control bits, which head chain 15.
They are listed below by their position from scan_in[15]. The last bit
shifted into the chain lands in position 1. The bits have no reset and are
valid only after a scan load. They hold through capture, because their clock
gate opens only in shift.

======== ===================== ================ ====================================
Position Register              Field            Meaning
======== ===================== ================ ====================================
1        u_occ_bus.ctl_q[2]    pulse count [1]  pulses on clk_bus minus one
2        u_occ_bus.ctl_q[1]    pulse count [0]
3        u_occ_bus.ctl_q[0]    capture enable   1 gives pulses on clk_bus, 0 none
4        u_occ_core.ctl_q[2]   pulse count [1]  pulses on clk_core minus one
5        u_occ_core.ctl_q[1]   pulse count [0]
6        u_occ_core.ctl_q[0]   capture enable   1 gives pulses on clk_core, 0 none
======== ===================== ================ ====================================

The tester must keep the following protocol.

1. Hold scan_clk and tck low whenever scan_en changes.
2. Hold rst_bus_n, rst_core_n and tap_trst_n steady through shift and
   capture, because with scan_mode set each reset bypasses its synchronizer
   and reaches every flop that it clears directly.
3. Load the chains in shift, with the control bits of the table above at the
   head of chain 15.
4. Lower scan_en. Each enabled controller synchronizes the fall on its
   free-running functional clock and then issues exactly the programmed
   number of pulses (one to four) at the functional frequency. Keep clk_bus
   and clk_core running.
5. Pulse tck for the TAP and dump logic if the pattern needs it.
6. Keep scan_en low for at least 75 ns, by which time the last pulse of
   either controller has ended (Chiavari-DTU block specification, section
   5.1), then raise scan_en and unload.

Crossings between the domains stay asynchronous in capture, so a pattern must
not expect a value to cross between clocks in one capture.

8 Hand-off
==========

The views and figures of this section belong to release 1.0, the layout that
the release sign-off run r54 checked, at commit 8163e92 (Chiavari-DTU
release notes).

8.1 Views
---------

Every view is made from the final layout by ``make views`` into
``build/dtu/views/`` and read back by ``make views-check``. None of them is
committed, and they are made again whenever the layout changes. The views are
listed below with how each is made and what it serves.

.. list-table::
   :header-rows: 1
   :widths: 14 22 42 22

   * - View
     - Files
     - Made
     - Use
   * - Layout
     - dtu.gds
     - Final DEF merged with the kit's standard-cell and SRAM layouts
       (``make gds``).
     - SoC layout merge, DRC and LVS
   * - Abstract
     - dtu.lef
     - Written from the final database with every occupied layer obstructed.
       Signal pins on the edges and layers of section 2, VDD and VSS straps
       on TopMetal2 (section 8.2), obstructions on Metal1 to TopMetal1 over
       the whole outline and on TopMetal2 around the straps, over their
       length.
     - SoC floorplan, placement and routing
   * - Timing models
     - dtu_slow.lib, dtu_typ.lib, dtu_fast.lib
     - Port timing against the propagated trees, with the corner's
       parasitics, from the func constraints without their driving cells,
       which would otherwise be counted into every arc. Each corner is written
       by a session of its own, because a model written with several corners
       loaded takes the slow corner's clock-to-output times. The models keep
       the 5% derates (section 8.5).
     - SoC timing with the block as one cell
   * - Netlists
     - dtu.v, dtu_pg.v
     - Routed netlist without fill cells, without supply pins (dtu.v) and
       with VDD and VSS (dtu_pg.v).
     - Flat timing with the SPEF (dtu.v), LVS (dtu_pg.v)
   * - Parasitics
     - dtu_slow.spef, dtu_typ.spef, dtu_fast.spef
     - Nominal extraction of the routed wires, with the technology LEF's
       resistance of each via cut and every capacitance scaled to the
       corner (table below). Resistance is not scaled.
     - Flat timing with dtu.v
   * - Constraints
     - dtu_func.sdc, dtu_shift.sdc, dtu_capture.sdc
     - Each mode's constraints written flat on the final netlist, with the
       port budgets referred to register clock pins of the routed trees.
       Library cells are named by wildcard, so one file serves every corner.
     - Block timing in each mode, on dtu.v
   * - Clock trees
     - dtu_clock_tree.rpt
     - Clock report of the final layout with each corner's SPEF: insertion,
       skew, SRAM lead and slew in every mode and corner.
     - Matching the SoC's trees (section 3)

The corners of the timing models and parasitics are listed below. The kit has
one set of extraction rules, so the slow and fast corners take its
capacitance 12% up and down, the factors of sign-off's maximum and minimum
RC corners.

====== ================= ================= ====================
Corner Standard cells    SRAMs             Capacitance
====== ================= ================= ====================
slow   slow_1p08V_125C   slow_1p08V_125C   nominal + 12%
typ    typ_1p20V_25C     typ_1p20V_25C     nominal
fast   fast_1p32V_m40C   fast_1p32V_m55C   nominal - 12%
====== ================= ================= ====================

``make views-check`` builds nothing. It links the LEF and each corner's
Liberty into a small top with a flop on every port and checks that every arc
of the model is timed, reads each mode's SDC on dtu.v, links both netlists
and compares their instances, annotates each SPEF onto dtu.v, checks that the
clock report read extracted parasitics and has a result, and opens the GDS
against the LEF. Every part runs, and the target fails if one part fails.
``make views-check-fault``, part of CI, shows the abstract part failing on a
small block whose Liberty lacks a pin, and the constraints part on an SDC
that names an unknown port. The other parts have no such fault case.

8.2 Supplies
------------

The supply pins are horizontal TopMetal2 straps that run across the core,
with VDD and VSS alternating. They are listed below as the LEF gives them.
The block uses both top metals, so the SoC can join the straps only at their
west and east ends, and it must join every strap at both. The IR drop is
judged with feeds at those ends and nowhere else (Chiavari-DTU block
specification, section 8). The LEF leaves TopMetal2 free between each strap
end and the outline, so a feed can run in from outside on that layer. The
hand-off read-back (``make views-check``) fails if an obstruction covers a
strap end.

============================== ======================== ========================
Item                           VDD                      VSS
============================== ======================== ========================
Layer                          TopMetal2                TopMetal2
Straps                         31                       32
Width                          4.0 um                   4.0 um
Pitch of one net               75.6 um                  75.6 um
Lowest and highest strap (y)   77.38 and 2,345.38 um    39.58 and 2,383.18 um
West and east ends (x)         20.16 and 2,692.32 um    20.16 and 2,692.32 um
Static IR drop (at most 2%)    0.199% (2.38 mV)         0.170% (2.04 mV)
============================== ======================== ========================

The y figures give the lower edge of each strap, and the ends lie on the
core boundary, 20.16 um inside the outline.

8.3 Requirements on the SoC
---------------------------

The SoC must meet the requirements below, each given in the section named.

================================================================== ========
Requirement                                                        Section
================================================================== ========
Route every pin to its edge and layer, the watch bus interleaved   2
Keep every port within its outside budget                          2
Build the clk_bus and clk_core trees to the insertion targets      3
Hold each reset low for its minimum length                         4
Stop the chains' clocks on evt_clk_stop_req before a dump          6
Read the stopped chains in the dump sequence                       6
Load the control bits and keep the tester protocol                 7
Join every supply strap at both ends                               8.2
Count the timing models' derates once                              8.5
================================================================== ========

8.4 Figures
-----------

The figures of the layout are listed below. They come from the release
sign-off run r54 of commit 8163e92 (runs/r54_release.rst). Clock
figures are at the slow corner in func, and those of scan_clk in shift.
Insertion is the mean over the domain's sinks and skew the spread between
its earliest and latest sink, both from the clock pin and without the
derates.

========================================== ================ =======================
Figure                                     Limit            Measured
========================================== ================ =======================
Insertion, clk_bus                         section 3        3.026 ns (r54)
Insertion, clk_core                        section 3        2.740 ns (r54)
Insertion, tck                             none             1.077 ns (r54)
Insertion, scan_clk                        none             3.031 ns (r54)
Skew, clk_bus                              section 3        0.565 ns (r54)
Skew, clk_core                             section 3        0.149 ns (r54)
Skew, tck                                  section 3        0.026 ns (r54)
Skew, scan_clk                             section 3        0.565 ns (r54)
Trace SRAM lead over its read registers    0.40 to 0.50 ns  0.416 to 0.469 ns (r54)
Clock-path slew, slow corner               0.175 ns         0.171 ns (r54)
Register clock-pin slew, typical corner    0.150 ns         0.083 ns (r54)
Setup slack, worst mode and corner         0                +0.061 ns (r54)
Hold slack, worst mode and corner          0                +0.079 ns (r54)
Synthesized cells (N_BUS_CMP = 32)         none             94,065 (r54)
Synthesized cells without buffers          none             80,490 (r54)
Instances of dtu.v, 12 SRAMs included      none             127,776 (r54)
Static IR drop                             section 8.2      section 8.2
========================================== ================ =======================

8.5 Known limitations
---------------------

The limitations of the block and of its checks are listed below.

1. The statement of work estimated the block at 110,000 cells. The full
   function at N_BUS_CMP = 32, the top of its accepted range, synthesizes to
   the count of section 8.4, and the block is neither padded nor cut to reach
   the estimate (Chiavari-DTU block specification, section 9).
2. The timing models keep the 5% early and late derates of the constraints.
   A top that applies its own derates to the block's cell counts them twice,
   so it must leave that cell out of its derates, or time the block flat from
   dtu.v and the SPEF.
3. The LEF leaves TopMetal2 free in the west and east margins, between the
   strap ends and the outline, where the layout draws nothing on that layer.
   Only the feeds to the strap ends need that room. An SoC that routes other
   wires there does so over the block's TopMetal1 grid and near its edge
   pins, and the block's parasitics do not include that coupling.
4. Mutant 26 of the sign-off mutation check (u_wb_in.sample_live stuck at 1)
   survives the testbench. It is held to be invisible at the ports, because
   the warm-up at the start of each run masks it. This was argued and not
   proved.
5. The clock controller checks and the TAP capture simulation run without
   delays. They show the order of edges, but not glitches or races from real
   delays at the controllers' gates and muxes, which only the timing of the
   enables covers.
6. The TAP capture check runs 22 cases. On the release 1.3 layout it tells
   the gates ahead of u_tap.dr[5], u_tap.state[1] and u_tap.state[2] from
   their duals, which its earlier three cases did not; no other gate of the
   TAP was swapped to try it.
7. The kit's density rules were not run on the block. The block carries no
   metal or active fill, so the SoC's fill and its density check cover the
   block's area.

9 Release 1.1
=============

Release 1.1 is the ECO block ``dtu_eco1``, made from the layout of release
1.0 by a functional ECO (Chiavari-DTU block specification, section 12). For
the SoC it changes the items below, and nothing else.

=========================== ================================== ===================================
Item                        Release 1.0                        Release 1.1
=========================== ================================== ===================================
ID[15:8]                    0x01                               0x02
STATUS[10]                  reads 0                            CORE_DROPPED (interface
                                                               specification, section 5.2)
Pins, outline, supplies     sections 2 and 8.2                 unchanged
Clocks, resets, test modes  sections 3, 4 and 7                unchanged
Scan chains                 16, 1,132 to 1,133 cells           16, 1,133 to 1,135 cells
=========================== ================================== ===================================

Software that reads the version can tell the two releases apart, and
software written for 1.0 is not affected, because STATUS[10] read 0 there
and no other field moved. The LEF, the pin order and the outline are those
of 1.0, so an SoC floorplan made for 1.0 takes 1.1 without change. The
timing views, netlists and parasitics of 1.1 must replace those of 1.0,
since the ECO adds cells and wires inside the block and changes the clock
arrival on the leaves that took new registers. The chain lengths change as
the table gives, which the tester's shift count must follow.

The views of release 1.1 are made by ``make BLOCK=dtu_eco1 views`` into
``build/dtu_eco1/views/``, with the same names and contents as in section
8.1, and read back by ``make BLOCK=dtu_eco1 views-check``. The figures of
release 1.1 are listed below, from the release sign-off run r59
(runs/r59_release.rst).

========================================== ================ =======================
Figure                                     Limit            Measured
========================================== ================ =======================
Insertion, clk_bus                         section 3        3.026 ns (r59)
Insertion, clk_core                        section 3        2.741 ns (r59)
Insertion, tck                             none             1.077 ns (r59)
Insertion, scan_clk                        none             3.031 ns (r59)
Skew, clk_bus                              section 3        0.563 ns (r59)
Skew, clk_core                             section 3        0.149 ns (r59)
Skew, tck                                  section 3        0.026 ns (r59)
Skew, scan_clk                             section 3        0.563 ns (r59)
Trace SRAM lead over its read registers    0.40 to 0.50 ns  0.417 to 0.469 ns (r59)
Clock-path slew, slow corner               0.175 ns         0.171 ns (r59)
Register clock-pin slew, typical corner    0.150 ns         0.083 ns (r59)
Setup slack, worst mode and corner         0                +0.033 ns (r59)
Hold slack, worst mode and corner          0                +0.080 ns (r59)
Synthesized cells (N_BUS_CMP = 32)         none             93,714 (r59)
Synthesized cells without buffers          none             80,650 (r59)
Cells added and removed by the ECO         none             645 and 94 (r59)
Static IR drop                             2%               0.198%, worst rail (r59)
========================================== ================ =======================

10 Release 1.1.1
================

Release 1.1.1 has the function and pins of release 1.1, and is made by a
smaller ECO on the same release 1.0 layout (Chiavari-DTU block
specification, section 13). For the SoC everything in section 9 holds: ID
reads 0x02, STATUS[10] is CORE_DROPPED, and the pins, outline, supplies,
clocks, resets and test modes are those of release 1.0. Its timing views,
netlist and parasitics replace those of release 1.1, and are made and read
back as in section 9. The scan chains have 1,133 to 1,135 cells, the new
flops being on chains 7 and 15. The figures of release 1.1.1 are listed
below, from run r61 (runs/r61_eco.rst), whose layout the whole sign-off
runs r62 and r63 and the release run r64 rebuilt byte for byte. Run r63
signed it off with the kit's extra DRC rules (runs/r63_signoff.rst), and
the release run r64 signed it off under the release bars
(runs/r64_release.rst).

========================================== ================ =======================
Figure                                     Limit            Measured
========================================== ================ =======================
Insertion, clk_bus                         section 3        3.031 ns (r61)
Insertion, clk_core                        section 3        2.742 ns (r61)
Insertion, tck                             none             1.077 ns (r61)
Insertion, scan_clk                        none             3.036 ns (r61)
Skew, clk_bus                              section 3        0.565 ns (r61)
Skew, clk_core                             section 3        0.148 ns (r61)
Skew, tck                                  section 3        0.026 ns (r61)
Trace SRAM lead over its read registers    0.40 to 0.50 ns  0.416 to 0.469 ns (r61)
Clock-path slew, slow corner               0.175 ns         0.171 ns (r61)
Register clock-pin slew, typical corner    0.150 ns         0.083 ns (r61)
Setup slack, worst mode and corner         0                +0.061 ns (r61)
Hold slack, worst mode and corner          0                +0.081 ns (r61)
Cells added and removed by the ECO         none             74 and 0 (r61)
========================================== ================ =======================

The static drop of release 1.1.1 was 0.20% on VDD and 0.17% on VSS (run
r62).


11 Release 1.2
==============

Release 1.2 is a new layout of the block from its sources, which hold the
function of release 1.1 and two repairs of the RTL (Chiavari-DTU release
1.2, section 2). Its GDS, abstract, netlists, timing views and parasitics
replace those of releases 1.0 and 1.1.1, and are made and read back as in
section 8. For the SoC the items below hold.

=========================== ==================================================
Item                        Release 1.2
=========================== ==================================================
ID[15:8], STATUS[10]        0x02 and CORE_DROPPED, as in release 1.1
Pins, outline, supplies     as in sections 2 and 8.2, with the same pin
                            places, power grid and supply feed points
Clocks, resets, test modes  as in sections 3, 4 and 7
Scan chains                 16, 1,134 to 1,135 cells
Crossings                   one more, the sequencer state at the stop into
                            tck (interface specification, section 3.3)
=========================== ==================================================

The SoC may stop clk_bus and clk_core on evt_clk_stop_req as before. TAP
STATUS[2:0] then shows the state that the sequencer holds, also after a
tap_trst_n while the clocks are stopped. The figures of the release 1.2
layout are listed below, from the hand-off views of run r66
(runs/r66_signoff.rst).

========================================== ================ =======================
Figure                                     Limit            Measured
========================================== ================ =======================
Insertion, clk_bus                         section 3        3.015 ns
Insertion, clk_core                        section 3        2.677 ns
Insertion, tck                             none             0.979 ns
Insertion, scan_clk                        none             3.013 ns
Skew, clk_bus                              section 3        0.568 ns
Skew, clk_core                             section 3        0.075 ns
Skew, tck                                  section 3        0.027 ns
Trace SRAM lead over its read registers    0.40 to 0.50 ns  0.408 to 0.481 ns
Clock-path slew, slow corner               0.175 ns         0.171 ns
Register clock-pin slew, typical corner    0.150 ns         0.085 ns
Setup slack, worst mode and corner         0                +0.150 ns
Hold slack, worst mode and corner          0                +0.074 ns
========================================== ================ =======================

The static drop of release 1.2 was 0.16% on VDD and 0.18% on VSS, and its
power on the workload 44.07 mW at the typical corner (run r66).

12 Release 1.3
==============

Release 1.3 is a new layout of the block from its sources, which hold the
function of release 1.2 and one repair of the AHB slave (Chiavari-DTU
release 1.3, section 2). Its whole sign-off run r71 ended SIGNOFF PASS
(Chiavari-DTU release 1.3, section 3), but its layout has two clock pins
over the constraints' clock-path slew limit and a clk_bus skew over 0.6 ns
once the vias are priced (run r74), and release 1.3.1 replaces it (section
13). Its GDS, abstract, netlists, timing views and parasitics replaced those
of release 1.2, and were made and read back as in section 8. For the SoC
the items below hold, and hold for release 1.3.1 as well.

=========================== ==================================================
Item                        Release 1.3
=========================== ==================================================
ID[15:8], STATUS[10]        0x02 and CORE_DROPPED, as in release 1.2
AHB read and rst_bus_n      a read in whose last cycle rst_bus_n falls
                            completes with OKAY and the value read
                            (section 4)
Pins, outline, supplies     as in sections 2 and 8.2, with the same pin
                            places, power grid and supply feed points
Clocks, resets, test modes  as in sections 3, 4 and 7
Scan chains                 16, 1,134 to 1,135 cells
Crossings                   as in release 1.2
=========================== ==================================================

The figures of the release 1.3 layout are listed below, from the hand-off
views of run r71 (runs/r71_signoff.rst), whose parasitics priced each via
at 0.002 ohm. The clock figures with the vias priced are in run r74.

========================================== ================ =======================
Figure                                     Limit            Measured
========================================== ================ =======================
Insertion, clk_bus                         section 3        3.047 ns
Insertion, clk_core                        section 3        2.719 ns
Insertion, tck                             none             1.103 ns
Insertion, scan_clk                        none             3.037 ns
Skew, clk_bus                              section 3        0.572 ns
Skew, clk_core                             section 3        0.101 ns
Skew, tck                                  section 3        0.014 ns
Trace SRAM lead over its read registers    0.40 to 0.50 ns  0.405 to 0.464 ns
Clock-path slew, slow corner               0.175 ns         0.166 ns
Register clock-pin slew, typical corner    0.150 ns         0.087 ns
Setup slack, worst mode and corner         0                +0.169 ns
Hold slack, worst mode and corner          0                +0.085 ns
========================================== ================ =======================

The static drop of release 1.3 was 0.18% on VDD and 0.15% on VSS, and its
power on the workload 43.63 mW at the typical corner (run r71).

13 Release 1.3.1
================

Release 1.3.1 is a new layout of the sources of release 1.3, made by a
routing stage that extracts with each via cut at the technology LEF's
resistance and repeats long clock-tree wires (Chiavari-DTU release 1.3.1,
section 2). It is signed off by the whole sign-off run r77, made in a clean clone,
and replaces
release 1.3. Its GDS, abstract, netlists, timing views and parasitics
replace those of release 1.3, and are made and read back as in section 8;
its parasitics carry the vias' resistance. The items of section 12 hold
unchanged: pins, outline, supplies, power grid, feed points, clocks,
resets, test modes, scan chains and crossings.

The figures of the release 1.3.1 layout are listed below, from the hand-off
views of run r75 (runs/r75_signoff.rst); run r77 rebuilt the same layout
and gave the same figures (runs/r77_signoff.rst).

========================================== ================ =======================
Figure                                     Limit            Measured
========================================== ================ =======================
Insertion, clk_bus                         section 3        3.031 ns
Insertion, clk_core                        section 3        2.657 ns
Insertion, tck                             none             1.112 ns
Insertion, scan_clk                        none             3.019 ns
Skew, clk_bus                              section 3        0.557 ns
Skew, clk_core                             section 3        0.092 ns
Skew, tck                                  section 3        0.013 ns
Trace SRAM lead over its read registers    0.40 to 0.50 ns  0.418 to 0.481 ns
Clock-path slew, slow corner               0.175 ns         0.166 ns
Register clock-pin slew, typical corner    0.150 ns         0.088 ns
Setup slack, worst mode and corner         0                +0.166 ns
Hold slack, worst mode and corner          0                +0.078 ns
========================================== ================ =======================

The static drop of release 1.3.1 was 0.18% on VDD and 0.15% on VSS, and its
power on the workload 43.62 mW at the typical corner (run r75).
