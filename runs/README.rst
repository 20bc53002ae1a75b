=================
Chiavari-DTU runs
=================

Every run up to r24 is the full block on IHP SG13G2 at the slow corner
(slow_1p08V_125C) with ideal clocks, scan flops, clock gates, 5% derates and
the setup uncertainty of the specification. The clock tree runs r25 to r39
and the routing runs from r40 on are described at the end of this page.

1 Figures
=========

Overflow is the usage above capacity summed over the gcells of the signal
layers Metal2 to Metal5, in tracks, from a global route of the placed design
(``reports/place_overflow.rpt``). Hold is the worst hold slack with ideal
clocks, before any hold repair, and is given where it was taken.

2 Table
=======

The table lists the runs in the order in which they were made.

=== ========== ============ ======= ======== ======== ====== ========= ========== ============ =================================
Run N_BUS_CMP  Stage        WNS bus WNS core TNS bus  Hold   Overflow  DRC        Die (mm2)    Record
=== ========== ============ ======= ======== ======== ====== ========= ========== ============ =================================
r01 24, 28, 32 synthesis    n/a     n/a      n/a      n/a    n/a       n/a        5.77 to 6.48 r01_sizing
r02 32         placement    -0.435  +0.149   -3.279   n/a    not taken not routed 6.48         r02_sram_read
r03 32         placement    -1.206  -0.013   -64.558  n/a    not taken not routed 6.48         r02_sram_read
r04 32         placement    +0.153  +0.504   0.000    n/a    not taken not routed 6.48         r02_sram_read
r05 32         placement    +0.153  +0.552   0.000    n/a    96,646    not routed 6.48         r03_port_flops
r06 32         placement    +0.151  +0.917   0.000    n/a    82,049    not routed 6.48         r03_port_flops
r07 32         placement    0.000   +0.759   0.000    n/a    86,296    not routed 6.48         r03_port_flops
r08 24         placement    +0.159  +0.619   0.000    -0.603 21,385    not routed 5.77         r01_sizing, r08_power_grid
r09 28         placement    +0.153  +0.740   0.000    n/a    46,205    not routed 6.11         r01_sizing
r10 32         placement    +0.155  +0.803   0.000    n/a    44,082    not routed 6.48         r01_sizing
r11 32         placement    -0.110  +0.747   -0.289   -0.524 22,374    not routed 6.64         r11_comparator_array
r12 32         placement    +0.160  +0.534   0.000    -0.523 593,305   not routed 6.64         r11_comparator_array
r13 32         placement    -1.538  +0.249   -138.118 -0.526 62,551    not routed 6.64         r11_comparator_array
r14 32         placement    +0.156  +0.561   0.000    -0.580 50,229    not routed 6.65         r11_comparator_array
r15 32         placement    +0.164  +1.111   0.000    -0.466 1,405     not routed 6.48         r11_comparator_array
r16 32         placement    -0.078  +0.594   -0.270   -0.622 1,197     not routed 6.64         r11_comparator_array
r17 32         placement    +0.150  +0.474   0.000    -0.483 200,428   not routed 6.48         r11_comparator_array
r18 32         placement    +0.164  +0.746   0.000    -0.477 91        not routed 6.49         r11_comparator_array
r19 32         placement    -0.636  +0.387   -0.950   -0.293 4         not routed 6.48         r11_comparator_array
r20 32         placement    +0.157  +0.766   0.000    -0.365 13        not routed 6.48         r11_comparator_array
r21 32         placement    +0.160  +0.861   0.000    -0.364 3         not routed 6.48         r11_comparator_array
r22 32         placement    +0.153  +0.844   0.000    -0.455 0         not routed 6.59         r11_comparator_array
r23 32         placement    +0.161  +0.880   0.000    -0.437 0         not routed 6.59         r11_comparator_array
r24 32         placement    +0.159  +0.742   0.000    -0.437 0         not routed 6.59         r11_comparator_array
r25 32         clock tree   n/a     n/a      n/a      n/a    not taken not routed 6.48         r25_clock_trees
r26 32         clock tree   +0.101  +0.731   0.000    +0.100 not taken not routed 6.48         r25_clock_trees
r27 32         clock tree   +0.030  +0.711   0.000    +0.100 not taken not routed 6.48         r25_clock_trees
r28 32         clock tree   +0.120  +0.826   0.000    +0.100 not taken not routed 6.48         r25_clock_trees
r29 32         clock tree   +0.092  +0.822   0.000    +0.100 not taken not routed 6.48         r29_clock_slew
r30 32         clock tree   +0.161  +0.781   0.000    +0.100 not taken not routed 6.48         r29_clock_slew
r31 32         clock tree   -0.430  +0.054   -5.382   +0.101 not taken not routed 6.48         r29_clock_slew
r32 32         clock tree   +0.178  +0.723   0.000    +0.100 not taken not routed 6.48         r29_clock_slew
r33 32         clock tree   +0.145  +0.746   0.000    +0.100 not taken not routed 6.48         r33_sram_lead
r34 32         clock tree   +0.183  +0.713   0.000    +0.100 not taken not routed 6.48         r33_sram_lead
r35 32         clock tree   +0.275  +0.755   0.000    +0.100 not taken not routed 6.59         r33_sram_lead
r36 32         clock tree   +0.290  +0.807   0.000    +0.100 not taken not routed 6.59         r33_sram_lead
r37 32         clock tree   +0.199  +0.406   0.000    +0.101 not taken not routed 6.59         r33_sram_lead
r38 32         clock tree   +0.267  +0.191   0.000    +0.101 not taken not routed 6.59         r33_sram_lead
r39 32         clock tree   +0.285  +0.488   0.000    +0.100 not taken not routed 6.59         r33_sram_lead
r40 32         global route +0.454  +0.568   0.000    +0.103 51        not routed 6.48         r40_global_route
r41 32         routing      +0.005  +0.784   0.000    -0.001 3         0          6.48         r40_global_route, r42_route_modes
r42 32         routing      +0.103  +0.400   0.000    +0.100 5         0          6.48         r42_route_modes
r43 32         routing      +0.073  +0.298   0.000    +0.100 14        0          6.59         r42_route_modes
r44 32         routing      +0.419  +0.412   0.000    +0.100 15        0          6.59         r42_route_modes
r45 32         routing      +0.438  +0.554   0.000    +0.099 24        0          6.59         r42_route_modes
r46 32         routing      +0.527  +0.636   0.000    +0.100 13        0          6.59         r42_route_modes
r47 32         sign-off     met     met      0.000    met    13        unfinished 6.59         r47_signoff
r48 32         sign-off     +0.493  +0.444   0.000    +0.100 26        0          6.59         r48_signoff
r49 32         sign-off     +0.495  +0.832   0.000    +0.100 80        0          6.59         r49_signoff
r50 32         sign-off     +0.474  +0.683   0.000    +0.100 68        0          6.59         r50_signoff
r51 32         sign-off     +0.492  +0.550   0.000    +0.100 43        0          6.59         r51_signoff
r52 32         sign-off     +0.483  +0.550   0.000    +0.100 43        0          6.59         r52_signoff
r53 32         release      +0.483  +0.550   0.000    +0.100 43        0          6.59         r53_release
r54 32         release      +0.483  +0.550   0.000    +0.100 43        0          6.59         r54_release
r55 32         ECO          +0.463  +0.554   0.000    +0.080 1         0          6.59         r55_eco
r56 32         ECO          +0.433  +0.558   0.000    +0.080 1         0          6.59         r56_eco
r57 32         sign-off     +0.483  +0.550   0.000    +0.100 43        unfinished 6.59         r57_signoff
r58 32         sign-off     +0.433  +0.558   0.000    +0.080 1         0          6.59         r58_record
r59 32         release      +0.433  +0.558   0.000    +0.080 1         0          6.59         r59_release
r60 32         ECO          +0.483  +0.562   0.000    +0.079 0         0          6.59         r60_eco
r61 32         ECO          +0.483  +0.562   0.000    +0.079 0         0          6.59         r61_eco
r62 32         sign-off     +0.483  +0.550   0.000    +0.100 43        0          6.59         r62_signoff
r63 32         sign-off     +0.483  +0.550   0.000    +0.100 43        0          6.59         r63_signoff
r64 32         release      +0.483  +0.562   0.000    +0.079 0         0          6.59         r64_release
r65 32         layout       +0.465  +0.649   0.000    +0.100 17        0          6.59         r65_layout
r66 32         sign-off     +0.465  +0.649   0.000    +0.100 17        0          6.59         r66_signoff
r67 32         sign-off     +0.454  +0.387   0.000    +0.081 23        0          6.59         r67_signoff
r68 32         CI           +0.454  +0.387   0.000    +0.081 23        0          6.59         r68_ci
r69 32         faults       n/a     n/a      n/a      n/a    n/a       n/a        6.59         r69_faults
r70 32         CI           +0.454  +0.387   0.000    +0.081 23        0          6.59         r70_ci
r71 32         sign-off     +0.454  +0.387   0.000    +0.081 23        0          6.59         r71_signoff
r72 32         CI           +0.454  +0.387   0.000    +0.081 23        0          6.59         r72_ci
r73 32         CI           +0.454  +0.387   0.000    +0.081 23        0          6.59         r73_ci
r74 32         clock rpt    n/a     n/a      n/a      n/a    n/a       n/a        6.59         r74_clock_vias
r75 32         sign-off     +0.421  +0.383   0.000    +0.046 23        0          6.59         r75_signoff
r76 32         layout       +0.421  +0.383   0.000    +0.046 23        0          6.59         r75_signoff
r77 32         sign-off     +0.421  +0.383   0.000    +0.046 23        0          6.59         r77_signoff
r78 32         CI           +0.421  +0.383   0.000    +0.046 23        0          6.59         r78_ci
=== ========== ============ ======= ======== ======== ====== ========= ========== ============ =================================

