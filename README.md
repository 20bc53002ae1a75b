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
final layout of release 1.3.1 (runs r75 and r77, commit 602cc88).

## Status

### Release 1.3.1, signed off

**Release 1.3.1 is signed off.** Run r77, `make signoff` in a clean clone
of commit 602cc88 with an empty build folder, built the block `dtu` from
synthesis to GDS and the hand-off views and ended **SIGNOFF PASS**: 30
checks passed, the kit's DRC decks with the extra rules, LVS, timing in
every mode and corner, IR drop and the faults check with 21 of 21 planted
faults caught among them, and every own check passed on the same layout,
the clock report and the stricter antenna check with no marker among them
(runs/r77_signoff.rst). Its final DEF, figures, pictures and clock report
are those of run r75, the same target in the working checkout at that
commit (runs/r75_signoff.rst). `make ci` passed in a clean clone of commit
0d07034, which adds only documents and run records, in 43 minutes (2,581
s, run r78). The commits after 602cc88 change documents and run records
only.

Release 1.3.1 is a new layout of the sources of release 1.3, with the same
function, pins, floorplan and power grid (doc/release_1_3_1.rst). Only the
routing stage changed: it extracts with each via cut at the technology
LEF's 20 ohm, as sign-off's extraction does, where the flow had priced it
at 0.002 ohm, and the clock trim puts a repeater halfway along a tree wire
over the slew limit where its driver cannot be sized up.

Closed for release 1.3.1:

* Release 1.3's layout (run r71) broke the constraints' clock-path slew
  limit of 0.175 ns at the slow corner at clkbuf_3_1_0__001194_/A (0.1925
  ns) and clkbuf_3_0_0__001194_/A (0.1919 ns), in the items
  dtu:electrical:slew/func/slow_1p08V_125C,
  dtu:electrical:slew/shift/slow_1p08V_125C and
  dtu:electrical:slew/capture/slow_1p08V_125C. In release 1.3.1 the net
  that fed them has a repeater, and the worst clock-path pin is at 0.166 ns
  in the hand-off parasitics and in the sign-off command's own (run r75).
* The clock report reads parasitics with the vias priced. It fails release
  1.3's layout on those two pins in all three modes and on a clk_bus skew
  of 0.610 ns, over 0.6 ns (run r74), and passes release 1.3.1's, whose
  clk_bus skew is 0.557 ns.
* Release 1.3.1 was built from a clean clone with an empty build folder and
  signed off by that run (r77), and `make ci` was run whole on a clean
  clone (r78).

`signoff/pending` lists no item. Open points, which the sign-off command
does not judge:

* The release run under the release bars (`make release`) has not been
  made of release 1.3.1, so the two faults that only a release plants were
  not planted on its layout. The clock-tree fault expects the number of
  clock pins over the limit that release 1.0's layout gave.
* If FINAL_STATE is changed after the stop while ENABLE stays 1, which the
  specification forbids, TAP STATUS[2:0] keeps the state at the stop while
  clk_stop is high, and no handshake sends the new state after ENABLE 0.
  No test covers it.
* A CLK_STOP_EN change next to a stop that a post-trigger count or limit
  makes is not tested, and the test of a FINAL_STATE write on the held
  state accepts evt_irq at either of two edges.
* The ID register reads version 0x02 in releases 1.1 to 1.3.1, so software
  cannot tell release 1.3.1 from release 1.2 by it.
* The testbench's AHB master model takes the response 1.5 ns after the
  clk_bus edge, not at the edge. Only `test=reset_in_read` also samples it
  just ahead of the edge, so the other tests would not see a response that
  changes later in the cycle.
* The bench runs took 51 s in all in run r77, over the sign-off command's
  note of 40 s.
* Mutant 26 (u_wb_in.sample_live stuck at 1) survives `test=stale_sample`,
  which starts runs with a matching sample left in the capture flops. It is
  held to be invisible at the ports, because the run-start warm-up keeps the
  sequencer from acting on the one cycle where the mutant differs; that was
  argued from the RTL, not proved. The sign-off command set it aside by its
  rule, without proof, in runs r71, r72, r75, r77 and r78, so it was not drawn
  there.
* The sign-off command's electrical check does not see a clock pin over the
  constraints' clock-path limit of 0.175 ns: it passed on release 1.3's
  layout with two pins at 0.1925 ns, as on the first layout of run r65 with
  one at 0.201 ns. The clock report (`make clock-report`) is therefore the
  only check of that limit here. Its worst pin in release 1.3.1 is the input
  of clkbuf_0__000928_ at 0.166 ns, behind a clock gate, which the clock
  trim does not repair.
* The ECO stage of release 1.1.1 (`flow/eco.tcl`, run at commit e4cf24f)
  still extracts with each via at 0.002 ohm.
* The TAP capture simulation was tried only on the duals of the gates ahead
  of u_tap.dr[5], u_tap.state[1] and u_tap.state[2].
* The controller checks and the TAP capture simulation run without delays.
* The LEF leaves TopMetal2 free in the west and east margins of the outline.
  SoC wires other than the strap feeds there are not in the block's
  parasitics (doc/integration.rst, section 8.5).
* The kit's density rules were not run: the sign-off configuration does not
  ask for them, and the block carries no metal or active fill. Fill and
  density are left to the SoC (doc/integration.rst, section 8.5).
* No ATPG pattern set or fault coverage figure was made. The shift and TAP
  capture simulations check the chains and the capture path only.

The figures of release 1.3.1 are listed below, all from the whole sign-off
runs r75 and r77 of commit 602cc88, which gave the same figures: the
sign-off command and the project's own checks on the same build.

| Target | Specification | Measured (r75, r77) | Status |
|---|---|---|---|
| Setup at slow, hold at slow and fast, all modes | slack >= 0 | 57 of 57 slack items; worst setup +0.166 ns (func and capture, slow), worst hold +0.078 ns (func and capture, fast) | met |
| At-speed capture at the functional frequency | clk_bus 7.5 ns, clk_core 6.0 ns | capture mode timed at both periods | met |
| Uncertainty, derates, port budgets | 3% setup, 50 ps hold, 5% OCV | sign-off sdc check | met |
| Trace throughput | >= 17 Gb/s | 17.07 Gb/s (test=workload) | met |
| Retire-port match to halt request | <= 5 clk_core cycles | 3 cycles (test=workload) | met |
| Insertion delay, clk_bus | 3.0 +/- 0.15 ns at slow | 3.031 ns | met |
| Insertion delay, clk_core | 2.7 +/- 0.15 ns at slow | 2.657 ns | met |
| Skew within each domain | <= 0.6 ns, every mode and corner | clk_bus 0.557 ns, clk_core 0.092 ns, tck 0.013 ns (slow, the worst corner) | met |
| Trace SRAM clock lead (review R9) | 0.40 to 0.50 ns at slow | 0.418 to 0.481 ns | met |
| Clock-path slew (constraints) | <= 0.175 ns at every pin, mode and corner | 0.166 ns at slow (worst pin), with the vias priced as in sign-off's extraction | met |
| Register clock-pin slew | <= 0.150 ns at typical | 0.088 ns | met |
| Full scan and clock gating | every flop on 16 chains | 18,141 scan flops, 18,147 chain cells, chains of 1,134 to 1,135; shift simulation (2,424 edges) and TAP capture simulation pass | met |
| Outline | rectangle, 55% start, < 7 mm2 | 0.55 at the freeze, 6.59 mm2 (2,712.48 x 2,430.54 um) | met |
| Signal layers | Metal1 to Metal5 | route check and sign-off routing, 0 router violations | met |
| Static IR drop | <= 2% per rail | 0.180% VDD, 0.153% VSS, fed only at the strap ends | met |
| TM2.bR | 5 um beside wide TopMetal2 | no TopMetal2 line wider than 5 um beside another (`make tm2-check`) | met |
| DRC and LVS | no violation | 0 with 862 rules, the kit's extra rules among them, and LVS clean | met |
| Antenna, stricter deck | no marker | 0 (`make antenna-strict`) | met |
| Controller checks | exact pulses, no edge in shift | pass alone, in the final netlist and as a proof (`make occ-check`, `occ-check-final`, `occ-proof`) | met |
| Four-state reset check | no control output unknown after reset | pass on RTL and netlist, 61 checks each (`make reset-check`) | met |
| Crossing data stable while read | assertion or proof | assertions pass in every testbench run (`make cdc-checks`), control bits proved (`make occ-proof`) | met |
| Equivalence of the layout netlist to the RTL | proof | sign-off equiv and rtl checks, and `make equiv` EQUIVALENT | met |
| Coverage | 90% lines and branches | 99.47% lines, 95.91% branches | met |
| Mutants | 85% all modules, 70% control | 30 of 30 (three set aside by the command's rule and redrawn, mutant 26 among them), 20 of 20 | met |

To build release 1.3.1 again and sign it off, from a clean checkout of the
last commit with an empty build folder:

    make signoff

### Earlier releases

The earlier releases were the layout of release 1.0, two ECOs on it and the
layout of release 1.2. Their records stay in `runs/` and their notes in
`doc/`, and each builds again from its own commit.

| Release | State | Commit | Runs | Build |
|---|---|---|---|---|
| 1.3 | SIGNOFF PASS in run r71; its layout has two clock pins over the clock-path slew limit (0.1925 ns in sign-off's parasitics) and a clk_bus skew of 0.610 ns once vias are priced (r74); replaced by 1.3.1 | 4a510d7 | r71 (whole sign-off), r72, r73 (CI), r74 (clock report) | `git checkout 4a510d7 && make signoff` |
| 1.2 | SIGNOFF PASS in run r66, made in the working checkout on the flow stages of run r65 and never rebuilt from a clean checkout; replaced by 1.3 | d4b07be | r65 (layout), r66 (whole sign-off) | `git checkout d4b07be && make signoff` |
| 1.1.1 | signed off, replaced by 1.2 | e4cf24f | r63 (whole sign-off), r64 (release) | `git checkout e4cf24f && make release-eco1` |
| 1.1 | SIGNOFF FAIL on the ECO's goal of at most 1,200 rerouted nets (1,352), replaced by 1.1.1 | 9ee0a07 | r59 (release) | `git checkout 9ee0a07 && make release-eco1` |
| 1.0 | signed off, replaced by 1.2 | 8163e92 | r52 (whole sign-off), r54 (release) | `git checkout 8163e92 && make release` |

Release 1.1.1 is the ECO block `dtu_eco1`, which patches a copy of the
sources and edits the final database of release 1.0
(doc/release_1_1_1.rst). Its patches, ECO stage, held-wire route and
sign-off configuration (`eco/`, `flow/eco*.tcl`, `flow/dtu_eco1_rectify.tcl`,
`scripts/eco_*.py`, `signoff/dtu_eco1.toml`) stay in the tree outside the
build and CI, and run at commit e4cf24f, which also holds its layout
picture. Releases 1.0 and 1.1 are described in doc/release.rst and
doc/release_1_1.rst.

The RTL has 32 bus comparators, and the outline stays fixed at the freeze's
55% starting utilization: core 2,672.16 x 2,385.18 um, die 2,712.48 x
2,430.54 um (6.59 mm2), which the specification's limits pin. The RTL
changes after the freeze are listed in doc/plan.rst, section 10. The block
has 93,921 synthesized cells at N_BUS_CMP = 32, the top of its range (80,709
without buffers in the synthesis report, 80,707 in the sign-off command's
count), and 18,141 scan flops on 16 chains (run r71). The 110,000 cells of
the statement of work were an estimate that the full function does not
reach.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | block specification: units, pipelines, memories, clocks, clock trees, test modes, floorplan, sizes, RTL freeze |
| `doc/interface.rst` | ports, registers, records and behaviour at the ports |
| `doc/integration.rst` | pins, supplies, clocks, resets, test modes, the tester protocol and the hand-off views |
| `doc/release_1_3_1.rst` | release 1.3.1, the new layout with vias priced in extraction and repeated clock wires: changes, sign-off runs, figures and open points |
| `doc/release_1_3.rst` | release 1.3, the new layout with the AHB read repair: changes, sign-off runs, figures and open points |
| `doc/release_1_2.rst` | release 1.2, the new layout of the repaired RTL: changes, sign-off runs, figures and open points |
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
final database and its timing views, the clock-tree measurement on them,
the scan shift simulation, the TAP capture
simulation, the four-state reset check, the crossing assertions, the
control-bit proof, the TM2.bR check and the equivalence of the routed netlist
to the RTL, and the stricter antenna check on a bad case. `make ci` in a
fresh clone of commit 0d07034 passed in 43 minutes (2,581 s, run r78).

`make signoff` builds the layout to GDS and the hand-off views, runs the
whole sign-off and then every own check on the final layout, and fails at
the end if any of them failed. `make release` does the same with the
sign-off command's release bars.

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
| `make signoff` | the whole sign-off and every own check on the final layout |
| `make release` | the release sign-off and every own check on the final layout |

`build/` holds every result and is not kept in the repository.
