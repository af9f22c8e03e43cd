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
# Simulator
# =============================================================================

# $(SIMULATE) -f FILES.f --top TB --seed N: compiles and runs in four states,
# exits 1 on $$error or a failed assertion.
SIMULATE := $(SIMULATOR_EXE) sim
