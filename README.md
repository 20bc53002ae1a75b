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

![ECO layout of release 1.1.1](doc/layout_eco1.png)

The ECO layout of release 1.1.1 with its three difference terms (green) and
the other cells that the ECO added (red), made by `make BLOCK=dtu_eco1
picture` (scripts/eco_picture.py) from the layout of run r61 (commit
9f2abd2), which the whole sign-off runs r62 and r63 and the release run r64
rebuilt byte for byte.

## Status

### Release 1.1.1

**Release 1.1.1, signed off.** The ECO layout of release 1.1.1 (block
`dtu_eco1`) is released to chip integration at commit e4cf24f, whose layout
the release sign-off run r64 checked: `make release-eco1` in a clean clone
of that commit with an empty build folder, alone on the machine, ended
**SIGNOFF PASS** under the sign-off command's release bars, with its
figures equal to the record in runs/signoff.csv, six of six planted faults
caught and nothing open, and every own check then passed on the same
layout, the stricter antenna check with no marker among them
(runs/r64_release.rst). It rebuilt release 1.0's final DEF and the ECO
layout of run r61 byte for byte and took 1 hour 58 minutes. The release
bars leave out the kit's extra DRC rules on a block of over 10,000 cells.
They passed with no marker on the same layout in the whole sign-off of both
blocks, `make signoff` in a clean clone of commit 5f8046e (run r63), which
ended **SIGNOFF PASS** for release 1.0's block and for the ECO block with
every own check passed on each (runs/r63_signoff.rst) and recorded the ECO
block's figures in runs/signoff.csv (commit c37bcee). The commits after
8277f49 change documents, comments and run records only. A whole `make
signoff` took 5 hours 17 minutes for both blocks on 15 cores (run r63),
most of it in the kit's extra DRC rules.

Release 1.1.1 has the function and pins of release 1.1 (ID version 0x02,
STATUS.CORE_DROPPED) and makes the same change by a far smaller ECO on
release 1.0's final database (doc/plan.rst section 13, doc/release_1_1_1.rst).

Closed for release 1.1.1:

* The three changed read data bits keep their release 1.0 cones and take one
  gate each (`flow/dtu_eco1_rectify.tcl`). Bits 8 and 10 are rectified on the
  register-read branch, ahead of the merge with trace read data (review
  finding F1). Synthesis merged both branches of bit 9 into one gate at D,
  so its term sits at D with the register-read load condition, which 1.0's
  sign-off slack of 0.733 ns there allowed. It keeps 0.584 ns (run r61).
* The cones of the 13 new registers end at release 1.0 nets of the same
  function, found by random simulation of both netlists (`eco/match_nets.py`),
  so 39 gates are copied where release 1.1 copied 419. No 1.0 cell is
  removed. `make BLOCK=dtu_eco1 equiv` and the sign-off command's equiv and
  rtl checks prove the ECO layout netlist equal to the patched RTL, and the
  planted equivalence fault still fails it: built by hand on the layout of
  run r63, and planted by the sign-off command in the release run r64.
* The ECO's nets are routed with every other net's wires held as fixed
  special wiring, in a session of their own, and the stage writes their
  wiring into its database (`scripts/eco_held_route.py`,
  `flow/eco_held_route.tcl`). The router could not pass 15 held nets, which
  were let go and rerouted.
* The ECO's goals were set afresh before the first run of the new stage
  (commit aa1f201) and are met: 74 cells added (at most 150), none removed or
  moved, 180 nets rerouted (at most 330), against 645, 94 and 1,352 in
  release 1.1. `signoff/pending` lists nothing.
* The patched bench judges every point of its run-start sweeps, adds a sweep
  in which markers fill the FIFO, and fails on a planted fault that counts a
  refused marker as a drop. The specification lets a drop counted at edge
  W-1 of a run start belong to either run. The bench keeps twelve runs,
  reaches 99.45% of lines and 95.81% of branches, and catches 30 of 30
  mutants and 20 of 20 in control logic.
* `make signoff` ran whole for both blocks (run r63): SIGNOFF PASS for
  release 1.0's block and the ECO block with the kit's extra DRC rules, no
  DRC marker, the ECO's goals met, five of five planted faults of the ECO
  block that a whole sign-off plants caught, every release 1.0 figure equal
  to its record, and every own check passed on both, the stricter antenna
  check with no marker among them. The stricter antenna check runs beside
  the sign-off command of each block, as in the release run.

Open for release 1.1.1:

* The matches of new cone nets to release 1.0 nets come from random
  simulation (8,192 patterns under two seeds). Only the equivalence check of
  the whole layout netlist proves them.
* The held route lets go of held nets that block it: 15 were rerouted, one
  of them a clock leaf net, and it takes about eight of the stage's twelve
  minutes.
* A drop whose clk_core edge coincides with a clk_bus edge that the
  specification counts from is not simulated. The bench accepts either
  outcome at edge W-1 of a run start, but no sweep point has landed on it.
* The marker sweep catches the refused-marker fault only where a refusal
  follows the last drop by one or two clk_core edges, which depends on the
  phase of the clocks. It was caught with each of the seeds 1 to 12 of that
  test. The run that holds the new sweeps comes close to the sign-off
  command's 40 s note on a loaded machine.