Runs r02 to r07 were made before the crossing constraints existed, with a
set_max_delay of 6.0 ns between each pair of functional clocks in their
place. Runs r08 to r24 use ``constraints/func.sdc`` as it stands.

The placement target is a WNS of -0.375 ns or better on clk_bus and
-0.300 ns or better on clk_core. Every run from r04 on meets it but r13 and
r19, two trials of ``r11_comparator_array.rst``. Run r24 is the present flow,
built in ``build/dtu``, and the first at 32 comparators without overflow.
The worst hold slack of r08 (-0.603 ns) is at the data inputs of the trace
SRAMs, whose hold time at the slow corner is about 0.94 ns. Hold is
repaired after the clock tree, which is not built yet.

Runs r25 to r39 build the clock trees (``flow/cts.tcl``) on a copy of a
placed design. They propagate the clocks and repair setup and hold at the
slow and fast corners in the functional mode, and their hold figure is the
worst of both corners after that repair. r25 is the tree builder alone,
without repair. Runs r25 to r34 use the placement of r10, r35 and r36 the
placement flow of r24, and r37 to r39 the present RTL and placement. Their
insertion, skew, SRAM lead and slew figures come from
``scripts/clock_report.tcl`` and are given in the records.

Runs r40 to r46 go through the routing stage. They have built clock trees
and time the slow corner for setup and the fast corner (fast_1p32V_m40C)
for hold, and from r41 on they use parasitics extracted from the routed
wires. r40 and r41 time the functional mode alone, and the later runs the
worst of the three modes. Hold is taken after the repairs that each run
had. Overflow is counted
against the routing stage's own capacity cuts
(``reports/global_overflow.rpt``), and DRC is the router's count on the
final wires. Runs r40 to r42 route the placement then in the flow, and r43
to r46 the whole flow from the RTL.

