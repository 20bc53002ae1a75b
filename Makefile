# ============================================================================
# Makefile    Chiavari-DTU build from RTL to GDS and sign-off
# ============================================================================

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk
-include tools/occ_check.mk
include tools/tap_capture.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

TOP            := dtu
N_BUS_CMP      ?=

# BLOCK selects what is built: dtu, the flow from the RTL, or an ECO block
# listed in ECO_BLOCKS, which patches a copy of the sources in its own build
# folder and edits the final database of dtu. No ECO block is listed. The
# ECO block of release 1.1.1 (eco/dtu_eco1) builds at the commit that the
# README names, since its patches are part of these sources.
RELEASE_BLOCK  := dtu
ECO_BLOCKS     :=
BLOCK          ?= $(RELEASE_BLOCK)
BUILD_DIR      := build/$(BLOCK)

ifeq ($(BLOCK),$(RELEASE_BLOCK))
SOURCE_DIR     :=
SIGNOFF_DIR    := build/signoff
else ifneq ($(filter $(BLOCK),$(ECO_BLOCKS)),)
SOURCE_DIR     := $(BUILD_DIR)/src/
SIGNOFF_DIR    := build/signoff/$(BLOCK)
else
$(error BLOCK=$(BLOCK) is neither $(RELEASE_BLOCK) nor one of $(ECO_BLOCKS))
endif

RTL_FILES      := $(sort $(wildcard $(SOURCE_DIR)rtl/*.sv))
SDC_FILE       := $(SOURCE_DIR)constraints/func.sdc
SDC_FILES       = $(sort $(wildcard $(dir $(SDC_FILE))*.sdc))
DESIGN_JSON    := $(SOURCE_DIR)design.json
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
PICTURE        := doc/$(subst $(RELEASE_BLOCK),layout,$(BLOCK)).png

STAMP_DIR      := $(BUILD_DIR)/stamps
LOG_DIR        := $(BUILD_DIR)/logs
NETLIST        := $(BUILD_DIR)/synth/$(TOP).v

# Layout stage that the checks read, the last one that the flow builds
ifeq ($(BLOCK),$(RELEASE_BLOCK))
LAST_DEF       ?= $(BUILD_DIR)/5_route.def
else
LAST_DEF       ?= $(BUILD_DIR)/final.def
endif
CHECK_DIR      := $(BUILD_DIR)/checks

export TOP BUILD_DIR SDC_FILE NETLIST N_BUS_CMP
export RTL_FILES := $(RTL_FILES)

.PHONY: all synth floorplan pdn place early check-floorplan clean FORCE
.PHONY: scan-shift reset-check tm2-check equiv ir-sources cdc-checks occ-proof
.PHONY: cts clock-report
.PHONY: route finish gds views picture ci-route
.PHONY: views-check views-check-fault unit-picture

all: place

synth:     $(NETLIST)
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn:       $(BUILD_DIR)/2_pdn.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
finish:    $(BUILD_DIR)/final.odb
gds:       $(BUILD_DIR)/final.gds
picture:   $(PICTURE)

VIEW_DIR       := $(BUILD_DIR)/views
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift capture
VIEW_ABSTRACT  := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_pg.v
VIEW_SDC       := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_TIMING    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_CLOCKS    := $(VIEW_DIR)/$(TOP)_clock_tree.rpt

views:     $(VIEW_DIR)/$(TOP).gds $(VIEW_ABSTRACT) $(VIEW_SDC) $(VIEW_TIMING) $(VIEW_CLOCKS)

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

ifeq ($(BLOCK),$(RELEASE_BLOCK))
$(STAMP_DIR)/synth.sha: FORCE
	$(call write_stamp,sha256sum $(RTL_FILES) $(SDC_FILES) tools/synth.tcl; echo "N_BUS_CMP=$(N_BUS_CMP)"; $(SYNTH) --version)

$(STAMP_DIR)/floorplan.sha: FORCE
	$(call write_stamp,sha256sum $(NETLIST) $(SDC_FILES) flow/common.tcl flow/floorplan.tcl flow/scan_insert.tcl; $(call settings,common floorplan scan); $(PNR) --version)

$(STAMP_DIR)/pdn.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/1_floorplan.def flow/common.tcl flow/pdn.tcl; $(call settings,common floorplan pdn); $(PNR) --version)

$(STAMP_DIR)/place.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/2_pdn.def $(SDC_FILES) flow/common.tcl flow/place.tcl; $(call settings,common floorplan scan place); $(PNR) --version)

$(STAMP_DIR)/cts.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/3_place.def $(SDC_FILES) flow/common.tcl flow/clock_procs.tcl flow/cts.tcl $(patsubst $(CURDIR)/%,%,$(wildcard $(PNR_HOOKS)/cts_*.tcl)); $(call settings,common floorplan cts); $(PNR) --version)

$(STAMP_DIR)/route.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/4_cts.def $(SDC_FILES) flow/common.tcl flow/clock_procs.tcl flow/clock_trim.tcl flow/extract.tcl flow/route.tcl $(patsubst $(CURDIR)/%,%,$(wildcard $(PNR_HOOKS)/route_*.tcl)); $(call settings,common floorplan cts route finish); $(PNR) --version)

$(STAMP_DIR)/finish.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/5_route.def flow/common.tcl flow/extract.tcl flow/finish.tcl; $(call settings,common route finish); $(PNR) --version)
endif

$(STAMP_DIR)/views.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef $(SDC_FILES) flow/common.tcl flow/views.tcl; $(call settings,common finish); $(PNR) --version)

$(STAMP_DIR)/gds.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/final.def scripts/merge_gds.py; klayout -v)

ifeq ($(BLOCK),$(RELEASE_BLOCK))
$(STAMP_DIR)/picture.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/final.def scripts/layout_picture.tcl; openroad -version)
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
ifeq ($(BLOCK),$(RELEASE_BLOCK))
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

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	@mkdir -p $(LOG_DIR)
	$(PNR_CMD) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || { tail -30 $(LOG_DIR)/cts.log; exit 1; }
	@cat $(BUILD_DIR)/reports/cts_timing.rpt

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	@mkdir -p $(LOG_DIR)
	$(PNR_CMD) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || { tail -30 $(LOG_DIR)/route.log; exit 1; }
	@grep ' all ' $(BUILD_DIR)/reports/route_timing.rpt
	@cat $(BUILD_DIR)/reports/route_summary.rpt

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/finish.sha
	@mkdir -p $(LOG_DIR)
	$(PNR_CMD) flow/finish.tcl > $(LOG_DIR)/finish.log 2>&1 || { tail -30 $(LOG_DIR)/finish.log; exit 1; }

# The stamps of later stages hash the DEF of the stage before.
$(BUILD_DIR)/1_floorplan.def: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/2_pdn.def: $(BUILD_DIR)/2_pdn.odb
$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/5_route.def: $(BUILD_DIR)/5_route.odb
$(STAMP_DIR)/floorplan.sha: | $(NETLIST)
$(STAMP_DIR)/pdn.sha: | $(BUILD_DIR)/1_floorplan.odb
$(STAMP_DIR)/place.sha: | $(BUILD_DIR)/2_pdn.odb
$(STAMP_DIR)/cts.sha: | $(BUILD_DIR)/3_place.odb
$(STAMP_DIR)/route.sha: | $(BUILD_DIR)/4_cts.odb
$(STAMP_DIR)/finish.sha: | $(BUILD_DIR)/5_route.odb
else
include eco/eco.mk
endif

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract with both netlists, each mode's constraints and each corner's
# timing view and parasitics come from a session of their own.
$(VIEW_ABSTRACT) &: $(STAMP_DIR)/views.sha
	@mkdir -p $(LOG_DIR)
	VIEW_PART=abstract $(PNR_CMD) flow/views.tcl > $(LOG_DIR)/views_abstract.log 2>&1 || { tail -30 $(LOG_DIR)/views_abstract.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.sdc: $(STAMP_DIR)/views.sha
	@mkdir -p $(LOG_DIR)
	VIEW_PART=constraints VIEW_MODE=$* $(PNR_CMD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(STAMP_DIR)/views.sha $(VIEW_SDC)
	@mkdir -p $(LOG_DIR)
	VIEW_PART=timing VIEW_CORNER=$* $(PNR_CMD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -30 $(LOG_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@

# The report is the view, also where the trees miss a target. Those misses
# fail make clock-report, which make signoff runs as a check of its own.
$(VIEW_CLOCKS): $(BUILD_DIR)/final.def $(VIEW_TIMING) $(SDC_FILES) flow/settings.tcl scripts/clock_report.tcl
	@rm -f $@
	$(MAKE) clock-report CLOCK_DEF=$(BUILD_DIR)/final.def CLOCK_SPEF=$(VIEW_DIR)/$(TOP)_{corner}.spef \
	  CLOCK_REPORT_FILE=$@ || grep -q '^FAIL' $@

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/gds.sha
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/gds.log

ifeq ($(BLOCK),$(RELEASE_BLOCK))
$(PICTURE): $(STAMP_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_FILE=$@ \
	  openroad -no_splash -no_init -exit scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/picture.log
endif

# Later stamps hash the final DEF and parasitics.
$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb
$(STAMP_DIR)/views.sha: | $(BUILD_DIR)/final.odb
$(STAMP_DIR)/gds.sha: | $(BUILD_DIR)/final.odb
$(STAMP_DIR)/picture.sha: | $(BUILD_DIR)/final.odb

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------
# Reads the views as they stand and builds nothing. The LEF and each corner's
# Liberty link into a small top with flops on every port, each mode's SDC is
# read on the netlist without supply pins, both netlists are linked, each
# corner's SPEF is annotated onto the netlist, and the GDS is opened against
# the LEF. Every part runs, and the target fails at the end if one failed.
CHECK_VIEW_DIR    ?= $(VIEW_DIR)
VIEWS_CHECK_DIR   ?= $(CHECK_DIR)/views
VIEWS_CHECK_PARTS ?= $(foreach corner,$(VIEW_CORNERS),abstract:$(corner)) \
                     $(foreach mode,$(VIEW_MODES),constraints:$(mode)) \
                     netlist:plain netlist:supply \
                     $(foreach corner,$(VIEW_CORNERS),parasitics:$(corner)) \
                     clocks gds

views-check:
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@failed=""; \
	for part in $(VIEWS_CHECK_PARTS); do \
	  log=$(VIEWS_CHECK_DIR)/$${part/:/.}.log; \
	  if [ $$part = gds ]; then \
	    klayout -zz -r scripts/views_gds.py -rd view_dir=$(CHECK_VIEW_DIR) -rd top=$(TOP) > $$log 2>&1; \
	  else \
	    CHECK_VIEW_DIR=$(CHECK_VIEW_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_PART=$$part \
	      openroad -no_splash -no_init -threads 4 -exit scripts/views_check.tcl > $$log 2>&1; \
	  fi; \
	  status=$$?; \
	  grep '^views-check' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^views-check: $$part PASS" $$log; then failed="$$failed $$part"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: every view read back"

# ----------------------------------------------------------------------------
# Read-back faults
# ----------------------------------------------------------------------------
# tests/cases/views holds a small block whose Liberty lacks a pin of its
# netlist, whose LEF obstructs the supply layer over the strap ends, and
# whose SDC names a port that the netlist does not have. Each part must fail
# on it and print the fault.
comma          := ,
define newline


endef

define views_fault
	@log=$(CHECK_DIR)/views_fault/$(subst :,.,$(1)).log; mkdir -p $(CHECK_DIR)/views_fault; \
	if $(MAKE) --no-print-directory views-check CHECK_VIEW_DIR=tests/cases/views \
	     VIEWS_CHECK_DIR=$(CHECK_DIR)/views_fault/$(subst :,.,$(1)) VIEWS_CHECK_PARTS=$(1) > $$log 2>&1; then \
	  cat $$log; echo "views-check-fault: $(1) passed on the bad case"; exit 1; \
	fi; \
	grep -F "$(2)" $$log || { cat $$log; echo "views-check-fault: $(1) failed without printing its fault"; exit 1; }
endef

views-check-fault:
	$(call views_fault,abstract:slow,pin ahb_hwrite: in the netlist$(comma) not in the Liberty)
	$(call views_fault,abstract:slow,supply pin VDD: west end of the strap at y = 30.00 um lies under an obstruction on TopMetal2)
	$(call views_fault,constraints:func,port 'ahb_hwdata[0]' not found)
	@echo "views-check-fault: every part failed on its fault"

ci: views-check-fault

# ----------------------------------------------------------------------------
# Placement picture with the units marked
# ----------------------------------------------------------------------------
unit-picture: doc/units.png

$(STAMP_DIR)/unit_picture.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/final.def scripts/unit_picture.py; klayout -v)

$(STAMP_DIR)/unit_picture.sha: | $(BUILD_DIR)/final.odb

doc/units.png: $(STAMP_DIR)/unit_picture.sha
	@mkdir -p $(LOG_DIR)
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(BUILD_DIR)/final.def -rd picture_file=$@ \
	  > $(LOG_DIR)/unit_picture.log 2>&1 || { tail -20 $(LOG_DIR)/unit_picture.log; exit 1; }
	@tail -n 2 $(LOG_DIR)/unit_picture.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
PLACED_DEF     ?= $(BUILD_DIR)/3_place.def
FLOORPLAN_DEF  ?= $(BUILD_DIR)/1_floorplan.def
CHAIN_SPREAD   ?= 1

check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHAIN_SPREAD=$(CHAIN_SPREAD) \
	  $(PNR_SERIAL_CMD) scripts/check_floorplan.tcl

early: $(BUILD_DIR)/3_place.def
	@test -f signoff/dtu.toml || { echo "early: signoff/dtu.toml is missing"; exit 1; }
	signoff run signoff/dtu.toml --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_DIR)/early

# ----------------------------------------------------------------------------
# Routed layout for CI
# ----------------------------------------------------------------------------
# Fails on an unrouted net or a signal above Metal5, and on a router
# violation or negative slack in any mode and corner that signoff/pending
# does not list.
ci-route: $(LAST_DEF)
	python3 scripts/route_check.py --def $(LAST_DEF) \
	  --drc $(BUILD_DIR)/reports/route_drc.rpt --timing $(BUILD_DIR)/reports/route_timing.rpt \
	  --pending signoff/pending --block $(BLOCK)

# ----------------------------------------------------------------------------
# Clock trees against their targets
# ----------------------------------------------------------------------------
CLOCK_DEF      ?= $(LAST_DEF)
CLOCK_SPEF     ?= $(basename $(CLOCK_DEF)).spef
CLOCK_REPORT_FILE ?=

clock-report: $(CLOCK_DEF)
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT_FILE=$(CLOCK_REPORT_FILE) openroad -no_splash -no_init -threads 1 -exit scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Timing exceptions and the endpoints they cover
# ----------------------------------------------------------------------------
EXCEPT_DEF     ?= $(BUILD_DIR)/final.def
EXCEPT_SPEF    ?= $(wildcard $(VIEW_DIR)/$(TOP)_slow.spef)

.PHONY: exception-table
exception-table:
	EXCEPT_DEF=$(EXCEPT_DEF) EXCEPT_SPEF=$(EXCEPT_SPEF) openroad -no_splash -no_init -exit scripts/exception_table.tcl

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DEF       ?= $(LAST_DEF)
SCAN_REPORT    ?= $(BUILD_DIR)/reports/scan_chains.rpt
SCAN_DIR       := $(CHECK_DIR)/scan_shift

scan-shift: $(SCAN_DEF)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_REPORT=$(SCAN_REPORT) SCAN_DIR=$(SCAN_DIR) \
	  $(PNR_CMD) scripts/scan_shift.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/netlist.log
	$(SCAN_SHIFT_SIM) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  tail -n 20 $(SCAN_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Four-state reset check, RTL and synthesized netlist
# ----------------------------------------------------------------------------
RESET_NETLIST  ?= $(NETLIST)
RESET_DIR      := $(CHECK_DIR)/reset

reset-check: $(RESET_NETLIST)
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	$(RESET_CHECK_SIM) $(RTL_FILES) > $(RESET_DIR)/rtl.log 2>&1; echo $$? > $(RESET_DIR)/rtl.status
	$(RESET_CHECK_SIM) $(RESET_NETLIST) > $(RESET_DIR)/netlist.log 2>&1; echo $$? > $(RESET_DIR)/netlist.status
	@failed=0; \
	for run in rtl netlist; do \
	  { grep '^ERROR' $(RESET_DIR)/$$run.log | head -n 5; grep -E '^(checks|RESET CHECK)' $(RESET_DIR)/$$run.log; } \
	    | sed "s/^/$$run: /"; \
	  if [ "$$(cat $(RESET_DIR)/$$run.status)" != 0 ] || ! grep -q '^RESET CHECK PASS' $(RESET_DIR)/$$run.log; then \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Crossing assertions and the control-bit proof
# ----------------------------------------------------------------------------
# Every testbench run again, with the assertions on the qualified crossing
# data bound into the RTL. The sign-off bench may not reach inside the
# design, so they run here.
CDC_DIR        := $(CHECK_DIR)/cdc_checks
CDC_CHECKS     := $(SOURCE_DIR)tb/dtu_tb_cdc_checks.sv

cdc-checks:
	@rm -rf $(CDC_DIR) && mkdir -p $(CDC_DIR)
	python3 scripts/bench_files.py $(DESIGN_JSON) $(CDC_CHECKS) > $(CDC_DIR)/bench.f
	python3 scripts/bench_files.py $(DESIGN_JSON) --plusargs > $(CDC_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/_/g' -e 's/[+=]/-/g'); \
	  $(CDC_CHECK_SIM) $$args > $(CDC_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CDC_DIR)/$$name.log; then \
	    echo "cdc-checks: $$name passed"; \
	  else \
	    echo "cdc-checks: $$name failed"; grep -i -m 3 'error' $(CDC_DIR)/$$name.log; failed=1; \
	  fi; \
	done < $(CDC_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "CDC CHECKS FAIL"; exit 1; fi; \
	echo "CDC CHECKS PASS"

# The control bits hold while either pulse generator runs
OCC_PROOF_DIR  := $(CHECK_DIR)/occ_proof

occ-proof:
	@rm -rf $(OCC_PROOF_DIR) && mkdir -p $(dir $(OCC_PROOF_DIR))
	sby -f -d $(OCC_PROOF_DIR) formal/occ_control.sby > $(OCC_PROOF_DIR).log 2>&1; status=$$?; \
	  tail -n 3 $(OCC_PROOF_DIR).log; test $$status -eq 0 && grep -q 'DONE (PASS' $(OCC_PROOF_DIR).log

# ----------------------------------------------------------------------------
# TopMetal2 wide-line spacing (TM2.bR)
# ----------------------------------------------------------------------------
TM2_LAYOUT     ?= $(LAST_DEF)

tm2-check: $(TM2_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/tm2_spacing.py $(TM2_LAYOUT) --report $(CHECK_DIR)/tm2_spacing.rpt

# ----------------------------------------------------------------------------
# Equivalence of the last layout netlist to the RTL
# ----------------------------------------------------------------------------
# The verdict line is not echoed, so its messages appear only when they hold.
EQUIV_DEF      ?= $(LAST_DEF)
EQUIV_DIR      := $(CHECK_DIR)/equiv

equiv: $(EQUIV_DEF) $(NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_DEF=$(EQUIV_DEF) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(PNR_CMD) scripts/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(EQUIV_REF) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	($(EQUIV_RUN)) > $(EQUIV_DIR)/equiv.log 2>&1; echo $$? > $(EQUIV_DIR)/status; \
	  tail -n 3 $(EQUIV_DIR)/equiv.log
	@status=$$(cat $(EQUIV_DIR)/status); \
	  $(EQUIV_VERDICT); \
	  test $$status -eq 0

# ----------------------------------------------------------------------------
# Supply feed points of the IR drop check
# ----------------------------------------------------------------------------
# The committed list must match the grid of the layout, so the target fails
# when writing it changes the file.
IR_SOURCES     := signoff/$(TOP).sources.toml

ir-sources: $(BUILD_DIR)/2_pdn.def
	python3 scripts/ir_sources.py $(BUILD_DIR)/2_pdn.def --out $(IR_SOURCES) --name "the power grid stage (2_pdn.def)"
	@git diff --quiet -- $(IR_SOURCES) || { echo "ir-sources: $(IR_SOURCES) differs from the committed list"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The sign-off checks of the sources first, then the flow at full size
# through detailed routing and the project's own checks on its last layout.
# The clock report reads the final layout with the timing views' parasitics
# of each corner, as in sign-off, since the routing stage's single nominal
# extraction can move an SRAM lead by a few picoseconds.
CI_CHECKS      ?= lock,design,bench,mutants,coverage

.PHONY: ci
ci: check-tools
	signoff run signoff/dtu.toml --only $(CI_CHECKS) --out $(SIGNOFF_DIR)/ci
	$(MAKE) occ-check
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) ci-route
	$(MAKE) occ-check-final
	$(MAKE) finish $(VIEW_TIMING)
	$(MAKE) clock-report CLOCK_DEF=$(BUILD_DIR)/final.def CLOCK_SPEF=$(VIEW_DIR)/$(TOP)_{corner}.spef || \
	  { grep -q '^clock_report ' signoff/pending && echo "ci: the clock-tree misses are listed in signoff/pending"; }
	$(MAKE) scan-shift
	$(MAKE) tap-capture
	$(MAKE) reset-check
	$(MAKE) cdc-checks
	$(MAKE) occ-proof
	$(MAKE) tm2-check
	$(MAKE) equiv
	$(foreach block,$(ECO_BLOCKS),$(MAKE) ci-eco BLOCK=$(block)$(newline))

# An ECO block: its lock, patched bench and model, the ECO stage on the
# release's routed database through detailed routing, the route check, and
# the sign-off command's crossing and frozen-layout checks.
.PHONY: ci-eco
ci-eco: check-tools
	$(MAKE) source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/ci
	$(MAKE) eco
	$(MAKE) ci-route
	signoff run $(SIGNOFF_CONFIG) --only crossings,frozen --out $(SIGNOFF_DIR)/ci_layout

# ----------------------------------------------------------------------------
# Stricter antenna check
# ----------------------------------------------------------------------------
# The kit's antenna deck, made stricter at run time so that a diode counts
# for a layer only where the net reaches it on that layer or below, on the
# merged GDS. Takes about 35 minutes on one core at full size. The fault
# case is a small generated layout with one unprotected gate.
ANTENNA_GDS    ?= $(BUILD_DIR)/final.gds
ANTENNA_TOP    ?= $(TOP)
ANTENNA_DIR    ?= $(CHECK_DIR)/antenna_strict

.PHONY: antenna-strict antenna-strict-fault
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --work $(ANTENNA_DIR)

antenna-strict-fault:
	@mkdir -p $(CHECK_DIR)/antenna_fault
	python3 tests/cases/antenna/bad_gate.py $(CHECK_DIR)/antenna_fault/bad_gate.gds
	@if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(CHECK_DIR)/antenna_fault/bad_gate.gds \
	     ANTENNA_TOP=bad_gate ANTENNA_DIR=$(CHECK_DIR)/antenna_fault/work > $(CHECK_DIR)/antenna_fault/check.log 2>&1; then \
	  cat $(CHECK_DIR)/antenna_fault/check.log; echo "antenna-strict-fault: the check passed on the bad case"; exit 1; \
	fi
	@grep -F "antenna strict: Ant.b_Metal1: 1 markers" $(CHECK_DIR)/antenna_fault/check.log || \
	  { cat $(CHECK_DIR)/antenna_fault/check.log; echo "antenna-strict-fault: the check failed without the Metal1 marker"; exit 1; }
	@echo "antenna-strict-fault: the check failed on its fault"

ci: antenna-strict-fault

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run on the final layout, then the project's own checks
# of what the command does not measure. Every check runs, and the target
# fails at the end if any of them failed. The run records its main figures
# in runs/signoff.csv, which is committed with the layout's run record.
# Takes about two and a half hours a block, most of it in the kit's extra
# DRC rules. make signoff does this for the release block and then for each
# ECO block, make signoff-block for BLOCK alone, and make own-checks runs the
# own checks alone on the built layout.
OWN_FAILED     := $(SIGNOFF_DIR)/own.failed
ANTENNA_LOG    := $(SIGNOFF_DIR)/antenna_strict.log
ANTENNA_STATUS := $(SIGNOFF_DIR)/antenna_strict.status

# An ECO block keeps the release's grid, so the supply feed points are the
# release's.
ifeq ($(BLOCK),$(RELEASE_BLOCK))
HANDOFF        := gds views picture unit-picture
GRID_CHECK     := ir-sources
else
HANDOFF        := gds views picture
GRID_CHECK     :=
endif

.PHONY: own-checks
own-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(OWN_FAILED)
	$(MAKE) check-floorplan || echo check-floorplan >> $(OWN_FAILED)
	$(MAKE) clock-report CLOCK_DEF=$(BUILD_DIR)/final.def CLOCK_SPEF=$(VIEW_DIR)/$(TOP)_{corner}.spef \
	  CLOCK_REPORT_FILE=$(VIEW_DIR)/$(TOP)_clock_tree.rpt || echo clock-report >> $(OWN_FAILED)
	$(MAKE) views-check || echo views-check >> $(OWN_FAILED)
	$(MAKE) scan-shift SCAN_DEF=$(BUILD_DIR)/final.def || echo scan-shift >> $(OWN_FAILED)
	$(MAKE) tap-capture TAP_DEF=$(BUILD_DIR)/final.def || echo tap-capture >> $(OWN_FAILED)
	$(MAKE) reset-check || echo reset-check >> $(OWN_FAILED)
	$(MAKE) cdc-checks || echo cdc-checks >> $(OWN_FAILED)
	$(MAKE) occ-proof || echo occ-proof >> $(OWN_FAILED)
	$(MAKE) tm2-check TM2_LAYOUT=$(BUILD_DIR)/final.gds || echo tm2-check >> $(OWN_FAILED)
	$(MAKE) occ-check || echo occ-check >> $(OWN_FAILED)
	$(MAKE) occ-check-final OCC_FINAL_DEF=$(BUILD_DIR)/final.def || echo occ-check-final >> $(OWN_FAILED)
	$(MAKE) equiv EQUIV_DEF=$(BUILD_DIR)/final.def || echo equiv >> $(OWN_FAILED)
	$(if $(filter no,$(OWN_ANTENNA)),,$(MAKE) antenna-strict ANTENNA_GDS=$(BUILD_DIR)/final.gds || echo antenna-strict >> $(OWN_FAILED))
	@if [ -s $(OWN_FAILED) ]; then echo "own-checks: failed:" $$(cat $(OWN_FAILED)); exit 1; fi
	@echo "own-checks: every own check passed"

.PHONY: signoff signoff-block
signoff: check-tools
	@rm -f build/signoff.failed
	$(MAKE) signoff-block BLOCK=$(RELEASE_BLOCK) || echo $(RELEASE_BLOCK) >> build/signoff.failed
	@for block in $(ECO_BLOCKS); do \
	  $(MAKE) signoff-block BLOCK=$$block || echo $$block >> build/signoff.failed; \
	done
	@if [ -s build/signoff.failed ]; then echo "signoff: failed:" $$(cat build/signoff.failed); exit 1; fi
	@echo "signoff: every block signed off"

# The stricter antenna check, the longest own check, runs on one core beside
# the sign-off command, as in the release run.
signoff-block: check-tools
	$(MAKE) $(HANDOFF) $(GRID_CHECK)
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(OWN_FAILED) $(ANTENNA_LOG) $(ANTENNA_STATUS)
	( $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(BUILD_DIR)/final.gds > $(ANTENNA_LOG) 2>&1; \
	  echo $$? > $(ANTENNA_STATUS) ) & \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_DIR)/full; echo $$? > $(SIGNOFF_DIR)/full.status; \
	wait
	$(MAKE) own-checks OWN_ANTENNA=no || true
	@tail -n 2 $(ANTENNA_LOG)
	@test "$$(cat $(ANTENNA_STATUS))" = 0 || echo antenna-strict >> $(OWN_FAILED)
	@test "$$(cat $(SIGNOFF_DIR)/full.status)" = 0 || echo "signoff: the sign-off command failed"
	@if [ -s $(OWN_FAILED) ]; then echo "signoff: own checks failed:" $$(cat $(OWN_FAILED)); fi
	@test "$$(cat $(SIGNOFF_DIR)/full.status)" = 0 && test ! -s $(OWN_FAILED)

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# The release sign-off: the same build, the sign-off command with its release
# bars, which compares the run's main figures with runs/signoff.csv and
# leaves nothing open, then every own check on the same layout. The stricter
# antenna check, the longest own check, runs on one core beside the sign-off
# command, and its result joins the other own checks'. Run it from a clean
# checkout with an empty build folder.

.PHONY: release release-block
release:
	$(MAKE) release-block BLOCK=$(RELEASE_BLOCK)

release-block: check-tools
	$(MAKE) $(HANDOFF) $(GRID_CHECK)
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(OWN_FAILED) $(ANTENNA_LOG) $(ANTENNA_STATUS)
	( $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(BUILD_DIR)/final.gds > $(ANTENNA_LOG) 2>&1; \
	  echo $$? > $(ANTENNA_STATUS) ) & \
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_DIR)/release; echo $$? > $(SIGNOFF_DIR)/release.status; \
	wait
	$(MAKE) own-checks OWN_ANTENNA=no || true
	@tail -n 2 $(ANTENNA_LOG)
	@test "$$(cat $(ANTENNA_STATUS))" = 0 || echo antenna-strict >> $(OWN_FAILED)
	@test "$$(cat $(SIGNOFF_DIR)/release.status)" = 0 || echo "release: the sign-off command failed"
	@if [ -s $(OWN_FAILED) ]; then echo "release: own checks failed:" $$(cat $(OWN_FAILED)); fi
	@test "$$(cat $(SIGNOFF_DIR)/release.status)" = 0 && test ! -s $(OWN_FAILED)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
