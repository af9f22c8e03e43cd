# =============================================================================
# tools.mk: how the team's synthesis, layout, equivalence and simulator run
# =============================================================================

SYNTHESIS_EXE   ?= gatesyn
LAYOUT_EXE      ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
SIMULATOR_EXE   ?= poppy

# The layout flow runs the OpenROAD-flow-scripts Makefile on laypnr.
export OPENROAD_EXE := $(LAYOUT_EXE)

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_DIR     := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SRAM_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The flow takes this netlist instead of synthesizing.
export SYNTH_NETLIST_FILES := $(abspath $(SYNTH_NETLIST))

# One shell command: RTL_FILES and LAYOUT_SDC to SYNTH_NETLIST
SYNTHESIZE = mkdir -p $(SYNTH_DIR)/reports && \
  SYNTH_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(LAYOUT_SDC) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_REPORTS=$(SYNTH_DIR)/reports \
  SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  $(PINNED) $(SYNTHESIS_EXE) --run-record $(SYNTH_DIR)/reports/synth_run.json \
  tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; false; }

# =============================================================================
# Layout checks outside the flow's own steps
# =============================================================================

# $(call run-layout-script,SCRIPT,LOG): one Tcl script in a layout session,
# as one shell command
run-layout-script = $(PINNED) $(LAYOUT_EXE) -exit -no_splash $(1) > $(2) 2>&1 || { tail -40 $(2); false; }

# =============================================================================
# Equivalence of a layout netlist with the RTL
# =============================================================================

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with the inputs one below.
EQUIV_DIR  = $(realpath build)/flow/equiv
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach cell,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
comma := ,
empty :=
space := $(empty) $(empty)

# One shell command: the reference from RTL_FILES without scan_out, the
# netlist of the database $(1) without scan_out and its pads, then the proof
# with scan_en held low. Only exit 0 of eqcheck is a pass.
EQUIVALENCE = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
  $(PINNED) $(SYNTHESIS_EXE) ref --top $(DESIGN_TOP) --remove-port scan_out \
    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/reference.v \
    --findings $(EQUIV_DIR)/in/reference.found $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 && \
  EQUIV_DB=$(1) EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
    $(PINNED) $(LAYOUT_EXE) -exit -no_splash tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: '$(DESIGN_TOP)'" \
    "verilog_design2_top: '$(DESIGN_TOP)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "control_rule: off" \
    "clock: [core_clk, smp_clk, ring_clk]" \
    "constants: {scan_en: 0}" \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: 3600" > $(EQUIV_DIR)/job.yaml && \
  cd $(EQUIV_DIR) && $(PINNED) $(EQUIVALENCE_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 $(EQUIV_DIR)/equiv.log; exit $$status

# =============================================================================
# Simulator
# =============================================================================

# $(SIMULATE) -f FILES.f --top TB --seed N: compiles and runs in four states,
# exits 1 on $$error or a failed assertion.
SIMULATE := $(SIMULATOR_EXE) sim

# =============================================================================
# Tools on PATH
# =============================================================================

# Every command that the checks call, ahead of any of them
REQUIRED_TOOLS := $(SYNTHESIS_EXE) $(LAYOUT_EXE) $(EQUIVALENCE_EXE) $(SIMULATOR_EXE) signoff openroad verilator

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"
