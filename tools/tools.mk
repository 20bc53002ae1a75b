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
PNR_HOOKS      := $(CURDIR)/tools/hooks
TOOL_VERSIONS   = $(SYNTH) --version; $(PNR) --version

export PNR_HOOKS
