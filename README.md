# Chiavari-DTU

The debug trigger and trace unit of an automotive gateway SoC, implemented on
IHP SG13G2 as one flat block, `dtu`, from SystemVerilog to layout. It watches
the fabric's 1,024-bit watch bus with 32 bus comparators and the CPU retire
port with eight core comparators, runs an eight-state trigger sequencer, and
writes one 128-bit record per 7.5 ns bus cycle into a 2,048-record trace
buffer of eight SRAMs. A 256-record dual-clock FIFO of four two-port SRAMs
carries core records. On the trigger it can halt the CPU and ask the SoC to
stop its clocks, after which the TAP shifts the stopped chains out through
the dump port.

![Routed layout](doc/layout.png)

The picture is made by `make picture` (scripts/layout_picture.tcl) from the
final layout of release 1.0 (run r52, commit 5c3286e).

![ECO layout of release 1.1](doc/layout_eco1.png)

The ECO layout of release 1.1 with the cells that the ECO added (red) and
removed (blue), made by `make BLOCK=dtu_eco1 picture`
(scripts/eco_picture.py) from the layout of run r56 (commit f1cc91a), which
the release run r59 rebuilt byte for byte.

## Status

### Release 1.1

**Release 1.1, not signed off: one own goal missed.** Release 1.1 adds
STATUS.CORE_DROPPED and version 0x02 in ID[15:8] by a functional ECO on
release 1.0's final database (block `dtu_eco1`, doc/plan.rst section 12).
The release run r59, `make release-eco1` in a clean checkout of commit
9ee0a07 with an empty build folder, ended **SIGNOFF FAIL** on one item that
`signoff/pending` lists: the ECO's own goal of at most 1,200 rerouted nets,
set before the first ECO run, is missed at 1,352 (runs/r59_release.rst).
The other 31 checks passed under the release bars, the figures lay within
the record of run r58, all five planted faults were caught, the stricter
antenna check found no marker, and every own check passed on the same
layout. doc/release_1_1.rst lists what release 1.1 contains, its figures
and its open points, and doc/integration.rst section 9 what changes for the
SoC (the new status bit and version, nothing at the pins).

Closed for release 1.1:

* The specification states CORE_DROPPED, the dropped-record count, their
  reset outcomes, the outcome of a drop while a run starts, and the version
  of each release (doc/interface.rst, sections 3.2, 5.2, 6 and 9).
* The change is kept as patches in `eco/dtu_eco1/`. Make copies the sources
  into the build folder, applies the patches and runs the copy's own
  synthesis script, so no source or script of release 1.0 is edited and
  `make` still builds 1.0 byte for byte (run r59 rebuilt its final DEF).
* The ECO stage (`flow/eco.tcl`) copies the fan-in cones of the 13 new and
  3 changed registers into 1.0's final database, removes 94 dead cells,
  places the new cells with every 1.0 cell locked, clocks the new registers
  from their own ungated roots (one clk_core leaf buffer added), links them
  into chains of their own domain within two flops of each other, repairs
  with 1.0 cells locked and routes incrementally, with no router or antenna
  violation. No 1.0 cell moved or changed size.
* The patched bench covers the review's E1 to E4 (doc/design_review.rst,
  section 4), reaches 99.45% of lines and 95.81% of branches, catches 30 of
  30 mutants and 20 of 20 in control logic, and fails on the planted fault
  of a run start that leaves CORE_DROPPED set.
* Since run r59 the bench judges every point of its run-start sweeps. The
  last record of each burst meets outstanding drops, so its drop is counted
  at one known clk_core edge. A second sweep fills the FIFO with markers,
  and the bench fails on a planted fault that counts a refused marker as a
  drop. The specification now lets a drop counted at edge W-1 of a run
  start belong to either run.
* CI runs the ECO block's lock, patched bench, ECO stage through detailed
  routing, route check and the crossing and frozen checks.
