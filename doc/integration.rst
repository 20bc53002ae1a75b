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

The pins are grouped by side as listed below. The exact coordinates are in
the block's LEF.

====== ==================================================== =========================================
Side   Pins                                                 Order
====== ==================================================== =========================================
South  wb_data[1023:0], wb_valid[15:0]                      bit-interleaved: for bit b from 0 to 63,
                                                            wb_data[64g+b] for g from 0 to 15
West   core_ret_*, core_halt_req, clk_core, rst_core_n      retire port, then halt, clock and reset
North  ahb_*, evt_*, tap_*, tck, dump_*, scan_*,            between the FIFO and the trace buffer
       clk_bus, rst_bus_n, scan_clk
====== ==================================================== =========================================

The watch bus must be routed to the south edge with each group's bit b next to
the other groups' bit b. This keeps every bit slice of the comparator array
local to its 16 pins.

3 Clocks
========

The four clocks are asynchronous to each other. The targets that the SoC's
trees are built against are listed below.

========== ========= ==================================================================
Clock      Period    Insertion delay from the pin to the registers and SRAM clock pins
========== ========= ==================================================================
clk_bus    7.5 ns    3.0 ns (within 0.15 ns), matched to the fabric tree
clk_core   6.0 ns    2.7 ns (within 0.15 ns), matched to the CPU tree
tck        50 ns     not balanced to any SoC tree
scan_clk   40 ns     shift only
========== ========= ==================================================================

Each functional clock passes through the block's own clock controller ahead of
its tree. The insertion delay includes the controller's gate and mux. Skew
within each domain is at most 0.6 ns.

4 Resets
========

rst_bus_n, rst_core_n and tap_trst_n are active low and may be asserted
asynchronously. Each must be held low for at least 120 ns with clk_bus and
clk_core running (tap_trst_n for at least 100 ns). At power-on all three are
asserted together. Each domain may be reset alone. The trace buffer keeps its
contents through every reset, so software can read a trace after an SoC reset
of the bus domain. An AHB transfer to the DTU during its bus reset is held
with hreadyout low until the reset has ended. The retire port ignores beats
until the second clk_core edge after rst_core_n rises.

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
1149.1 in this, because TDO changes on the rising edge. The outside budget of
each ``tap_*`` and ``dump_*`` pin is 25 ns.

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

The tester must keep the following protocol.

1. Hold scan_clk and tck low whenever scan_en changes.
2. Load the chains in shift. Chain 15 starts with the six control bits of the
   two clock controllers, three for controller A (clk_bus) followed by three
   for controller B (clk_core). Each set holds a capture enable in its first
   bit and the number of pulses minus one in the next two.
3. Lower scan_en. Each enabled controller synchronizes the fall on its
   free-running functional clock and then issues exactly the programmed
   number of pulses (one to four) at the functional frequency. Keep clk_bus
   and clk_core running.
4. Pulse tck for the TAP and dump logic if the pattern needs it.
5. Wait until the pulses are done (at least 8 functional cycles), then raise
   scan_en and unload.

Crossings between the domains stay asynchronous in capture, so a pattern must
not expect a value to cross between clocks in one capture.
