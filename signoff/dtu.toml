# ==============================================================================
# dtu.toml    Sign-off configuration of the flat block dtu
# ==============================================================================

include = ["signoff/dtu.limits.toml", "signoff/dtu.sources.toml"]
design  = "design.json"

[files]
synth = "build/dtu/synth/dtu.v"
def   = "build/dtu/final.def"
gds   = "build/dtu/final.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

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
reason = "dropped-record count, a 3-bit Gray count into a two-flop synchronizer for STATUS.CORE_DROPPED; it advances by two when two records drop in one cycle, and the bus side reads only a change of it"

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
scheme = "synchroniser"
from   = ["u_tap.u_status.stop_state"]
reason = "sequencer state at the stop into a two-flop synchronizer on tck; it is steady while clk_stop is high, and the tck end takes it only where it agrees at two edges with clk_stop high"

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
# Faults: crossing assertions
# ==============================================================================

# Each fault lets qualified data move while the far side may read it, or
# captures something other than the data launched. The crossing assertions,
# bound into every testbench run by make cdc-checks, must fail on each.
[[fault]]
patch   = "tests/faults/core_write_wait_short.patch"
command = "make cdc-checks"
says    = "a configuration shadow changed while the core command was open"

[[fault]]
patch   = "tests/faults/command_code_late.patch"
command = "make cdc-checks"
says    = "cmd_code changed while the core command was open"

[[fault]]
patch   = "tests/faults/comparator_load_swap.patch"
command = "make cdc-checks"
says    = "a comparator loaded other values than its shadow held"

[[fault]]
patch   = "tests/faults/snapshot_follows_state.patch"
command = "make cdc-checks"
says    = "the status snapshot changed while its request was open"

[[fault]]
patch   = "tests/faults/status_takes_raw_state.patch"
command = "make cdc-checks"
says    = "state_seen did not take the snapshot"

[[fault]]
patch   = "tests/faults/stop_state_trst_reset.patch"
command = "make cdc-checks"
says    = "stop_state changed while clk_stop was high"

[[fault]]
patch   = "tests/faults/stop_path_takes_snapshot.patch"
command = "make cdc-checks"
says    = "state_seen did not take the state at the stop"

# No testbench moves scan_clk while scan_en is low, so the control-bit bound
# is proved instead, and the proof must fail on this fault.
[[fault]]
patch   = "tests/faults/occ_control_gate.patch"
command = "make occ-proof"
says    = "DONE (FAIL"

# ==============================================================================
# Faults: testbench
# ==============================================================================

# A run start that leaves CORE_DROPPED set. The run without drops after one
# with drops then reads 1.
[[fault]]
patch = "tests/faults/core_dropped_not_cleared.patch"
fails = "bench"

# A refused marker counted as a drop. A run that starts between the last drop
# of a stream that fills the FIFO with markers and the refusal that follows
# it then reads 1.
[[fault]]
patch = "tests/faults/marker_refused_counted.patch"
fails = "bench"

# The trigger reads FINAL_STATE one sample early, so a stop write that names
# the held state fires it.
[[fault]]
patch = "tests/faults/trigger_final_state_early.patch"
fails = "bench"

# The tck end never takes the state at the stop, so TAP STATUS keeps the
# state of the last handshake once clk_bus has stopped.
[[fault]]
patch = "tests/faults/tap_stop_path_cut.patch"
fails = "bench"

# The read data register takes the asynchronous bus reset again, so a reset
# asserted in the last cycle of a read clears the data under an OKAY.
[[fault]]
patch = "tests/faults/read_data_reset.patch"
fails = "bench"

# ==============================================================================
# Faults: own checks
# ==============================================================================
# Each fault damages one input of a check in the copy, and its command runs
# that check alone on that input. make -o keeps the layout stages out of the
# run, since the copy's stamps need not match its files.

[[fault]]
name    = "floorplan_cell_in_halo"
build   = "python3 tests/faults/damage_def.py build/dtu/3_place.def move 'u_ahb.resp_q$_DFF_P_' 1020 1400"
command = "make -o build/dtu/3_place.def check-floorplan"
says    = "FAIL  keep-outs: cell u_ahb.resp_q$_DFF_P_ lies within 40.0 um of u_trace_buf.g_bank[0].u_hi.u_macro"
needs   = ["build/dtu/3_place.def", "build/dtu/1_floorplan.def"]