* The floorplan check now runs in the layout tool and reads routed layouts.
  The clock-tree measurement stays in openroad, whose arrivals match the
  release records while the layout tool's read up to 4 ps earlier
  (tools/README.rst).

Open for release 1.1:

* Rerouted nets: 1,352 against the goal of 1,200 (signoff/pending). Three
  changes of the ECO stage brought it down from 1,635 (runs r55 and r56).
  Of the rest, 645 are new nets and 312 neighbours that the detailed router
  moved beside the new wiring. Only routing the ECO's nets with every other
  wire held would leave those in place, and that was not built.
* A drop whose clk_core edge coincides with a clk_bus edge that the
  specification counts from is not simulated. The bench accepts either
  outcome at edge W-1 of a run start, but no sweep point has landed on it.
* The marker sweep catches the refused-marker fault only where a refusal
  follows the last drop by one or two clk_core edges. That depends on the
  phase of the clocks. The fault was caught with each of the seeds 1 to 12
  of that test.
* The equivalence fault on the ECO's cones ends without a proof rather than
  with a counterexample, because the equivalence job names no reset. The
  check fails either way.
* The whole sign-off of release 1.0's layout after the changes for 1.1 (run
  r57) was stopped out of memory in its DRC decks. A run of every check but
  the decks and the bench's mutant, coverage and gate-level runs then passed
  all 25, with every figure equal to release 1.0's record.
* `make signoff`, which signs off both blocks in one call, was not run whole.
  Its parts were: release 1.0's sign-off in r57 as above, the recorded
  figures of the ECO layout in r58 (every check but the decks, the bench's
  gate-level, mutant and coverage runs and the faults) and the whole release
  sign-off of the ECO block with every own check in r59.

The figures of release 1.1 from run r59 are listed below. Every other
target of release 1.0's table holds for release 1.1 with the same value.

| Target | Specification | Measured (r59) | Status |
|---|---|---|---|
| Setup and hold, all modes and corners | slack >= 0 | 57 of 57 slack items; worst setup +0.033 ns, worst hold +0.080 ns | met |
| Insertion delay, clk_bus and clk_core | 3.0 and 2.7 +/- 0.15 ns | 3.026 ns and 2.741 ns | met |
| Skew within each domain | <= 0.6 ns | clk_bus 0.563 ns, clk_core 0.149 ns, tck 0.026 ns | met |
| Trace SRAM clock lead | 0.40 to 0.50 ns | 0.417 to 0.469 ns | met |
| Clock-path slew, register clock pins | <= 0.175 ns, <= 0.150 ns at typical | 0.171 ns, 0.083 ns | met |
| Static IR drop | <= 2% per rail | 0.198% (worst rail) | met |
| DRC, LVS, antenna | no violation | 0 with the main rules, LVS clean, no marker of the stricter deck | met |
| Frozen layout | ports, pins, pin order, outline, placement, clock tree kept | kept, with 94 removed cells and 14 clock-tree additions listed | met |
| ECO goals | moved 0, added <= 1,000, removed <= 150, rerouted <= 1,200 | 0, 645, 94, 1,352 | rerouted missed |
| Scan | every flop on 16 chains | 18,124 flops, chains of 1,133 to 1,135; shift simulation passes | met |
| Coverage, mutants | 90%; 85% and 70% | 99.45% and 95.81%; 30 of 30, 20 of 20 | met |

To build either release again:

    make release          # release 1.0, block dtu
    make release-eco1     # release 1.1, block dtu_eco1, on top of release 1.0

### Release 1.0

**Release 1.0, signed off.** The block is released to chip integration at commit
8163e92, whose layout the release sign-off run r54 checked: `make release`
in a clean checkout of that commit with an empty build folder ended
**SIGNOFF PASS** under the sign-off command's release bars, with its
figures compared against the record in runs/signoff.csv and nothing open,
and every own check then passed on the same layout (runs/r54_release.rst).
The release bars leave out the kit's extra DRC rules on a block of over
10,000 cells. They passed, with no violation, on the same layout in the
whole sign-off run r52 of commit 5c3286e (runs/r52_signoff.rst), whose
final DEF the release run rebuilt byte for byte. A first release run, r53
of commit c7c077e, ended SIGNOFF FAIL on one planted fault: the weakened
clock-tree buffer of the clock report's fault drove only leaf buffers on
the released layout and broke no target, so commit 8163e92 weakens the leaf buffer
itself (runs/r53_release.rst). doc/release.rst lists what release 1.0
contains, its figures and its open points. The commits after 8163e92 leave
release 1.0's RTL, constraints and flow as they are, and the release run
r59 of release 1.1 rebuilt 1.0's final DEF byte for byte on the way. The
sign-off command, run again on that layout after the changes for release 1.1
for every check but the DRC decks and the bench's mutant, coverage and
gate-level runs, passed all 25 with every figure equal to the record
(runs/r57_signoff.rst). The whole run with the decks was stopped, out of
memory, and not repeated.

The RTL is frozen at 32 bus comparators, with the outline fixed at 55%
starting utilization: core 2,672.16 x 2,385.18 um, die 2,712.48 x 2,430.54 um
(6.59 mm2), which the specification's limits pin. One RTL change followed
the freeze, the reset bypass cell of commit 5d371a2, whose reason the run r48
gave (doc/plan.rst, section 10). The block has 94,065 synthesized cells at
N_BUS_CMP = 32, the top of its range (80,490 without buffers), and 18,111 scan
flops on 16 chains. The 110,000 cells of the statement of work were an
estimate that the full function does not reach.

A fresh clone of commit 8163e92 passed CI (`make ci`) in 33 minutes, beside the release run.

Closed for the release, since run r51:

* The timing exceptions are as narrow as their reasons: the synchronizer
  bounds start at the launching registers, and no hold cut stands where no
  hold check exists. 29 exceptions cover 24,981 excepted endpoints, from 31
  over 47,438 (doc/plan.rst, section 5.3).
* The slow and fast parasitics of the hand-off views, the clock trim and
  the setup ECO use the capacitance factors of the sign-off RC corners
  (1.12 and 0.88).
* The LEF abstract leaves TopMetal2 free between each strap end and the
  outline, so the SoC can feed every strap from outside. The view read-back
  fails on a strap end under an obstruction.
* The kit's antenna deck, made stricter so that a diode counts only where a
  layer reaches it, runs on the merged GDS as an own check
  (`make antenna-strict`) and found no marker.
* `make release` runs the release sign-off and every own check.

`signoff/pending` lists no item of release 1.0. Open points that the
sign-off command does not judge:

* Mutant 26 (u_wb_in.sample_live stuck at 1) survives `test=stale_sample`,
  which starts runs with a matching sample left in the capture flops. It is
  held to be invisible at the ports, because the run-start warm-up keeps the
  sequencer from acting on the one cycle where the mutant differs; that was
  argued from the RTL, not proved.
* Neither the timer's slew check (report_check_types) nor the sign-off
  command's electrical check reported a clock pin at 0.1775 ns against the
  constraints' clock-path limit of 0.175 ns on the r50 layout. The clock
  report (`make clock-report`) is therefore the only check of that limit.
* The TAP capture simulation does not tell the gates ahead of u_tap.state[1]
  and u_tap.state[2] from their duals.
* The controller checks and the TAP capture simulation run without delays.
* The LEF leaves TopMetal2 free in the west and east margins of the outline.
  SoC wires other than the strap feeds there are not in the block's
  parasitics (doc/integration.rst, section 8.5).
* The kit's density rules were not run: the sign-off configuration does not
  ask for them, and the block carries no metal or active fill. Fill and
  density are left to the SoC (doc/integration.rst, section 8.5).
* No ATPG pattern set or fault coverage figure was made. The shift and TAP
  capture simulations check the chains and the capture path only.