Runs r47 to r52 are whole sign-off runs on the final layout of a commit,
each in a clean checkout. Their WNS and hold are the routing stage's worst
over the three modes (``reports/route_timing.rpt``), and the DRC column
gives the router's count. The sign-off command's own worst slack is in each
record; for r52 it was +0.061 ns setup and +0.079 ns hold. The kit's DRC
decks did not finish in r47, found no violation in r48 and r50 to r52, and
were stopped in r49. Run r52, of commit 5c3286e, built its layout from an
empty build folder, and it is the present layout.

Runs r53 and later are release sign-off runs (``make release``), each in a
clean checkout with an empty build folder. They rebuild the layout of r52
byte for byte, so their routing figures are r52's, and their DRC runs the
kit's main rules only. Run r53 failed on one planted fault, whose damage
was too weak for the new layout (r53_release). Run r54, of commit 8163e92,
is the release run of release 1.0 and ended SIGNOFF PASS (r54_release).

Runs r55 and r56 are runs of the ECO stage of release 1.1
(``flow/eco.tcl``) on release 1.0's final database. Their WNS and hold are
the stage's own worst after extraction over the three modes, and their
overflow is the incremental global route's. Run r56 holds three changes to
the stage, judged one after the other, and its row gives the last. Run r57
signed off release 1.0's layout after the ECO's changes to the Makefile,
and was stopped in its DRC decks (r57_signoff). Run r58 recorded the
sign-off figures of the ECO layout of r56 (r58_record). Run r59, of commit
9ee0a07, is the release run of release 1.1 (``make release-eco1``). It
rebuilt both layouts byte for byte and ended SIGNOFF FAIL on the open goal
of rerouted nets alone (r59_release).

