# ==============================================================================
# dtu_eco1.toml    Sign-off configuration of release 1.1, an ECO of dtu
# ==============================================================================

# The design description, RTL, constraints, model and testbench are the
# patched copy that make writes into the ECO's build folder. The ECO keeps
# release 1.0's grid, so its supply feed points are release 1.0's.
include = ["signoff/dtu_eco1.limits.toml", "signoff/dtu.sources.toml"]
name    = "dtu_eco1"
design  = "build/dtu_eco1/src/design.json"

[files]
synth = "build/dtu_eco1/synth/dtu.v"
def   = "build/dtu_eco1/final.def"
gds   = "build/dtu_eco1/final.gds"

# The flow's power grid uses the via rules viaTop1Array and viaTop2Array of the
# PDK's technology LEF, so the layout is read with the PDK's own views.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["build/dtu_eco1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/dtu_eco1/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/dtu_eco1/src/constraints/capture.sdc"]

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.wr_gray", "u_cdc_fifo.free_gray"]
reason = "FIFO write and free pointers, 9-bit Gray counts into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.evt_gray"]
reason = "core event count, a 3-bit Gray count into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_core_rec.drop_gray"]
reason = "dropped-record count of release 1.1, a 3-bit Gray count into a two-flop synchronizer for STATUS.CORE_DROPPED; it advances by two when two records drop in one cycle, and the bus side reads only a change of it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_link.cmd_req", "u_core.cmd_ack", "u_core_link.halt_act_req", "u_core.u_halt.act_ack"]
reason = "request and acknowledge levels of the four-phase core command and halt action handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_core_link.cmd_code", "u_core_link.g_shadow*"]
reason = "command code and configuration shadows, held while cmd_req is high and taken on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.triggered", "u_seq.stopped", "u_seq.clk_stop", "u_tap.u_status.req", "u_tap.u_status.ack"]
reason = "trigger, stop and clock-stop levels into tck, and the status snapshot request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.u_status.snapshot"]
reason = "sequencer state snapshot, held from its request until the acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_bus_n", "rst_core_n", "tap_trst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in every domain that they clear"

[[crossing]]
scheme = "other"
from   = ["rst_bus_n", "rst_core_n", "tap_trst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the resets steady while the clocks pulse"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and after the first placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "HBURST and HPROT are ignored, and NONSEQ and SEQ are taken alike, so only HTRANS[1] is read"

# ==============================================================================
# Power
# ==============================================================================

# The supplies are fed only at the two ends of each TopMetal2 strap, where
# the SoC joins them. Those points are listed in dtu.sources.toml, which
# scripts/ir_sources.py writes from the power grid.
[power]
mode   = "func"
corner = "typ_1p20V_25C"

# ==============================================================================
# Frozen layout
# ==============================================================================

# The ECO edits release 1.0's final layout. Ports, pins, outline, placement
# and clock tree are kept, except for the cells that the ECO removes and the
# registers and clock buffer that it adds.
[frozen]
start  = "build/dtu/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Registers of release 1.1, new sinks of the clock trees
    "u_core.u_core_rec.drop_gray[0]$_DFFE_PN0P_", "u_core.u_core_rec.drop_gray[1]$_DFFE_PN0P_",
    "u_core.u_core_rec.drop_gray[2]$_DFFE_PN0P_", "u_regs.core_dropped$_DFFE_PN0P_",
    "u_regs.drop_start[0]$_DFFE_PN0P_", "u_regs.drop_start[1]$_DFFE_PN0P_",
    "u_regs.drop_start[2]$_DFFE_PN0P_", "u_regs.u_drop_sync.meta_q[0]$_DFF_PN0_",
    "u_regs.u_drop_sync.meta_q[1]$_DFF_PN0_", "u_regs.u_drop_sync.meta_q[2]$_DFF_PN0_",
    "u_regs.u_drop_sync.sync_q[0]$_DFF_PN0_", "u_regs.u_drop_sync.sync_q[1]$_DFF_PN0_",
    "u_regs.u_drop_sync.sync_q[2]$_DFF_PN0_",
    # Leaf buffer for new registers that found no clock leaf with room under
    # the fanout limit of 8 within reach
    "eco1_clock_leaf",
]
reason = "the ECO adds the 13 registers of release 1.1 and one leaf buffer to the clock trees; it removes no cell of release 1.0"

# ==============================================================================
# Goals of the ECO
# ==============================================================================

# The patch adds 13 registers, 37 cone gates and 3 difference terms, with
# about 20 isolating, leaf and repair buffers, removes nothing, and touches
# about 165 nets. The ceilings are about twice that.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 330

# ==============================================================================
# Faults
# ==============================================================================

# A run start that leaves CORE_DROPPED set must fail the patched bench: the
# run without drops after one with drops then reads 1.
[[fault]]
patch = "eco/dtu_eco1/faults/core_dropped_not_cleared.patch"
fails = "bench"

# A refused marker counted as a drop must fail the patched bench: a run that
# starts between the last drop of a stream that fills the FIFO with markers
# and the refusal that follows it then reads 1.
[[fault]]
patch = "eco/dtu_eco1/faults/marker_refused_counted.patch"
fails = "bench"

# Each layout fault damages the ECO's final DEF in the copy, on the wiring,
# gates or chain links that the ECO added, and its command runs one own
# check on it. make -o keeps the ECO stage out of the run.
[[fault]]
name    = "eco_floorplan_layer"
build   = "python3 tests/faults/damage_def.py build/dtu_eco1/final.def relayer 'u_regs.core_dropped$_DFFE_PN0P_:D' Metal2 TopMetal1"
command = "make BLOCK=dtu_eco1 -o build/dtu_eco1/final.def check-floorplan"
says    = "FAIL  layers: net eco1_net_75 is routed on TopMetal1"
needs   = ["build/dtu_eco1/final.def", "build/dtu/1_floorplan.def"]

[[fault]]
name    = "eco_route_open_net"
build   = "python3 tests/faults/damage_def.py build/dtu_eco1/final.def unroute 'u_regs.core_dropped$_DFFE_PN0P_:D'"
command = "make BLOCK=dtu_eco1 -o build/dtu_eco1/final.def ci-route"
says    = "FAIL  unrouted: 1 of "
needs   = ["build/dtu_eco1/final.def"]

[[fault]]
name    = "eco_scan_chain_cut"
build   = "python3 tests/faults/damage_def.py build/dtu_eco1/final.def cut 'u_regs.core_dropped$_DFFE_PN0P_' SCD"
command = "make BLOCK=dtu_eco1 -o build/dtu_eco1/final.def scan-shift SCAN_DEF=build/dtu_eco1/final.def THREADS=4"
says    = "SCAN SHIFT FAIL chains=16"
needs   = ["build/dtu_eco1/final.def", "build/dtu_eco1/reports/scan_chains.rpt"]

# The damaged gate feeds a register with a reset. The equivalence job names
# no reset, so the checker ends without a proof rather than with a
# counterexample, and the check fails on that.
[[fault]]
name    = "eco_equiv_swapped_gate"
build   = "python3 tests/faults/damage_def.py build/dtu_eco1/final.def dual 'u_regs.drop_start[1]$_DFFE_PN0P_:D'"
command = "make BLOCK=dtu_eco1 -o build/dtu_eco1/final.def -o build/dtu_eco1/synth/dtu.v equiv EQUIV_DEF=build/dtu_eco1/final.def THREADS=4"
says    = "equiv: no proof of equivalence (exit 2)"
needs   = ["build/dtu_eco1/final.def", "build/dtu_eco1/synth/dtu.v", "build/dtu_eco1/synth/stages"]
release = true
