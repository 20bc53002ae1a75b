# ============================================================================
# sim.mk    Simulator command lines for the scan and reset checks
# ============================================================================

CHECK_THREADS  ?= 4

SIM_RUN         = $(SIM) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --seed 1

# Zero-delay shift of the layout netlist, with the chain lengths as plusargs
SCAN_SHIFT_SIM  = $(SIM_RUN) --top scan_shift_tb -f scripts/scan_shift.f \
                  $(SCAN_DIR)/dtu_scan.v -f $(SCAN_DIR)/chains.f

# Four-state reset run, followed by the RTL files or a netlist
RESET_CHECK_SIM = $(SIM_RUN) --top reset_check_tb -f scripts/reset_check.f

# RTL testbench with the crossing assertions bound in, one run per plusarg set
CDC_CHECK_SIM   = $(SIM_RUN) --top dtu_tb -f $(CDC_DIR)/bench.f
