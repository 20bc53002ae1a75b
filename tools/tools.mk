# ============================================================================
# tools.mk    Tool commands for the build
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck

# ----------------------------------------------------------------------------
# Commands used by the Makefile
# ----------------------------------------------------------------------------
THREADS        ?= 8
SYNTH_CMD       = $(SYNTH) tools/synth.tcl
PNR_CMD         = $(PNR) -no_splash -no_init -threads $(THREADS) -exit
PNR_SERIAL_CMD  = $(PNR) -no_splash -no_init -threads 1 -exit
PNR_HOOKS      := $(CURDIR)/tools/hooks
TOOL_VERSIONS   = $(SYNTH) --version; $(PNR) --version

export PNR_HOOKS

# ----------------------------------------------------------------------------
# Installed programs
# ----------------------------------------------------------------------------
REQUIRED_PROGRAMS := $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad verilator klayout sby yosys yices-smt2 python3 signoff

.PHONY: check-tools
check-tools:
	@for program in $(REQUIRED_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "check-tools: $$program is not installed"; exit 1; }; \
	done
	@test -d "$(PDK_ROOT)/ihp-sg13g2" || { echo "check-tools: the IHP SG13G2 kit is missing"; exit 1; }
	@echo "check-tools: all programs and the kit are present"
