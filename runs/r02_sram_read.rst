=====================================
r02 to r04: Trace SRAM read registers
=====================================

1 Cause
=======

The first placement at 32 comparators missed the clk_bus target of
-0.375 ns. Every failing endpoint was a register behind a trace SRAM data
output:

.. code-block:: text

   clk_bus      wns -0.434859  tns     -3.279  failing 45  misses -0.375
   u_trace_buf.g_bank[0].hi_q[33]  from u_hi.u_macro/A_DOUT[33]  slack -0.435

The read stage has no room for wire. Of the 7.5 ns period, the SRAM's clock
to data output takes 6.80 ns with the 5% derate, setup 0.36 ns and the
uncertainty 0.225 ns. The placer had put the registers where their loads
are, up to 616 um from their pins, and the route ran 1,629 um around the
macros, which cost 0.18 ns of wire and 0.37 ns of buffers.

2 First fix: a fence
====================

The read registers of each SRAM were fenced into a band of four rows along
its pin edge before global placement (r03). The band ran the full width of
the macro, so a register could still sit 450 to 625 um from its own pin,
and the fences upset the rest of the placement: clk_bus fell to -1.206 ns
on the AHB read path and clk_core to -0.013 ns. The fence was dropped.

3 Fix
=====

After global placement, ``flow/place.tcl`` now moves each register that a
data output drives to the first row outside the halo, in line with its pin,
and legalization packs the registers along the pin edge (r04). This covers
the 640 read registers of the eight trace SRAMs and the four FIFO SRAMs.

.. code-block:: text

   place: 640 SRAM read registers moved to their pin edges
   clk_bus      wns 0.153324  tns      0.000  failing 0  meets -0.375
   clk_core     wns 0.503859  tns      0.000  failing 0  meets -0.300

The figures before and after are in this table.

======= ============ ============= =========================
Run     WNS clk_bus  WNS clk_core  Failing clk_bus endpoints
======= ============ ============= =========================
r02     -0.435       +0.149        45
r03     -1.206       -0.013        255
r04     +0.153       +0.504        0
======= ============ ============= =========================

4 Not checked
=============

These runs have ideal clocks. The plan clocks the SRAMs 0.4 to 0.5 ns ahead
of their read registers, which is the clock tree's work and is not checked
here. A register in the first row outside the 40 um halo is 40 to 48 um from
its pin, at the edge of the 50 um that the plan allows.
