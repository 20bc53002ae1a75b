# ============================================================================
# eco.mk    ECO blocks from patched sources and the release database
# ============================================================================

# An ECO block never edits the release's sources or scripts. Its patches are
# applied to a copy of the source tree in its build folder, the copy's own
# synthesis script maps the patched RTL, and the ECO stage edits a copy of the
# release's final database to match that netlist.
ECO_DIR        := eco/$(BLOCK)
ECO_PATCHES    := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREE       := design.json rtl constraints model tb tools
ECO_START      := build/$(RELEASE_BLOCK)/final.odb
SOURCE_MARK    := $(BUILD_DIR)/src/.patched
ECO_RECTIFY    := flow/$(BLOCK)_rectify.tcl

# The floorplan check reads the ECO's final layout against the release's
# floorplan, and allows the chains the ECO's spread of two cells.
PLACED_DEF     := $(BUILD_DIR)/final.def
FLOORPLAN_DEF  := build/$(RELEASE_BLOCK)/1_floorplan.def
CHAIN_SPREAD   := 2

# ----------------------------------------------------------------------------
# Patched source tree
# ----------------------------------------------------------------------------
$(STAMP_DIR)/source.sha: FORCE
	$(call write_stamp,sha256sum $$(find $(ECO_TREE) -type f | sort) $(ECO_PATCHES))

$(SOURCE_MARK): $(STAMP_DIR)/source.sha
	rm -rf $(BUILD_DIR)/src && mkdir -p $(BUILD_DIR)/src
	cp -r $(ECO_TREE) $(BUILD_DIR)/src/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(BUILD_DIR)/src -p1 -F0 --batch --no-backup-if-mismatch -s < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

source: $(SOURCE_MARK)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Runs inside the copy, with the copy's synthesis script and constraints.
$(STAMP_DIR)/synth.sha: FORCE | $(SOURCE_MARK)
	$(call write_stamp,cd $(BUILD_DIR)/src && sha256sum rtl/*.sv constraints/*.sdc tools/synth.tcl; echo "N_BUS_CMP=$(N_BUS_CMP)"; $(SYNTH) --version)

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(@D) $(LOG_DIR)
	cd $(BUILD_DIR)/src && RTL_FILES="$$(ls rtl/*.sv)" SDC_FILE=constraints/func.sdc SYNTH_DIR=../synth \
	  $(SYNTH_CMD) > ../logs/synth.log 2>&1 || { tail -30 ../logs/synth.log; exit 1; }
	@cat $(@D)/counts.rpt

# ----------------------------------------------------------------------------
# ECO stage on the release's final database
# ----------------------------------------------------------------------------
$(ECO_START) $(ECO_START:.odb=.def): FORCE
	@$(MAKE) --no-print-directory BLOCK=$(RELEASE_BLOCK) finish

# Nets of the new registers' cones that the release layout already has
ECO_MATCHES    := $(BUILD_DIR)/matches.txt
MATCH_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(STAMP_DIR)/matches.sha: FORCE | $(ECO_START) $(NETLIST)
	$(call write_stamp,sha256sum build/$(RELEASE_BLOCK)/final.v $(NETLIST) eco/match_nets.py $(MATCH_LIBERTY))

$(ECO_MATCHES): $(STAMP_DIR)/matches.sha
	python3 eco/match_nets.py build/$(RELEASE_BLOCK)/final.v $(NETLIST) --liberty $(MATCH_LIBERTY) --out $@

$(STAMP_DIR)/eco.sha: FORCE | $(ECO_START) $(NETLIST) $(ECO_MATCHES)
	$(call write_stamp,sha256sum $(ECO_START:.odb=.def) $(NETLIST) $(ECO_MATCHES) $(BUILD_DIR)/src/constraints/*.sdc $(ECO_DIR)/changed.txt $(ECO_RECTIFY) flow/common.tcl flow/eco.tcl flow/eco_held_route.tcl $(HELD_SCRIPT) $(patsubst $(CURDIR)/%,%,$(wildcard $(PNR_HOOKS)/route_*.tcl)); $(call settings,common route finish eco); $(PNR) --version)

# The stage runs twice. The first run stops after global route and writes
# its DEF, from which the held-wire route gives the wiring of the open nets
# with every other net's wires held. The second run repeats the same edit,
# which gives the same database, and takes that wiring in place of its own
# detailed route.
HELD_DIR       := $(BUILD_DIR)/held
HELD_SCRIPT    := scripts/eco_held_route.py
HELD_TECH_LEF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
ECO_ENV         = ECO_START=$(ECO_START) ECO_NETLIST=$(NETLIST) ECO_CHANGED=$(ECO_DIR)/changed.txt \
                  ECO_RECTIFY=$(ECO_RECTIFY) ECO_MATCHES=$(ECO_MATCHES)

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/eco.sha
	@rm -rf $(HELD_DIR) && mkdir -p $(LOG_DIR) $(HELD_DIR)/reports
	$(ECO_ENV) ECO_STOP=global_route ECO_PREROUTE_DEF=$(HELD_DIR)/preroute.def \
	  $(PNR_CMD) flow/eco.tcl > $(LOG_DIR)/eco_preroute.log 2>&1 || { tail -30 $(LOG_DIR)/eco_preroute.log; exit 1; }
	python3 $(HELD_SCRIPT) scratch $(HELD_DIR)/preroute.def --lef $(HELD_TECH_LEF) \
	  --list $(HELD_DIR)/nets.txt --out $(HELD_DIR)/scratch.def
	ECO_SCRATCH_DEF=$(HELD_DIR)/scratch.def ECO_ROUTED_DEF=$(HELD_DIR)/routed.def ECO_FREED_NETS=$(HELD_DIR)/freed.txt \
	  BUILD_DIR=$(HELD_DIR) $(PNR_CMD) flow/eco_held_route.tcl > $(LOG_DIR)/held_route.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/held_route.log; exit 1; }
	@grep '^held:' $(LOG_DIR)/held_route.log
	$(ECO_ENV) ECO_HELD_DEF=$(HELD_DIR)/routed.def ECO_HELD_NETS="$(HELD_DIR)/nets.txt $(HELD_DIR)/freed.txt" \
	  $(PNR_CMD) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || { tail -30 $(LOG_DIR)/eco.log; exit 1; }
	@sed -n 3,13p $(BUILD_DIR)/reports/eco.rpt

$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

eco: $(BUILD_DIR)/final.odb

.PHONY: source eco

# ----------------------------------------------------------------------------
# Layout picture with the ECO's cells marked
# ----------------------------------------------------------------------------
$(STAMP_DIR)/picture.sha: FORCE
	$(call write_stamp,sha256sum $(BUILD_DIR)/final.def $(ECO_START:.odb=.def) scripts/eco_picture.py; klayout -v)

$(PICTURE): $(STAMP_DIR)/picture.sha
	@mkdir -p $(LOG_DIR)
	klayout -zz -r scripts/eco_picture.py -rd def_file=$(BUILD_DIR)/final.def -rd start_def=$(ECO_START:.odb=.def) \
	  -rd picture_file=$@ > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@tail -n 2 $(LOG_DIR)/picture.log