[[fault]]
name    = "route_open_net"
build   = "python3 tests/faults/damage_def.py build/dtu/5_route.def unroute 'u_ahb.resp_q$_DFF_P_:D'"
command = "make -o build/dtu/5_route.def ci-route"
says    = "FAIL  unrouted: 1 of "
needs   = ["build/dtu/5_route.def"]

# The leaf buffer of the clk_core tree that clocks a comparator flop becomes
# the weakest buffer of the kit. (One stage higher, on the layout of run
# r52, the weak buffer drove only leaf buffers and stayed within every
# target, so the fault no longer failed the check.)
[[fault]]
name    = "clock_tree_weak_buffer"
build   = "python3 tests/faults/damage_def.py build/dtu/final.def swap 'u_core.g_cmp[0].u_cmp.match$_DFF_PN0_:CLK' sg13g2_buf_1 --up 0"
command = "make -o build/dtu/final.def clock-report CLOCK_DEF=build/dtu/final.def CLOCK_SPEF=build/dtu/views/dtu_{corner}.spef CLOCK_REPORT_FILE=build/dtu/checks/clock_tree.rpt"
says    = "func slow: clk_core has 9 clock pins over the clock-path slew limit"
needs   = ["build/dtu/final.def", "build/dtu/views/dtu_slow.spef", "build/dtu/views/dtu_typ.spef", "build/dtu/views/dtu_fast.spef"]
release = true

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/damage_def.py build/dtu/final.def cut 'u_core_link.g_shadow[2].mask[2]$_DFF_PN0_' SCD"
command = "make -o build/dtu/final.def scan-shift SCAN_DEF=build/dtu/final.def THREADS=4"
says    = "SCAN SHIFT FAIL chains=16"
needs   = ["build/dtu/final.def"]

[[fault]]
name    = "tap_shift_gate"
build   = "python3 tests/faults/damage_def.py build/dtu/final.def dual 'u_tap.dr[5]$_DFFE_PP_:D'"
command = "make -o build/dtu/final.def tap-capture TAP_DEF=build/dtu/final.def"
says    = "TAP CAPTURE FAIL cases=22"
needs   = ["build/dtu/final.def"]

# A gate of the TAP controller's next-state logic turned into its dual,
# which the check's first three cases did not tell apart
[[fault]]
name    = "tap_state_gate"
build   = "python3 tests/faults/damage_def.py build/dtu/final.def dual 'u_tap.state[1]$_DFF_PN1_:D'"
command = "make -o build/dtu/final.def tap-capture TAP_DEF=build/dtu/final.def"
says    = "TAP CAPTURE FAIL cases=22"
needs   = ["build/dtu/final.def"]

# The netlist is not rebuilt from the patched RTL, so only the RTL run fails.
[[fault]]
name    = "reset_removed"
patch   = "tests/faults/halt_req_no_reset.patch"
command = "make -o build/dtu/synth/dtu.v reset-check"
says    = "rtl: RESET CHECK FAIL"
needs   = ["build/dtu/synth/dtu.v"]

[[fault]]
name    = "occ_short_burst"
patch   = "tests/faults/occ_short_burst.patch"
command = "make occ-check"
says    = "OCC CHECK FAIL"

[[fault]]
name    = "occ_final_count_gate"
build   = "python3 tests/faults/damage_def.py build/dtu/final.def dual 'u_occ_core.pgen_count[1]$_DFFE_NP0P_:D'"
command = "make -o build/dtu/final.def occ-check-final OCC_FINAL_DEF=build/dtu/final.def"
says    = "OCC FINAL FAIL"
needs   = ["build/dtu/final.def"]

[[fault]]
name    = "equiv_swapped_gate"
build   = "python3 tests/faults/damage_def.py build/dtu/final.def dual 'u_ahb.resp_q$_DFF_P_:D'"
command = "make -o build/dtu/final.def -o build/dtu/synth/dtu.v equiv EQUIV_DEF=build/dtu/final.def THREADS=4"
says    = "equiv: the layout netlist differs from the RTL"
needs   = ["build/dtu/final.def", "build/dtu/synth/dtu.v", "build/dtu/synth/stages"]
release = true