* The equivalence fault on the ECO's gates ends without a proof rather than
  with a counterexample, because the equivalence job names no reset. The
  check fails either way.
* The open points of release 1.0 below stand.

The figures of release 1.1.1 are listed below. Every other target of
release 1.0's table holds with the same value.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup and hold, all modes and corners | slack >= 0 | 57 of 57 slack items; worst setup +0.061 ns, worst hold +0.081 ns (r61, r63) | met |
| Slack at the rectified pins (review F1) | no trace read path lengthened | ahb_hrdata[9]/D setup 0.733 to 0.584 ns; bits 8 and 10 over 1.05 ns from register paths (r61) | met |
| Insertion delay, clk_bus and clk_core | 3.0 and 2.7 +/- 0.15 ns | 3.031 ns and 2.742 ns (r61) | met |
| Skew within each domain | <= 0.6 ns | clk_bus 0.565 ns, clk_core 0.148 ns, tck 0.026 ns (r61) | met |
| Trace SRAM clock lead | 0.40 to 0.50 ns | 0.416 to 0.469 ns (r61) | met |
| Clock-path slew, register clock pins | <= 0.175 ns, <= 0.150 ns at typical | 0.171 ns, 0.083 ns (r61) | met |
| Frozen layout | ports, pins, pin order, outline, placement, clock tree kept | kept, with 13 registers and one leaf buffer listed (r61) | met |
| ECO goals | moved 0, added <= 150, removed 0, rerouted <= 330 | 0, 74, 0, 180 (r61) | met |
| Equivalence to the patched RTL | proof | sign-off equiv and rtl, `make BLOCK=dtu_eco1 equiv` (r61) | met |
| Scan | every flop on 16 chains | 18,124 flops, chains of 1,133 to 1,135; shift simulation passes (r61) | met |
| Coverage, mutants | 90%; 85% and 70% | checks passed (r63, r64); 99.45% and 95.81%, 30 of 30 and 20 of 20 measured at commit 84154dd | met |
| Static IR drop | <= 2% per rail | 0.20% VDD, 0.17% VSS (r62) | met |
| LVS, routing, gate-level bench, power | clean, passing | passed (r63, r64) | met |
| DRC and stricter antenna check | no violation, no marker | 862 rules with the extra rules, no marker (r63); the main rules at release, no marker; stricter antenna check, no marker (r63, r64) | met |

To build the releases again:

    make release          # release 1.0, block dtu
    make release-eco1     # release 1.1.1, block dtu_eco1, on top of release 1.0
    git checkout 9ee0a07 && make release-eco1   # release 1.1

### Release 1.1

**Release 1.1, replaced by release 1.1.1.** Release 1.1 made the same change
by copying the whole fan-in cones of the new and changed registers (block
`dtu_eco1` at commit 9ee0a07, doc/plan.rst section 12). Its release run
r59, `make release-eco1` in a clean checkout of commit 9ee0a07 with an
empty build folder, ended **SIGNOFF FAIL** on one item, the ECO's own goal
of at most 1,200 rerouted nets, missed at 1,352 (runs/r59_release.rst). The
other 31 checks and every own check passed. doc/release_1_1.rst lists its
contents, figures and open points, and `git checkout 9ee0a07 && make
release-eco1` builds it again.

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
whole sign-off of that layout, `make signoff` in a clean clone of commit
8277f49, rebuilt it byte for byte and passed every check, the kit's extra
DRC rules among them, with every figure equal to the record, and every own
check (run r62), and so did the whole sign-off run r63 of commit 5f8046e.
The release run r64 of release 1.1.1 rebuilt it byte for byte again.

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
| `doc/release_1_1.rst` | release 1.1, the first ECO: contents, sign-off runs, figures and open points |
| `doc/release_1_1_1.rst` | release 1.1.1, the ECO at its points of change: contents, sign-off runs, figures and open points |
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
it then runs the sign-off command's lock, design and bench checks on the
patched sources, the ECO stage on release 1.0's routed database with its
held-wire route, the route check of the ECO layout against
`signoff/pending`, and the sign-off command's crossing and frozen checks.
`make ci` in a fresh clone of commit 471390e, alone on the machine with 15
cores, passed in 67 minutes (4,011 s); the CI run of commit e4cf24f's
landing passed in 71 minutes (4,268 s). CI of commit ea73bdb, with the same
ECO stage, passed in 43 minutes (2,580 s, the CI run of that commit's
landing); that of commit 709b277, with release 1.1's ECO stage, took 44
minutes.
`make signoff` rebuilds the layout of release 1.0 to GDS
and the hand-off views, runs the whole sign-off and then every own check on
the final layout, does the same for the ECO block, and fails
at the end if any of them failed (`make signoff-block BLOCK=dtu_eco1` for one
block). `make release` does the same for release 1.0 with the sign-off
command's release bars, and `make release-eco1` for release 1.1.1.

Every target of the table below works on release 1.0's block by default,
and on the ECO block of release 1.1.1 with `BLOCK=dtu_eco1`, which builds in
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
| `make release`, `release-eco1` | the release sign-off and every own check on the final layout of release 1.0 or 1.1.1 |
| `make BLOCK=dtu_eco1 source`, `synth`, `eco` | patched copy of the sources, its synthesis, the ECO stage on 1.0's final database |

`build/` holds every result and is not kept in the repository.
