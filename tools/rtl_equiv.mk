# =============================================================================
# rtl_equiv.mk: RTL against RTL proof with gatesyn and eqcheck
# =============================================================================

# The golden is gatesyn's reference of one RTL (word-level cells), the
# candidate the other RTL bit-blasted into generic gates by rtl_gates.tcl,
# since eqcheck reads word-level cells in the golden alone. Both take the
# kit's Verilog models of the pad cells as sources, so that the reset and
# test pins reach the core; the pads are no boxes here. The macros are boxes
# compared at their pins.

RTL_EQUIV_DIR          ?=
RTL_EQUIV_GOLDEN       ?=
RTL_EQUIV_CANDIDATE    ?=
RTL_EQUIV_HINTS        ?=
RTL_EQUIV_RESET_CYCLES ?=
RTL_EQUIV_BUDGET       ?= 1800
RTL_EQUIV_CONSTANTS    ?= scan_en: 0
RTL_EQUIV_RACE         ?=
RTL_EQUIV_TOP          ?= $(DESIGN_TOP)
RTL_EQUIV_CLOCKS       ?= core_clk, smp_clk, ring_clk
RTL_EQUIV_RESETS       ?= rst_n: 0, smp_rst_n: 0, ring_rst_n: 0
RTL_EQUIV_PADS         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
RTL_EQUIV_LIBS         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)

# One shell command: reference, generic gates, hints from the script
# RTL_EQUIV_HINTS (none where it is "none"), then the proof. RTL_EQUIV_TOP,
# RTL_EQUIV_CLOCKS, RTL_EQUIV_RESETS and RTL_EQUIV_PADS (empty for a unit
# without pads) default to the chip's. The job claims, from any two power-ups:
# after every reset pin is held low for RTL_EQUIV_RESET_CYCLES ticks of each
# clock, the ports and the macro pins agree in every later tick, whatever the
# inputs, with the inputs of RTL_EQUIV_CONSTANTS held (scan_en low by
# default). Registers are free, not paired one to one; a
# register that no reset sets may power up alike or opposite to one of the
# other design, and any other must never show. Only exit 0 of eqcheck is a
# pass; 2 (no answer) fails like 1. RTL_EQUIV_RACE=hold lets a clear win
# over a clock edge that it meets, which the reset removal checks of the
# timing sign-off have to show.
RTL_EQUIVALENCE = { test -n "$(RTL_EQUIV_GOLDEN)" -a -n "$(RTL_EQUIV_CANDIDATE)" -a -n "$(RTL_EQUIV_HINTS)" -a -n "$(RTL_EQUIV_RESET_CYCLES)" -a -n "$(RTL_EQUIV_DIR)" || \
    { echo "RTL_EQUIVALENCE: give RTL_EQUIV_DIR, RTL_EQUIV_GOLDEN, RTL_EQUIV_CANDIDATE, RTL_EQUIV_HINTS and RTL_EQUIV_RESET_CYCLES"; false; }; } && \
  rm -rf $(RTL_EQUIV_DIR) && mkdir -p $(RTL_EQUIV_DIR)/in/hints && \
  $(PINNED) $(SYNTHESIS_EXE) ref --top $(RTL_EQUIV_TOP) $(foreach lib,$(RTL_EQUIV_LIBS),--lib $(lib)) \
    -o $(RTL_EQUIV_DIR)/in/golden.v --findings $(RTL_EQUIV_DIR)/in/golden.found \
    $(RTL_EQUIV_PADS) $(RTL_EQUIV_GOLDEN) > $(RTL_EQUIV_DIR)/golden.log 2>&1 && \
  GATES_LIBS="$(RTL_EQUIV_LIBS)" GATES_TOP=$(RTL_EQUIV_TOP) GATES_SOURCES="$(RTL_EQUIV_PADS) $(RTL_EQUIV_CANDIDATE)" \
    GATES_NETLIST=$(RTL_EQUIV_DIR)/in/candidate.gates.v \
    $(PINNED) $(SYNTHESIS_EXE) tools/rtl_gates.tcl > $(RTL_EQUIV_DIR)/candidate.log 2>&1 && \
  { if [ "$(RTL_EQUIV_HINTS)" = none ]; then : > $(RTL_EQUIV_DIR)/in/hints/hints.lec; \
    else $(PYTHON_EXE) $(RTL_EQUIV_HINTS) > $(RTL_EQUIV_DIR)/in/hints/hints.lec; fi; } && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/golden.v', 'in/golden.v.boxes']" \
    "  - ['in/candidate.gates.v', 'in/golden.v.boxes']" \
    "verilog_design1_top: '$(RTL_EQUIV_TOP)'" \
    "verilog_design2_top: '$(RTL_EQUIV_TOP)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(RTL_EQUIV_LIBS),'$(lib)'))]" \
    "mode: reset" \
    "fine_cells: both" \
    "coarse_cells: true" \
    "golden_x: free" \
    "unset_registers: coupled" \
    "control_rule: off" \
    "clock: [$(RTL_EQUIV_CLOCKS)]" \
    "reset: {$(RTL_EQUIV_RESETS)}" \
    "settle_on: each_clock" \
    "reset_cycles: $(RTL_EQUIV_RESET_CYCLES)" \
    "constants: {$(RTL_EQUIV_CONSTANTS)}" \
    $(if $(RTL_EQUIV_RACE),"race: $(RTL_EQUIV_RACE)") \
    "hints: ['in/hints']" \
    "threads: $(FLOW_THREADS)" \
    "budget_wall_s: $(RTL_EQUIV_BUDGET)" \
    "report_json: report.json" > $(RTL_EQUIV_DIR)/job.yaml && \
  cd $(RTL_EQUIV_DIR) && start=$$(date +%s) && \
  { $(PINNED) $(EQUIVALENCE_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" > status.txt; \
    grep 'Verdict' equiv.log | tail -1 | cut -c1-240; cat status.txt; exit $$status; }
