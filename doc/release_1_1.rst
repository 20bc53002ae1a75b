.. ============================================================================
.. release_1_1.rst    Release notes of the DTU block, release 1.1
.. ============================================================================

===========================
Chiavari-DTU release 1.1
===========================

1 Release
=========

Release 1.1 adds STATUS.CORE_DROPPED, which tells software that the core
side dropped records in a run, and reads version 0x02 in ID[15:8]
(Chiavari-DTU interface specification, sections 5.2 and 6). It is made by a
functional ECO on the final layout of release 1.0, which keeps the ports,
pins, outline, placement and clock tree of 1.0 and adds only the new logic,
its buffers and its wires (Chiavari-DTU block specification, section 12).
In the project it is the block ``dtu_eco1``.

The release run r59 built release 1.1 from a clean checkout of commit
9ee0a07 with an empty build folder (``make release-eco1``) and signed it off
with the sign-off command's release bars. It ended **SIGNOFF FAIL** on one
item, the ECO's own goal of at most 1,200 rerouted nets, which the layout
misses at 1,352 and which signoff/pending lists (section 5). The other 31
checks passed, the figures lay within the record of run r58, all five
planted faults were caught, and every own check passed on the same layout
(runs/r59_release.rst). Release 1.1 is therefore handed over with that
miss listed, not signed off under the release bars.

Release 1.1.1 has the same function and pins and replaces release 1.1
(Chiavari-DTU release 1.1.1). The ECO stage of later commits differs, so
release 1.1 is built again from its own commit::

    git checkout 9ee0a07
    make release-eco1     # release 1.1, block dtu_eco1, on top of 1.0

Release 1.0 stays as released. ``make`` builds its database byte for byte
from the 1.0 sources and flow, which the ECO never edits, and the ECO
starts from that database (``make release``, block dtu).

2 Contents
==========

Release 1.1 holds everything of release 1.0 (Chiavari-DTU release 1.0,
section 2) and the parts below.

=============================== ===================================================
Part                            Contents
=============================== ===================================================
``eco/dtu_eco1/``               patches of the RTL, constraints, reference model,
                                testbench and design description, the list of
                                changed registers and the fault of the new bench test
``eco/eco.mk``                  make rules of the patched copy, its synthesis and
                                the ECO stage
``eco/make_patches.py``         writes the patches from a changed copy of the tree
``flow/eco.tcl``                the ECO stage on release 1.0's final database
``signoff/dtu_eco1.toml``       sign-off configuration of the ECO block, with the
                                locked limits in ``signoff/dtu_eco1.limits.toml``
``scripts/eco_picture.py``      layout picture with the ECO's cells marked
=============================== ===================================================

The hand-off views of release 1.1 have the names and contents of 1.0's and
are made by ``make BLOCK=dtu_eco1 views`` into ``build/dtu_eco1/views``.
What changes for the SoC is given in the Chiavari-DTU integration notes,
section 9.

3 Sign-off
==========

The release rests on the runs below.

* r55 and r56, the ECO stage and three changes to it that cut the rerouted
  nets from 1,635 to 1,352 (runs/r55_eco.rst, runs/r56_eco.rst).
* r58, the sign-off command with ``--record`` on the ECO layout for every
  check but the decks, the bench's gate-level, mutant and coverage runs and
  the faults: 24 checks passed and the rerouted-nets goal was open. Its
  figures are the record of dtu_eco1 in runs/signoff.csv
  (runs/r58_record.rst).
* r59, ``make release-eco1`` in a clean checkout of commit 9ee0a07: the
  release bars, which compare the figures with the record of r58 and allow
  nothing open. SIGNOFF FAIL on the open goal alone, 31 checks passed, and
  every own check passed (runs/r59_release.rst).

The whole sign-off of release 1.0's layout after the ECO's changes to the
Makefile and checks, run r57, was stopped by the kernel out of memory in
its DRC decks, after every other check that had finished had passed. Its
own checks passed on the same layout (runs/r57_signoff.rst).
The sign-off command then ran again on release 1.0's layout for every check
but the decks and the bench's mutant, coverage and gate-level runs: all 25
passed, and every recorded figure equals release 1.0's record.
``make signoff``, which signs off both blocks in one call, was not run
whole. Runs r57, r58 and r59 cover its parts as described above.

4 Figures
=========

The figures of release 1.1 from run r59 are listed below beside those of
release 1.0 from run r54.

========================================== ================ ================
Figure                                     Release 1.0      Release 1.1
========================================== ================ ================
Setup slack, worst mode and corner         +0.061 ns        +0.033 ns
Hold slack, worst mode and corner          +0.079 ns        +0.080 ns
Insertion, clk_bus and clk_core, slow      3.026, 2.740 ns  3.026, 2.741 ns
Skew, clk_bus and clk_core, slow           0.565, 0.149 ns  0.563, 0.149 ns
Trace SRAM lead                            0.416-0.469 ns   0.417-0.469 ns
Clock-path slew, slow                      0.171 ns         0.171 ns
Register clock-pin slew, typical           0.083 ns         0.083 ns
Static IR drop, worst rail                 0.199%           0.198%
Power                                      42.90 mW         42.10 mW
Synthesized cells                          94,065           93,714
Scan flops and chain lengths               18,111, 1,132-3  18,124, 1,133-5
Timing exceptions                          29               31
Coverage, lines and branches               99.4%, 95.7%     99.45%, 95.81%
Mutants, all and control                   29/30, 20/20     30/30, 20/20
Trace throughput, halt latency             17.07 Gb/s, 3    17.07 Gb/s, 3
========================================== ================ ================

The ECO added 645 cells, 416 gates of the new cones (33 more are shared
with release 1.0), 13 registers, 59 buffers that keep new wire off release 1.0's
nets, 156 repair cells and one clock leaf buffer, and removed 94. No cell of
release 1.0 moved or changed size. The two new exceptions are the bound and
hold cut of the dropped-record count's synchronizer. The power of the two
releases comes from different bench workloads, since the patched bench
reads more registers in its workload run.

5 Open points
=============

The open points of release 1.0 stand (Chiavari-DTU release 1.0, section 6).
Release 1.1 adds the ones below.

* The ECO rerouted 1,352 nets against its own goal of at most 1,200, set
  before the first ECO run. Three changes of the ECO stage brought it down
  from 1,635 (run r56). The rest is 645 new nets, 94 removed, 303 with
  changed pins and 312 neighbours that the detailed router moved beside the
  new wiring. Only routing the ECO's nets with every other wire held would
  leave those neighbours alone. The item is listed in signoff/pending, so
  the release run cannot end SIGNOFF PASS.
* A refused marker counted as a drop, a change made by hand to the RTL to
  probe the bench, is not caught. It would only show in a run that starts
  within two clk_core edges of a refused marker while markers fill the
  FIFO, and no test of the bench produces that.
* A drop whose clk_core edge coincides with clk_bus edge W-1, or with a
  clk_bus edge that it is counted from, is specified but not simulated.
  The bench keeps its timed drops at least 0.375 ns from such edges, and
  points of its run-start sweep whose two possible counting edges straddle
  W-1 are not judged.
* The equivalence check ends without a proof, not with a counterexample, on
  a swapped gate of the ECO's cones that feeds a register with a reset,
  because the job names no reset. The check fails either way, and the
  fault entry expects that message.
