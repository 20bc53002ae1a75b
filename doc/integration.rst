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
constraints of its three modes and the clock-tree report. Its supply pins
(VDD and VSS) are on TopMetal2. Signals use Metal1 to Metal5, so the SoC may
route over the block on TopMetal1 and TopMetal2 only.

The supply pins are horizontal TopMetal2 straps, 4 um wide, that run from
the west to the east edge of the core. Each net has a strap every 75.6 um,
and the VDD and VSS straps alternate. The SoC must join every strap at both
its west and its east end. The block's IR drop of at most 2% per rail was
judged with feeds at those ends only.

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
held with hreadyout low until the reset has ended. The retire port ignores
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
2. Load the chains in shift, with the control bits of the table above at the
   head of chain 15.
3. Lower scan_en. Each enabled controller synchronizes the fall on its
   free-running functional clock and then issues exactly the programmed
   number of pulses (one to four) at the functional frequency. Keep clk_bus
   and clk_core running.
4. Pulse tck for the TAP and dump logic if the pattern needs it.
5. Keep scan_en low for at least 75 ns, by which time the last pulse of
   either controller has ended (Chiavari-DTU block specification, section
   5.1), then raise scan_en and unload.

Crossings between the domains stay asynchronous in capture, so a pattern must
not expect a value to cross between clocks in one capture.
