# ============================================================================
# tap_capture.mk    Scan capture of the TAP on the layout netlist
# ============================================================================

TAP_DEF        ?= $(LAST_DEF)
TAP_REPORT     ?= $(BUILD_DIR)/reports/scan_chains.rpt
TAP_DIR        ?= $(BUILD_DIR)/checks/tap_capture
TAP_THREADS    ?= 4
TAP_TIMEOUT_S  ?= 300

TAP_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TAP_RTL        := rtl/dtu_tap.sv rtl/dtu_tap_status.sv rtl/dtu_rst_mux.sv rtl/dtu_rst_sync.sv rtl/dtu_sync.sv rtl/dtu_icg.sv

# Zero-delay layout netlist beside the RTL of the TAP, which the testbench
# loads by register name as its reference
TAP_SIM         = $(SIM) sim --timescale 1ns/1ps -nospecify --threads $(TAP_THREADS) --seed 1 \
                  --top tap_capture_tb +incdir+$(TAP_DIR) $(TAP_RTL) -f scripts/tap_capture.f \
                  $(TAP_DIR)/dtu_layout.v +cells=$(TAP_DIR)/cells.txt

.PHONY: tap-capture

tap-capture: $(TAP_DEF)
	@rm -rf $(TAP_DIR) && mkdir -p $(TAP_DIR)
	TAP_DEF=$(TAP_DEF) TAP_REPORT=$(TAP_REPORT) TAP_DIR=$(TAP_DIR) \
	  $(PNR) -no_splash -no_init -threads $(TAP_THREADS) -exit scripts/tap_capture.tcl \
	  > $(TAP_DIR)/netlist.log 2>&1 || { tail -n 20 $(TAP_DIR)/netlist.log; exit 1; }
	@tail -n 1 $(TAP_DIR)/netlist.log
	python3 scripts/tap_capture.py --report $(TAP_REPORT) --out $(TAP_DIR) $(TAP_RTL) $(TAP_MODELS)
	timeout $(TAP_TIMEOUT_S) $(TAP_SIM) > $(TAP_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v 'second writer' $(TAP_DIR)/sim.log | tail -n 28; \
	  if [ $$status -eq 124 ]; then echo "TAP CAPTURE FAIL time-out after $(TAP_TIMEOUT_S) s"; fi; \
	  test $$status -eq 0 && grep -q '^TAP CAPTURE PASS' $(TAP_DIR)/sim.log