Runs r60 and r61 are runs of the ECO stage of release 1.1.1, which patches
the design at its points of change (doc/plan.rst, section 13). Their WNS and
hold are again the stage's own worst after extraction, and their overflow
the incremental global route's. Run r60 routes every net free, and run r61
routes the ECO's nets with the other wires held. Both records give the
sign-off command's slack at the three rectified pins before and after.

Run r62, of commit 8277f49, is the whole ``make signoff`` of both blocks in
a clean checkout with an empty build folder. Its row gives release 1.0's
layout, which it rebuilt byte for byte and signed off with every own check.
It rebuilt the ECO layout of r61 byte for byte too, and was stopped at the
end of the session in the ECO block's DRC decks (r62_signoff).

Run r63, of commit 5f8046e, is the same whole ``make signoff``, started at
the beginning of a session. Its row again gives release 1.0's layout, which
it rebuilt byte for byte and signed off with every own check and its record
unchanged. It rebuilt the ECO layout of r61 byte for byte, signed it off with
the kit's extra DRC rules and every own check, and recorded its figures in
runs/signoff.csv (commit c37bcee). Both blocks ended SIGNOFF PASS
(r63_signoff).

Run r64, of commit e4cf24f, is the release run of release 1.1.1 (``make
release-eco1``) in a clean clone with an empty build folder. Its row gives
the ECO layout, which it rebuilt byte for byte from that of r61, so its
figures are r61's. It ended SIGNOFF PASS under the release bars, with the
figures equal to the record that r63 wrote and six of six planted faults
caught, and every own check passed (r64_release).

Run r65 is the layout of release 1.2, made again from synthesis from the
sources that hold release 1.1's changes and the two RTL repairs. Its WNS and
hold are the routing stage's own worst after extraction, and its overflow
the global route's. The first layout missed the clock-path slew limit at the
root of the clk_bus tree, and the routing stage was run again with the
clock trim's new buffer step (r65_layout).

Run r66, of commit d4b07be, is the whole ``make signoff`` of release 1.2 on
the layout of r65 (r66_signoff).

Run r67, of commit cd912e3, is the whole ``make signoff`` of release 1.3 in
a clean clone with an empty build folder, from synthesis on. Its WNS and
hold are the routing stage's own worst after extraction, and its overflow
the global route's. It ended SIGNOFF FAIL on one planted fault of the TAP
capture check, with every other check and every own check passed
(r67_signoff).

Runs r68 and r70 are ``make ci`` in clean clones of commits e9ffc5b and
e00b8d7. Both rebuilt r67's layout byte for byte, so their rows give r67's
figures (r68_ci, r70_ci). Run r69 is the sign-off command's faults check
alone at commit e00b8d7 on that layout (r69_faults).

Run r71, of commit 4a510d7, is the whole ``make signoff`` of release 1.3 in
a clean clone with an empty build folder, with the TAP capture check of 22
cases. It rebuilt r67's layout byte for byte and ended SIGNOFF PASS, with
every own check passed (r71_signoff). Runs r72 and r73 are ``make ci`` in
clean clones with empty build folders of the same commit and of commit
9612475, which adds only documents and run records; both rebuilt r71's
layout byte for byte (r72_ci, r73_ci).

Run r74 is the clock report of r71's layout with parasitics that price each
via cut at the technology LEF's 20 ohm, as sign-off's extraction does,
where the flow had priced it at 0.002 ohm. It fails with two clock pins at
0.194 ns, over the clock-path limit of 0.175 ns, and a clk_bus skew of
0.610 ns (r74_clock_vias). Run r75, of commit 602cc88, is the whole ``make
signoff`` of release 1.3.1 in the working checkout, whose flow extracts
with those via values and repeats long clock wires in the clock trim; it
ended SIGNOFF PASS with every own check passed. Run r76 rebuilt r75's
layout byte for byte with ``make finish`` in a clean clone of the same
commit (r75_signoff, section 5). The hold figures of r75 and r76 are the
flow's worst over its scenes, with all corners loaded; sign-off's was
+0.078 ns.

Run r77 is the whole ``make signoff`` of release 1.3.1 in a clean clone of
commit 602cc88 with an empty build folder. It rebuilt r75's layout byte for
byte and ended SIGNOFF PASS with every own check passed (r77_signoff). Run
r78 is ``make ci`` in a clean clone of commit 0d07034, which adds only
documents and run records; it passed and rebuilt the same layout (r78_ci).
