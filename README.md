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
final layout of run r47.

## Status

The block is routed and merged to GDS at full size (32 bus comparators,
80,440 cells without buffers, 18,110 scan flops on 16 chains, die 2,712.48 x
2,430.54 um). It is not signed off. The first whole sign-off run (runs/r47,
on the layout of commit 43fe1df) ended SIGNOFF FAIL on two checks, crossings
and clocks, whose items are now listed in `signoff/pending` with the
project's own misses. Every other check passed, except DRC, which was still running when these
figures were written. The
RTL has changed once since that run (commit 203d5b3, a trigger fault found by
a new test), so the run's netlist is one RTL fix behind, and RTL freeze is not
declared yet.

The targets and the measured results are listed below. Figures come from run
r47 (whole sign-off and `make clock-report` on its final layout) unless the
row names another run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at slow, hold at slow and fast, all modes | slack >= 0 | all 57 slack items pass in three modes at slow and fast | met |
| At-speed capture at the functional frequency | clk_bus 7.5 ns, clk_core 6.0 ns | capture mode timed at both periods, met | met |
| Uncertainty, derates, port budgets | 3% setup, 50 ps hold, 5% OCV | sign-off sdc check, 35 items | met |
| Trace throughput | >= 17 Gb/s | 17.07 Gb/s (test=workload) | met |
| Retire-port match to halt request | <= 5 clk_core cycles | 3 cycles (test=workload) | met |
| Insertion delay, clk_bus | 3.0 +/- 0.15 ns | 3.004 ns at the clock stage, 2.838 ns routed | missed on the routed layout |
| Insertion delay, clk_core | 2.7 +/- 0.15 ns | 2.674 ns at the clock stage, 2.411 ns routed | missed on the routed layout |
| Skew within each domain | <= 0.6 ns | clk_bus 0.601 ns routed at slow, clk_core 0.110 ns | missed by 1 ps |
| Trace SRAM clock lead (review R9) | 0.40 to 0.50 ns | 0.417 to 0.525 ns routed | missed on three SRAMs |
| Full scan and clock gating | every flop on 16 chains | 18,110 scan flops, chains of 1,132 to 1,133, shift simulation passes | met |
| Outline | rectangle, 55% start, < 7 mm2 | 0.5502 at start, 6.59 mm2 | met |
| Signal layers | Metal1 to Metal5 | route check and sign-off routing | met |
| Static IR drop | <= 2% per rail | passes (ideal feeds over every TopMetal2 pin) | met, feeds open |
| TM2.bR | 5 um beside wide TopMetal2 | no TopMetal2 line wider than 5 um (`make tm2-check`) | met |
| Controller checks | exact pulses, no edge in shift | pass on each controller's own netlist (`make occ-check`) | final netlist open |
| Coverage and mutants | 90% lines and branches, 85% and 70% | 97.8% / 94.4%, 28 of 30 and 19 of 20 | met |

What is open is listed in `signoff/pending`: the chain that ends on a
synchronizer's first stage, the pulse-generator flops without a tree buffer,
the early control-bit register on chain 15, the routed insertion delays and
SRAM lead, real IR feed points, and the controller checks on the final
netlist.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | block specification: units, pipelines, memories, clocks, test modes, floorplan, sizes |
| `doc/interface.rst` | ports, registers, records and behaviour at the ports |
| `doc/integration.rst` | pins, clocks, resets, test modes and the tester protocol |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/README.rst` | table of layout runs and their records |
| `tools/README.rst` | the programs that run each step, with their versions |

## Build and test

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, the
synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, and the installed `signoff` command, which is the
project's sign-off. `make check-tools` says whether they are all present.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the clock controller netlist checks, the flow at full size through
detailed routing, the early sign-off on the placed layout in all three modes,
the floorplan and scan check, the route check, the clock-tree measurement,
the scan shift simulation, the four-state reset check, the TM2.bR check and
the equivalence of the routed netlist to the RTL. `make signoff` rebuilds the
layout to GDS and runs the whole sign-off and the same own checks. Other targets:

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts` | the flow up to that stage, each stage saved under `build/dtu/` |
| `make occ-check` | zero-delay simulation of both clock controllers' netlists |
| `make early` | `signoff run --early` on the placed layout |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers |
