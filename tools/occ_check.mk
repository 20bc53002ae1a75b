# ============================================================================
# occ_check.mk    Clock controller netlist check
# ============================================================================

OCC_DIR      := build/occ
OCC_RTL      := rtl/dtu_occ.sv rtl/dtu_icg.sv rtl/dtu_clk_mux.sv rtl/dtu_sync.sv
OCC_TB       := tb/occ_check_tb.sv
OCC_NETLIST  := $(OCC_DIR)/dtu_occ.v
OCC_THREADS  := 2

OCC_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
OCC_LIB      := $(OCC_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OCC_TECH_LEF := $(OCC_CELLS)/lef/sg13g2_tech.lef
OCC_MODELS   := $(OCC_CELLS)/verilog/sg13g2_udp.v $(OCC_CELLS)/verilog/sg13g2_stdcell.v

# Periods in ps, clk_bus for u_occ_bus and clk_core for u_occ_core
OCC_PERIOD_bus  := 7500
OCC_PERIOD_core := 6000

.PHONY: occ-check occ-check-bus occ-check-core

occ-check: occ-check-bus occ-check-core

# ============================================================================
# Synthesis
# ============================================================================

# The wrappers stay modules of their own, so that the testbench can read the
# gate output by the same name in the RTL and in the netlist.
$(OCC_NETLIST): $(OCC_RTL) tools/occ_check.mk
	mkdir -p $(OCC_DIR)
	gatesyn --top dtu_occ \
	  --lib $(OCC_LIB) \
	  --lef $(OCC_TECH_LEF) \
	  --same-polarity \
	  --registers keep \
	  --reset scan_en \
	  --keep dtu_icg --keep dtu_clk_mux --keep-ports \
	  --threads $(OCC_THREADS) \
	  --stat $(OCC_DIR)/dtu_occ.stat \
	  -o $@.tmp \
	  $(OCC_RTL) > $(OCC_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(OCC_DIR)/synth.log; exit 1; }
	mv $@.tmp $@

# ============================================================================
# Zero-delay netlist simulation
# ============================================================================

occ-check-bus occ-check-core: occ-check-%: $(OCC_NETLIST) $(OCC_TB)
	poppy sim --top occ_check_tb \
	  --timescale 1ns/1ps \
	  -nospecify \
	  --threads $(OCC_THREADS) \
	  --seed 1 \
	  $(OCC_MODELS) $(OCC_NETLIST) $(OCC_TB) \
	  +period_ps=$(OCC_PERIOD_$*) > $(OCC_DIR)/sim_$*.log 2>&1; \
	status=$$?; \
	tail -n 8 $(OCC_DIR)/sim_$*.log; \
	test $$status -eq 0 && grep -q '^OCC CHECK PASS' $(OCC_DIR)/sim_$*.log
