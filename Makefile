# ============================================================================
# Makefile    Chiavari-DTU build from RTL to placed layout
# ============================================================================

include tools/tools.mk
-include tools/occ_check.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

TOP            := dtu
BUILD_DIR      := build/$(TOP)
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE       ?= constraints/func.sdc
SDC_FILES       = $(sort $(wildcard $(dir $(SDC_FILE))*.sdc))
N_BUS_CMP      ?=
SIGNOFF_DIR    := build/signoff

STAMP_DIR      := $(BUILD_DIR)/stamps
LOG_DIR        := $(BUILD_DIR)/logs
NETLIST        := $(BUILD_DIR)/synth/$(TOP).v

export TOP BUILD_DIR SDC_FILE NETLIST N_BUS_CMP
export RTL_FILES := $(RTL_FILES)

.PHONY: all synth floorplan pdn place early check-floorplan clean FORCE

all: place

synth:     $(NETLIST)
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn:       $(BUILD_DIR)/2_pdn.odb
place:     $(BUILD_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# Each stage has a stamp that holds the hash of everything it reads. The
# stamp is rewritten only when that hash changes, so a stage reruns when the
# content of an input changes and not when a file is merely touched.
settings = echo 'source flow/settings.tcl; foreach a {$(1)} { foreach k [lsort [array names $$a]] { puts "$$a $$k [set $${a}($$k)]" } }' | tclsh

define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMP_DIR)/synth.sha: FORCE
	$(call write_stamp,sha256sum $(RTL_FILES) $(SDC_FILES) tools/synth.tcl; echo "N_BUS_CMP=$(N_BUS_CMP)"; $(SYNTH) --version)

$(STAMP_DIR)/floorplan.sha: FORCE
	$(call write_stamp,sha256sum $(NETLIST) $(SDC_FILES) flow/common.tcl flow/floorplan.tcl flow/scan_insert.tcl; $(call settings,common floorplan scan); $(PNR) --version)

$(STAMP_DIR)/pdn.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/1_floorplan.def flow/common.tcl flow/pdn.tcl; $(call settings,common floorplan pdn); $(PNR) --version)

$(STAMP_DIR)/place.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/2_pdn.def $(SDC_FILES) flow/common.tcl flow/place.tcl; $(call settings,common floorplan scan place); $(PNR) --version)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(@D) $(LOG_DIR)
	SYNTH_DIR=$(@D) $(SYNTH_CMD) > $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

$(BUILD_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LOG_DIR)
	$(PNR_CMD) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || { tail -30 $(LOG_DIR)/floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/reports/floorplan.rpt

$(BUILD_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn.sha
	@mkdir -p $(LOG_DIR)
	$(PNR_CMD) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1 || { tail -30 $(LOG_DIR)/pdn.log; exit 1; }

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	@mkdir -p $(LOG_DIR)
	$(PNR_CMD) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || { tail -30 $(LOG_DIR)/place.log; exit 1; }
	@cat $(BUILD_DIR)/reports/place_timing.rpt

# The stamps of later stages hash the DEF of the stage before.
$(BUILD_DIR)/1_floorplan.def: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/2_pdn.def: $(BUILD_DIR)/2_pdn.odb
$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb
$(STAMP_DIR)/floorplan.sha: | $(NETLIST)
$(STAMP_DIR)/pdn.sha: | $(BUILD_DIR)/1_floorplan.odb
$(STAMP_DIR)/place.sha: | $(BUILD_DIR)/2_pdn.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/3_place.def
	openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

early: $(BUILD_DIR)/3_place.def
	@test -f signoff/dtu.toml || { echo "early: signoff/dtu.toml is missing"; exit 1; }
	signoff run signoff/dtu.toml --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_DIR)/early

clean:
	rm -rf $(BUILD_DIR)

FORCE:
