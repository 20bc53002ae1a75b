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
final layout of run r50 (commit b4b477f).

## Status

The RTL is frozen at 32 bus comparators, with the outline fixed at 55%
starting utilization: core 2,672.16 x 2,385.18 um, die 2,712.48 x 2,430.54 um
(6.59 mm2). One RTL change followed the freeze, the reset bypass cell of
commit 5d371a2, whose reason the run r48 gave (doc/plan.rst, section 10).

The block is routed, merged to GDS and written out as hand-off views (LEF,
Liberty at the slow, typical and fast corners, netlist, SPEF, the SDC of the
three modes and the clock-tree report) from `make signoff`. It has 80,490
cells without buffers (94,065 with them) and 18,111 scan flops on 16 chains.

The whole sign-off run on the final layout, r50 (commit b4b477f), ended
**SIGNOFF PASS**: all 29 checks that apply passed, DRC with the kit's main
and extra rules and LVS among them, in the three modes at the slow and fast
corners (runs/r50_signoff.rst). Every own check of `make signoff` passed on
the same layout. The commits after b4b477f change documents and one comment
of a flow script, not the design or the flow's commands.

`signoff/pending` lists no open item. The open points that the sign-off
command does not judge are listed at the end of this section.

Open points:

* Mutants 24 (scan_clk stuck at the TAP clock mux, which acts only in shift),
  26 (u_wb_in.sample_live stuck at 1) and 104 (u_seq.halt_trigger never
  reset) survive the benches. 26 and 104 are held to be invisible at the
  ports, because the run warm-up and the trigger's own reset mask them, but
  that was argued, not proved, and no better test was written.
* The kit's stricter antenna deck was not run.
* The controller checks and the TAP capture simulation run without delays.

The targets and the measured results are listed below. Every figure comes
from run r50, signed off in a clean checkout of commit b4b477f:
the whole sign-off run and the project's own checks of `make signoff`.

| Target | Specification | Measured (r50) | Status |
|---|---|---|---|
| Setup at slow, hold at slow and fast, all modes | slack >= 0 | 57 of 57 slack items; worst setup +0.133 ns, worst hold +0.080 ns | met |
| At-speed capture at the functional frequency | clk_bus 7.5 ns, clk_core 6.0 ns | capture mode timed at both periods, met | met |
| Uncertainty, derates, port budgets | 3% setup, 50 ps hold, 5% OCV | sign-off sdc check, 35 items | met |
| Trace throughput | >= 17 Gb/s | 17.07 Gb/s (test=workload) | met |
| Retire-port match to halt request | <= 5 clk_core cycles | 3 cycles (test=workload) | met |
| Insertion delay, clk_bus | 3.0 +/- 0.15 ns at slow | 3.044 ns | met |
| Insertion delay, clk_core | 2.7 +/- 0.15 ns at slow | 2.665 ns | met |
| Skew within each domain | <= 0.6 ns, every mode and corner | clk_bus 0.553 ns, clk_core 0.120 ns, tck 0.050 ns (slow, the worst corner) | met |
| Trace SRAM clock lead (review R9) | 0.40 to 0.50 ns at slow | 0.404 to 0.478 ns | met |
| Clock slew | <= 0.150 ns at typical | 0.119 ns, every pin of the trees | met |
| Full scan and clock gating | every flop on 16 chains | 18,111 scan flops, chains of 1,132 to 1,133; shift and TAP capture simulations pass | met |
| Outline | rectangle, 55% start, < 7 mm2 | 0.55 at the freeze, 6.59 mm2 (2,712.48 x 2,430.54 um) | met |
| Signal layers | Metal1 to Metal5 | route check and sign-off routing | met |
| Static IR drop | <= 2% per rail | 0.177% VDD, 0.142% VSS, fed only at the strap ends | met |
| TM2.bR | 5 um beside wide TopMetal2 | no TopMetal2 line wider than 5 um (`make tm2-check`) | met |
| DRC and LVS | no violation | 0 (main and extra rules), LVS clean | met |
| Controller checks | exact pulses, no edge in shift | pass alone (`make occ-check`) and in the final netlist (`make occ-check-final`) | met |
| Four-state reset check | no control output unknown after reset | pass on RTL and netlist (`make reset-check`) | met |
| Coverage | 90% lines and branches | 97.8% lines, 94.7% branches | met |
| Mutants | 85% all modules, 70% control | 28 of 30 (93.3%), 19 of 20 (95%); three survivors listed above | met |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | block specification: units, pipelines, memories, clocks, clock trees, test modes, floorplan, sizes, RTL freeze |
| `doc/interface.rst` | ports, registers, records and behaviour at the ports |
| `doc/integration.rst` | pins, supplies, clocks, resets, test modes and the tester protocol |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/README.rst` | table of layout runs and their records |
| `tools/README.rst` | the programs that run each step, with their versions |

## Build and test

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, the synthesis, layout, simulation and equivalence programs named
in `tools/README.rst`, and the installed `signoff` command, which is the
project's sign-off. `make check-tools` says whether they are all present.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the clock controller checks, the flow at full size through detailed
routing, the early sign-off on the placed layout in all three modes, the
floorplan and scan check, the route check, the controller checks on the
routed netlist, the clock-tree measurement, the scan shift simulation, the
TAP capture simulation, the four-state reset check, the TM2.bR check and the
equivalence of the routed netlist to the RTL. `make signoff` rebuilds the
layout to GDS and the hand-off views, runs the whole sign-off and then every
own check on the final layout, and fails at the end if any of them failed.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | the flow up to that stage, each stage saved under `build/dtu/` |
| `make gds`, `views`, `picture` | merged GDS, hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC of three modes), layout picture |
| `make early` | `signoff run --early` on the placed layout |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
| `make ci-route` | unrouted nets, layers, router violations and slack of the routed layout against `signoff/pending` |
| `make clock-report` | insertion, skew, SRAM lead, slew and fanout of every tree in three modes at three corners |
| `make scan-shift` | shift simulation through every chain of the layout netlist |
| `make tap-capture` | scan capture of the TAP on the layout netlist against the RTL |
| `make occ-check`, `occ-check-final` | both clock controllers' pulses and shift, alone and in the layout netlist |
| `make reset-check` | four-state reset check on the RTL and the synthesized netlist |
| `make tm2-check` | TopMetal2 wide-line spacing (TM2.bR) |
| `make ir-sources` | supply feed points of the IR check, compared with `signoff/dtu.sources.toml` |
| `make equiv` | equivalence of the last layout netlist to the RTL |
| `make signoff` | the whole sign-off and every own check on the final layout |

`build/` holds every result and is not kept in the repository.