The targets and the measured results are listed below. Every figure comes
from the release run r54 of commit 8163e92: the sign-off command with its
release bars, and the project's own checks on the same build.

| Target | Specification | Measured (r54) | Status |
|---|---|---|---|
| Setup at slow, hold at slow and fast, all modes | slack >= 0 | 57 of 57 slack items; worst setup +0.061 ns (func and capture, slow), worst hold +0.079 ns (fast) | met |
| At-speed capture at the functional frequency | clk_bus 7.5 ns, clk_core 6.0 ns | capture mode timed at both periods | met |
| Uncertainty, derates, port budgets | 3% setup, 50 ps hold, 5% OCV | sign-off sdc check | met |
| Trace throughput | >= 17 Gb/s | 17.07 Gb/s (test=workload) | met |
| Retire-port match to halt request | <= 5 clk_core cycles | 3 cycles (test=workload) | met |
| Insertion delay, clk_bus | 3.0 +/- 0.15 ns at slow | 3.026 ns | met |
| Insertion delay, clk_core | 2.7 +/- 0.15 ns at slow | 2.740 ns | met |
| Skew within each domain | <= 0.6 ns, every mode and corner | clk_bus 0.565 ns, clk_core 0.149 ns, tck 0.026 ns (slow, the worst corner) | met |
| Trace SRAM clock lead (review R9) | 0.40 to 0.50 ns at slow | 0.416 to 0.469 ns | met |
| Clock-path slew (constraints) | <= 0.175 ns at every pin, mode and corner | 0.171 ns at slow (worst pin) | met |
| Register clock-pin slew | <= 0.150 ns at typical | 0.083 ns | met |
| Full scan and clock gating | every flop on 16 chains | 18,111 scan flops, chains of 1,132 to 1,133; shift and TAP capture simulations pass | met |
| Outline | rectangle, 55% start, < 7 mm2 | 0.55 at the freeze, 6.59 mm2 (2,712.48 x 2,430.54 um) | met |
| Signal layers | Metal1 to Metal5 | route check and sign-off routing | met |
| Static IR drop | <= 2% per rail | 0.199% VDD, 0.170% VSS, fed only at the strap ends | met |
| TM2.bR | 5 um beside wide TopMetal2 | no TopMetal2 line wider than 5 um beside another (`make tm2-check`) | met |
| DRC and LVS | no violation | 0 with the main rules and LVS clean (r54), 0 with the extra rules (r52, same layout) | met |
| Antenna, stricter deck | no marker | 0 (`make antenna-strict`) | met |
| Controller checks | exact pulses, no edge in shift | pass alone, in the final netlist and as a proof (`make occ-check`, `occ-check-final`, `occ-proof`) | met |
| Four-state reset check | no control output unknown after reset | pass on RTL and netlist (`make reset-check`) | met |
| Crossing data stable while read | assertion or proof | assertions pass in every testbench run (`make cdc-checks`), control bits proved (`make occ-proof`) | met |
| Coverage | 90% lines and branches | 99.4% lines, 95.7% branches | met |
| Mutants | 85% all modules, 70% control | 29 of 30 (96.7%), 20 of 20 (100%); survivor 26 listed above | met |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | block specification: units, pipelines, memories, clocks, clock trees, test modes, floorplan, sizes, RTL freeze |
| `doc/interface.rst` | ports, registers, records and behaviour at the ports |
| `doc/integration.rst` | pins, supplies, clocks, resets, test modes, the tester protocol and the hand-off views |
| `doc/release.rst` | release 1.0: contents, sign-off runs, figures and open points |
| `doc/release_1_1.rst` | release 1.1, the ECO: contents, sign-off runs, figures and open points |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/README.rst` | table of layout runs and their records |
| `tools/README.rst` | the programs that run each step, with their versions |

## Build and test

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, sby with
Yosys and Yices, Verilator, Python 3, the synthesis, layout, simulation and equivalence programs named
in `tools/README.rst`, and the installed `signoff` command, which is the
project's sign-off. `make check-tools` says whether they are all present.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the read-back of the hand-off views on a bad case, the clock
controller checks, the flow at full size through detailed routing, the early
sign-off on the placed layout in all three modes, the floorplan and scan
check, the route check, the controller checks on the routed netlist, the
clock-tree measurement, the scan shift simulation, the TAP capture
simulation, the four-state reset check, the crossing assertions, the
control-bit proof, the TM2.bR check and the equivalence of the routed netlist
to the RTL, and the stricter antenna check on a bad case. For the ECO block
of release 1.1 it then runs the sign-off command's lock, design and bench
checks on the patched sources, the ECO stage on release 1.0's routed
database through detailed routing, the route check of the ECO layout
against `signoff/pending`, and the sign-off command's crossing and frozen
checks. A fresh clone of commit 9ee0a07 passed it in 68 minutes, at low
priority beside the release run r59. The commits after 9ee0a07 change
documents and run records only. Before the ECO block was added, CI took 33
minutes beside release 1.0's release run. `make signoff` rebuilds the layout of release 1.0 to GDS
and the hand-off views, runs the whole sign-off and then every own check on
the final layout, does the same for the ECO block of release 1.1, and fails
at the end if any of them failed (`make signoff-block BLOCK=dtu_eco1` for one
block). `make release` does the same for release 1.0 with the sign-off
command's release bars, and `make release-eco1` for release 1.1.

Every target of the table below works on release 1.0's block by default,
and on the ECO block of release 1.1 with `BLOCK=dtu_eco1`, which builds in
`build/dtu_eco1/`. There, `make source` copies the sources into
`build/dtu_eco1/src` and applies the patches of `eco/dtu_eco1/`, `make
synth` runs the copy's own synthesis script, and `make eco` runs the ECO
stage (`flow/eco.tcl`) on release 1.0's final database, which it builds
first if needed.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | the flow up to that stage, each stage saved under `build/dtu/` |
| `make gds`, `views`, `picture`, `unit-picture` | merged GDS, hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists with and without supply pins, SDC of three modes, clock-tree report), layout picture, placement picture with the units marked |
| `make views-check`, `views-check-fault` | every hand-off view read back by an open tool, and the same on a bad case |
| `make early` | `signoff run --early` on the placed layout |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make ci-route` | unrouted nets, layers, router violations and slack of the routed layout against `signoff/pending` |
| `make clock-report` | insertion, skew, SRAM lead, slew against the constraints' limit and fanout of every tree in three modes at three corners |
| `make scan-shift` | shift simulation through every chain of the layout netlist |
| `make tap-capture` | scan capture of the TAP on the layout netlist against the RTL |
| `make occ-check`, `occ-check-final` | both clock controllers' pulses and shift, alone and in the layout netlist |
| `make reset-check` | four-state reset check on the RTL and the synthesized netlist |
| `make cdc-checks` | every testbench run with the crossing assertions bound into the RTL |
| `make occ-proof` | proof that the controllers' control bits hold while a pulse generator runs |
| `make exception-table` | every timing exception and disabled arc with the endpoints it covers in each mode |
| `make tm2-check` | TopMetal2 wide-line spacing (TM2.bR) |
| `make ir-sources` | supply feed points of the IR check, compared with `signoff/dtu.sources.toml` |
| `make equiv` | equivalence of the last layout netlist to the RTL |
| `make antenna-strict`, `antenna-strict-fault` | the kit's antenna deck without whole-net diode credit on the merged GDS, and the same on a bad case |
| `make own-checks` | every own check on the built layout |
| `make signoff` | the whole sign-off and every own check on the final layout, for every block |
| `make release`, `release-eco1` | the release sign-off and every own check on the final layout of release 1.0 or 1.1 |
| `make BLOCK=dtu_eco1 source`, `synth`, `eco` | patched copy of the sources, its synthesis, the ECO stage on 1.0's final database |

`build/` holds every result and is not kept in the repository.
