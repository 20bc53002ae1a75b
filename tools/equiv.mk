# ============================================================================
# equiv.mk    Equivalence of the last layout netlist to the RTL
# ============================================================================

EQUIV_BUDGET_S ?= 1800
EQUIV_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS      = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_CLOCKS    = clk_bus clk_core tck scan_clk
EQUIV_STAGES    = $(BUILD_DIR)/synth/stages

EQUIV_COMMA    := ,
EQUIV_EMPTY    :=
EQUIV_SPACE    := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_LIST      = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(foreach item,$(1),'$(item)'))]

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, so the reference drops the port, as the netlist
# copy does.
EQUIV_REF = $(SYNTH) ref --top $(TOP) \
              $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
              $(if $(N_BUS_CMP),-G N_BUS_CMP=$(N_BUS_CMP)) \
              --remove-port scan_out \
              --findings $(EQUIV_DIR)/in/ref.findings \
              -o $(EQUIV_DIR)/in/ref.v \
              $(RTL_FILES)

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# With four clocks the rule against new pulses on clocks and resets is off,
# so glitches and crossings are left to sign-off. Scan is held off by its
# two inputs.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: $(call EQUIV_LIST,$(EQUIV_LIBS))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call EQUIV_LIST,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $(CHECK_THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link (build is one) and inputs
# in its own folder. It runs in the real folder with its inputs in in/, and
# only its exit code 0 is a pass: 2 (no answer) can hide a real difference.
EQUIV_RUN = test -d $(EQUIV_STAGES) || { echo "equiv: $(EQUIV_STAGES) is missing"; exit 1; }; \
            cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages && \
            printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml && \
            cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml

# A difference is reported only where the checker found one. Any other
# failure, such as exit code 2, is no proof either way.
EQUIV_VERDICT = if [ $$status -eq 1 ] && grep -q '"verdict":"NOT-EQUIVALENT"' $(EQUIV_DIR)/report.json 2> /dev/null; then \
                  echo "equiv: the layout netlist differs from the RTL"; \
                elif [ $$status -ne 0 ]; then \
                  echo "equiv: no proof of equivalence (exit $$status)"; \
                fi
