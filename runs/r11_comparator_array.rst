===========================================
r11 to r24: Comparator array and routing
===========================================

1 Cause
=======

At 32 comparators the global route of the placed design (r10) ended 44,082
tracks over capacity, mostly on the horizontal layers in the south band east
of the centre:

.. code-block:: text

   Metal2   overflow     7198  gcells over capacity  3.08%
   Metal3   overflow    17809  gcells over capacity  7.11%
   Metal4   overflow     7090  gcells over capacity  3.95%
   Metal5   overflow    11985  gcells over capacity  5.83%

The placement held no bit slice. A select register sat a median of 663 um
from the slice of its bit, a configuration bit 692 um, and a capture flop
361 um from its pin. The 16:1 select gates of many comparators were packed
into one block east of the centre, and each comparator's compare logic into
a column of its own, so the select outputs crossed the band. Counted by net
bounding boxes below 1,100 um, they made 1.9 m of the 6.6 m of horizontal
wire. Three faults lay behind this.

* Global placement was called with ``-skip_io``. With that option it runs
  without its timing and routability modes, and the logs of r01 to r10 show
  no timing or routing estimate during placement. The floorplan places every
  port, so the option served no purpose.
* Nothing held the logic of a bit in its slice. Each comparator's compare
  cone reads all 64 bits into one register and pulls its select gates
  together.
* The configuration read-back joined the low and high word of each field
  (VALUE_LO and VALUE_HI bit k, and so on) in one gate. Those bits belong to
  bits k and k+32 of the value, which lie 1,300 um apart in a slice layout.
  With the configuration bits in their slices (r12), 4 such joins for each
  comparator and bit put 4,096 wires across the middle of the band, against
  about 3,300 horizontal tracks in 1,000 um of height after the layer
  adjustments.

The third fault also explains the trials of ``r03_port_flops.rst``: fixing
configuration bits in their slices made the congestion worse because every
field's two words met in one gate across the band.

2 Fixes
=======

The changes kept are listed in the order in which they were tested, each with
the runs that compare it.

===================================================== ======================== =========== ========================
Change                                                File                     Runs        Overflow
===================================================== ======================== =========== ========================
Global placement without ``-skip_io``                 ``flow/place.tcl``       r10, r15    44,082 to 1,405
Read-back gathered by half word and joined last       ``rtl/dtu_bus_cmp.sv``   r17, r18    200,428 to 91
Comparator registers fixed in their slices            ``flow/place.tcl``       r15, r18    1,405 to 91
Trace columns 80 um apart, no longer 40 um            ``flow/floorplan.tcl``   r18, r19    91 to 4
Read registers also found behind inverters            ``flow/place.tcl``       r19, r20    4 to 13, WNS bus met
Routability aimed at 0.9 of capacity                  ``flow/place.tcl``       r20, r21    13 to 3
Core margin of 20 um, no longer 10 um                 ``flow/settings.tcl``    r21, r22    3 to 0
===================================================== ======================== =========== ========================

Before global placement, comparator c gets a strip of 9 rows above 12 rows
for the capture flops, and its registers of bit b (select, value, mask, low,
high and traced value, 12,288 in all) are fixed in slice b, one a row. The
select and compare gates are free, so they settle between their registers.
The registers are released after global placement, so that legalization and
repairs can move and size them (r24 against r23: the same overflow, clk_core
+0.742 against +0.880 ns). A select gate now lies a median of 42 um from the
centre of its slice, where r10 had 888 um, and the horizontal wire below
1,160 um, counted the same way, fell from 6.9 m to 4.5 m.

The read-back change only moves the point where the two halves of the word
meet. The comparator ORs the selected low words and the selected high words
separately and joins them at its output, so no gate takes one bit of each
half. It needs no attribute: the same text with kept nets gave 0, 1 and 2
tracks over three placer draws (r22), without them 0, 0 and 0 (r23).

The remaining overflow of r18 sat in the vertical corridors around the trace
buffer, and in other draws beside the FIFO. The write data and addresses of the upper trace channel
passed between the two trace columns, which stood only a halo apart, and the
wires into the FIFO gaps and the east trace channels ran in the 10 um of core
margin beside the macros, which stand on the core edge.

With the timing modes on, global placement put an inverter pair on some SRAM
read data nets, and the search for the read registers stopped at the first
inverter. One register of bank 3 stayed 1.8 mm from its pin (r19):

.. code-block:: text

   clk_bus      wns   -0.636  tns    -0.950  failing     6  hold   -0.293  misses -0.375

The search now walks through inverters as well as buffers.

3 Trials not kept
=================

The trials in this table were placed and routed globally and then dropped.

============================================== =========================== =========================================
Trial                                          Overflow                    Reason
============================================== =========================== =========================================
Byte flags registered at B2 (r11, r16)         22,374 and 1,197            No gain in routing (1,197 against 1,405,
                                                                           and 65 against 91 with the array), 1,312
                                                                           more flops, die 6.48 to 6.64 mm2, and the
                                                                           B3 traced-value path fell to -0.110 ns
All registers fixed, old read-back (r12, r17)  593,305 and 200,428         Read-back joins across the band, section 1
Slices of bits b and b+32 side by side (r13)   62,551                      The select gates took the jog from pin
                                                                           slice to array slice, clk_bus -1.538 ns
North channel of 280 um                        25, 20 and 6                Worse than 240 um (0, 1 and 2)
Trace columns 40 um apart, north channel 280   49, 22 and 13               Worse than 80 um (25, 20 and 6)
Routability aimed at 1.0 of capacity           9, 22 and 2                 Worse than 0.9 (0, 1 and 2)
Comparator strips of 8 rows                    1                           Worse than 9 rows
============================================== =========================== =========================================

Runs r11 to r14 were still placed with ``-skip_io``. The byte flags of
section 2.1 of the Chiavari-DTU implementation plan are therefore still not
registered. The per-byte compare cells stay in their
slices without them, because the slice layout comes from the fixed registers
and not from the pipeline.

4 Figures
=========

The overflow of each layer and the slow-corner WNS of the main runs are
given below. Draws 2 and 3 used seeds 2 and 3 of global placement, set by
hand for these trials.

====== ========== ======= ======= ======= ======= ======== ======== =========
Run    Draw       Metal2  Metal3  Metal4  Metal5  WNS bus  WNS core Die (mm2)
====== ========== ======= ======= ======= ======= ======== ======== =========
r10    1          7,198   17,809  7,090   11,985  +0.155   +0.803   6.48
r15    1          1,281   31      76      17      +0.164   +1.111   6.48
r18    1          82      3       6       0       +0.164   +0.746   6.49
r21    1          3       0       0       0       +0.160   +0.861   6.48
r22    1, 2, 3    0, 0, 1 0, 0, 0 0, 1, 1 0, 0, 0 +0.153   +0.844   6.59
r23    1, 2, 3    0, 0, 0 0, 0, 0 0, 0, 0 0, 0, 0 +0.161   +0.880   6.59
r24    1          0       0       0       0       +0.159   +0.742   6.59
====== ========== ======= ======= ======= ======= ======== ======== =========

The timing of r22 and r23 is that of draw 1. The other draws of r23 gave
+0.159 and +0.159 ns on clk_bus and +0.904 and +0.670 ns on clk_core. The
report of r24 reads:

.. code-block:: text

   clk_bus      wns    0.159  tns     0.000  failing     0  hold   -0.437  meets -0.375
   clk_core     wns    0.742  tns     0.000  failing     0  hold   -0.596  meets -0.300
   total    overflow        0

The wider trace column gap and core margin make the die 2,712.48 x
2,430.54 um (6.59 mm2) at a starting utilization of 0.5499. The placed
utilization is 0.5678, and ``make check-floorplan`` passes every check.

5 Function
==========

The read-back change passes the lint with all warnings on. The synthesized
netlist of the new RTL was proved equivalent to the RTL before the change
(the equivalence check named in ``tools/README.rst``, with scan held off),
and ``make equiv`` proves the placed netlist of r24 equivalent to the new
RTL. The same check against a reference with one read-back word swapped gave
no pass.

6 Not checked
=============

No run was routed in detail, and the overflow is that of the global route
after placement. The margin is small: in other draws the flow with kept
read-back nets left one or two tracks over capacity at the mouths of the
lower trace channel. The clock tree is not built, so hold and the SRAM clock
lead are open. The top-level testbench was not run on the changed RTL. The
slice layout, the column gap and the core margin are not yet described in
the specification documents.
