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

# ============================================================================
# Both controllers in the layout netlist
# ============================================================================

# The Makefile includes this file ahead of its own build paths, so the
# defaults are expanded only where they are used.
OCC_FINAL_DEF     ?= $(LAST_DEF)
OCC_FINAL_DIR      = $(BUILD_DIR)/checks/occ_final
OCC_FINAL_THREADS := 4
OCC_FINAL_TIMEOUT := 300

.PHONY: occ-check-final

occ-check-final: $(OCC_FINAL_DEF)
	@rm -rf $(OCC_FINAL_DIR) && mkdir -p $(OCC_FINAL_DIR)
	OCC_FINAL_DEF=$(OCC_FINAL_DEF) OCC_FINAL_DIR=$(OCC_FINAL_DIR) \
	  laypnr -no_splash -no_init -threads $(OCC_FINAL_THREADS) -exit scripts/occ_final.tcl \
	  > $(OCC_FINAL_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(OCC_FINAL_DIR)/netlist.log; exit 1; }
	@grep '^occ final:' $(OCC_FINAL_DIR)/netlist.log
	timeout $(OCC_FINAL_TIMEOUT) poppy sim --top occ_final_tb \
	  --timescale 1ns/1ps \
	  -nospecify \
	  --threads $(OCC_FINAL_THREADS) \
	  --seed 1 \
	  +incdir+$(OCC_FINAL_DIR) -f scripts/occ_final.f $(OCC_FINAL_DIR)/dtu_layout.v \
	  +bus_period_ps=$(OCC_PERIOD_bus) +core_period_ps=$(OCC_PERIOD_core) \
	  > $(OCC_FINAL_DIR)/sim.log 2>&1; \
	status=$$?; \
	test $$status -ne 124 || echo "occ-check-final: no result within $(OCC_FINAL_TIMEOUT) s"; \
	tail -n 16 $(OCC_FINAL_DIR)/sim.log; \
	test $$status -eq 0 && grep -q '^OCC FINAL PASS' $(OCC_FINAL_DIR)/sim.log
