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

![Placed layout](doc/layout.png)

## Status

The block is placed, routed and merged to GDS at full size. The first whole
sign-off run is in progress; its figures will replace this paragraph.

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
