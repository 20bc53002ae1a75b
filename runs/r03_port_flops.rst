=============================================
r05 to r07: Port flops and the select network
=============================================

1 Cause
=======

Once timing met, the global route of the placed design at 32 comparators
showed heavy overflow in the middle of the south band, where the watch bus
fans out to the comparators. The congestion report named mainly the nets of
``u_wb_in.sample_data`` and ``g_cmp[*].u_cmp.stage1_value``. The select
registers of one bit lay spread over the whole width, wherever their
comparator sat:

.. code-block:: text

   bit  0  stage1_value x mean 1488 um, spread 410 um, capture flop at   79 um
   bit 63  stage1_value x mean 1428 um, spread 435 um, capture flop at 2537 um

So each comparator gathered in one place and all 1,024 watch-bus bits were
carried across the band to it, not held in bit slices as the floorplan
intends.

2 Trials
========

Three ways of holding the slices were placed and routed globally:

* The watch-bus capture flops fixed at the south edge, two columns and eight
  rows for each run of 16 pins (r05).
* In addition, the select register of each comparator bit fixed in its bit
  slice, in a strip of rows of its comparator.
* In addition, the four configuration bits of each comparator bit fixed
  beside it.

The two slice trials made the congestion worse: the global route's summary
went from 10% of the die over capacity to 12% with the select registers
fixed and 28% with the configuration bits fixed (excerpts in
``tools/log_excerpts.rst``). The comparator computes all eight byte
compares and their combination in one stage into ``stage2_match``, so its
whole compare cone gathers around that single register, and any bit held in
a slice only adds a wire across the band.

The capture flops alone were then compared with free capture flops (r06)
and with fixed retire-port flops only (r07).

======= ===================================== ========== ========= =============
Run     Fixed before global placement         Overflow   WNS bus   WNS core
======= ===================================== ========== ========= =============
r05     south capture flops, west port flops  96,646     +0.153    +0.552
r06     none                                  82,049     +0.151    +0.917
r07     west port flops                       86,296     0.000     +0.759
======= ===================================== ========== ========= =============

3 Decision
==========

The flow fixes the 69 retire-port and halt flops at their west pins, which
protects the 1.92 ns that the retire port leaves inside the block, and
leaves the watch-bus capture flops to the placer. The bit-slice layout of
the plan needs the per-byte compare flags registered as in stage B2 of the
plan, so that each byte's compare cells can stay in their slices and only
five flags a byte cross the band. The RTL does not register them at
present.

4 Not checked
=============

The differences between r05 to r07 are of the order of the change between
two placer draws. None of these layouts was routed in detail.
