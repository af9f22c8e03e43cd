# =============================================================================
# checks_sim.mk: scan, reset and power checks on the routed netlist
# =============================================================================

CHECKS_DIR    := build/checks
CHECK_CPUS    ?= 12-14
CHECK_PINNED  := taskset -c $(CHECK_CPUS)
CHECK_TIMEOUT ?= 900
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_CHAINS  ?= $(REPORTS)/scan_chains.rpt
CHECK_SPEF    ?= $(RESULTS)/6_final.spef
SCAN_CHAINS   := 4

KIT_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_MODELS := \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach cell,$(SRAM_MODELS),$(KIT_VIEWS)/sg13g2_sram/verilog/$(cell).v)

.PHONY: checks-sim scan-sim scan-sim-bad-input xreset-sim xreset-sim-bad-input \
        power-ratio power-ratio-bad-input power-groups bist-sim bist-sim-bad-input

checks-sim: scan-sim scan-sim-bad-input xreset-sim xreset-sim-bad-input bist-sim bist-sim-bad-input \
  power-ratio power-ratio-bad-input

# =============================================================================
# Common steps
# =============================================================================

# $(call netlist-sim,DIR,NETLIST,TOP,SOURCES,ARGUMENTS): one zero-delay run
# of a netlist with the kit's cell models, its log in DIR/sim.log and its
# exit status in the shell variable status
netlist-sim = mkdir -p $(1) && printf '%s\n' $(CELL_MODELS) $(2) $(4) > $(1)/files.f && \
  $(CHECK_PINNED) timeout $(CHECK_TIMEOUT) $(SIMULATE) -f $(1)/files.f --top $(3) +nospecify $(5) \
  > $(1)/sim.log 2>&1; status=$$?

# $(call sim-verdict,LOG,WORD): passes only on exit status 0 with a PASS line
sim-verdict = \
  if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1); then grep '^$(2) PASS' $(1); \
  else grep '^$(2) FAIL' $(1) || { tail -n 20 $(1); echo "$(2) FAIL: the simulation ended with status $$status and no verdict"; }; \
  false; fi

# $(call sim-must-fail,LOG,WORD,PATTERN,CASE): a bad input must end in a FAIL
# verdict that names what was broken
sim-must-fail = \
  if [ $$status -eq 0 ]; then echo "$(2) check passed $(4)"; false; \
  elif grep -q '^$(2) FAIL' $(1) && grep -qE '$(3)' $(1); then \
    grep -E '$(3)' $(1) | head -n 3; echo "$(2) check failed on $(4), as it must"; \
  else tail -n 20 $(1); echo "$(2) check did not reach its verdict on $(4)"; false; fi

need-netlist = test -f $(CHECK_NETLIST) || { echo "$(1) FAIL: $(CHECK_NETLIST) is missing (make final)"; false; }

# =============================================================================
# Scan shift through the four chains
# =============================================================================

scan-sim:
	@$(call need-netlist,SCAN)
	@lengths=$$(tclsh checks/scan_chain_lengths.tcl $(CHECK_CHAINS) $(CHECK_NETLIST) $(SCAN_CHAINS)) || exit 1; \
	  $(call netlist-sim,$(CHECKS_DIR)/scan,$(CHECK_NETLIST),scan_shift_tb,checks/scan_shift_tb.sv,$$lengths); \
	  grep -E "^chain [0-9]+: length" $(CHECKS_DIR)/scan/sim.log; \
	  $(call sim-verdict,$(CHECKS_DIR)/scan/sim.log,SCAN)

# One flop of a chain is bypassed, so its chain is one flop short.
scan-sim-bad-input:
	@$(call need-netlist,SCAN)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@tclsh tests/cases/scan_link_broken.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/scan_bad/brubru_broken.v
	@lengths=$$(tclsh checks/scan_chain_lengths.tcl $(CHECK_CHAINS) $(CHECK_NETLIST) $(SCAN_CHAINS)) || exit 1; \
	  $(call netlist-sim,$(CHECKS_DIR)/scan_bad,$(CHECKS_DIR)/scan_bad/brubru_broken.v,scan_shift_tb,checks/scan_shift_tb.sv,$$lengths); \
	  $(call sim-must-fail,$(CHECKS_DIR)/scan_bad/sim.log,SCAN,^chain [0-9]+: length.* [1-9][0-9]* wrong,a netlist with a bypassed scan flop)

# =============================================================================
# Control outputs after the minimum resets, from unknown registers
# =============================================================================

xreset-sim:
	@$(call need-netlist,XRESET)
	@$(call netlist-sim,$(CHECKS_DIR)/xreset,$(CHECK_NETLIST),xreset_tb,checks/xreset_tb.sv,); \
	  grep -E '^\[.*ns\] .* is [xz]' $(CHECKS_DIR)/xreset/sim.log; \
	  $(call sim-verdict,$(CHECKS_DIR)/xreset/sim.log,XRESET)

# The meas_valid flop loses its reset, so meas_valid stays unknown.
xreset-sim-bad-input:
	@$(call need-netlist,XRESET)
	@mkdir -p $(CHECKS_DIR)/xreset_bad
	@tclsh tests/cases/xreset_reset_lost.tcl $(CHECK_NETLIST) $(CHECKS_DIR)/xreset_bad/brubru_reset_lost.v
	@$(call netlist-sim,$(CHECKS_DIR)/xreset_bad,$(CHECKS_DIR)/xreset_bad/brubru_reset_lost.v,xreset_tb,checks/xreset_tb.sv,); \
	  $(call sim-must-fail,$(CHECKS_DIR)/xreset_bad/sim.log,XRESET,meas_valid is [xz],a netlist whose meas_valid flop has no reset)

# =============================================================================
# Memory BIST through the kit's SRAM models, fault-free and with stuck bits
# =============================================================================

BIST_DIR   := $(CHECKS_DIR)/bist
BIST_STUCK := +stuck_macro=sched_bank0 +stuck_bit=16 +stuck_value=0

# The stuck-bit cases are those of the faulty-memory bench in the sign-off
# configuration, one for each macro, with commas for spaces.
BIST_CASES = $(shell python3 -c 'import tomllib; [print(args.replace(" ", ",")) for bench in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"] for args in bench["plusargs"]]')

# The testbench holds its stuck-bit modules only with BRUBRU_FAULTS
# defined, which a file ahead of its sources does.
bist-defines = mkdir -p $(BIST_DIR) && printf '%s\n' '`define BRUBRU_FAULTS' > $(BIST_DIR)/defines.sv

# $(call bist-run,NAME,ARGUMENTS): one testbench run in BIST_DIR/NAME
bist-run = $(call netlist-sim,$(BIST_DIR)/$(1),$(CHECK_NETLIST),brubru_tb,$(BIST_DIR)/defines.sv $(BENCH_SOURCES),$(2))

# Zero delay and no timing checks, as in every netlist check here, so the
# SRAM models read without their access time.
bist-sim:
	@$(call need-netlist,BIST)
	@test -n "$(BIST_CASES)" || { echo "BIST FAIL: no stuck-bit cases in $(SIGNOFF_CONFIG)"; false; }
	@$(bist-defines)
	@failed=; \
	  $(call bist-run,clean,+test=bist); \
	  grep -E '^\[.*\] memory test' $(BIST_DIR)/clean/sim.log; \
	  $(call sim-verdict,$(BIST_DIR)/clean/sim.log,BENCH) || failed="$$failed clean"; \
	  cases=0; for case in $(BIST_CASES); do \
	    cases=$$((cases + 1)); \
	    $(call bist-run,stuck$$cases,$$(echo $$case | tr ',' ' ')); \
	    grep -E '^\[.*\] (stuck bit:|memory test with)' $(BIST_DIR)/stuck$$cases/sim.log; \
	    $(call sim-verdict,$(BIST_DIR)/stuck$$cases/sim.log,BENCH) || failed="$$failed stuck$$cases"; \
	  done; \
	  if [ -z "$$failed" ]; then echo "BIST PASS: the fault-free run and $$cases stuck-bit runs pass on $(CHECK_NETLIST)"; \
	  else echo "BIST FAIL:$$failed (logs in $(BIST_DIR))"; false; fi

# The fault-free run with the stuck bit applied must fail.
bist-sim-bad-input:
	@$(call need-netlist,BIST)
	@$(bist-defines)
	@$(call bist-run,bad,+test=bist $(BIST_STUCK)); \
	  $(call sim-must-fail,$(BIST_DIR)/bad/sim.log,BENCH,ERROR bist_fail high after the memory test,a memory with a stuck read bit)

# =============================================================================
# Power from the testbench's runs at the typical corner
# =============================================================================

POWER_DIR     := $(CHECKS_DIR)/power
POWER_LIMIT   := 15
POWER_RUNS    := idle track workload
DESIGN_FILE   ?= design.json
BENCH_SOURCES  = $(shell jq -r '.bench.files[]' $(DESIGN_FILE))

# The functional mode's constraints give the clocks and the board's loads.
POWER_SETTINGS = \
  POWER_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(foreach cell,$(SRAM_MODELS),$(SRAM_DIR)/lef/$(cell).lef)" \
  POWER_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach cell,$(SRAM_MODELS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)" \
  POWER_NETLIST=$(CHECK_NETLIST) \
  POWER_SPEF=$(CHECK_SPEF) \
  POWER_SDC="constraints/clocks_func.sdc constraints/ports_func.sdc constraints/async_inputs.sdc \
    constraints/crossings.sdc constraints/mode_func.sdc" \
  POWER_SCOPE=power_activity_top/bench/dut

# One run of the testbench on the netlist with its activity dumped, then
# OpenROAD's power from that activity. A failed run still leaves its log,
# and power-ratio judges it there.
.PHONY: $(addprefix power-run-,$(POWER_RUNS))
$(addprefix power-run-,$(POWER_RUNS)): power-run-%:
	@$(call need-netlist,POWER)
	@rm -f $(POWER_DIR)/$*/activity.vcd $(POWER_DIR)/$*/figures.txt
	@$(call netlist-sim,$(POWER_DIR)/$*,$(CHECK_NETLIST),power_activity_top, \
	    $(BENCH_SOURCES) checks/power_activity_top.sv,+test=$* +window=$* +vcd=$(POWER_DIR)/$*/activity.vcd); \
	  echo "simulation exit status $$status" >> $(POWER_DIR)/$*/sim.log
	@$(POWER_SETTINGS) POWER_VCD=$(POWER_DIR)/$*/activity.vcd POWER_FIGURES=$(POWER_DIR)/$*/figures.txt \
	  POWER_GROUPS=1 $(CHECK_PINNED) openroad -exit -no_splash -threads 3 checks/activity_power.tcl \
	  > $(POWER_DIR)/$*/power.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*/power.log; true; }

power-ratio: power-run-idle power-run-track
	@tclsh checks/power_ratio.tcl $(POWER_LIMIT) \
	  $(POWER_DIR)/idle/figures.txt $(POWER_DIR)/idle/sim.log \
	  $(POWER_DIR)/track/figures.txt $(POWER_DIR)/track/sim.log

# The tracking run's activity given as the idle one must fail the limit.
power-ratio-bad-input: power-run-track
	@if tclsh checks/power_ratio.tcl $(POWER_LIMIT) \
	    $(POWER_DIR)/track/figures.txt $(POWER_DIR)/track/sim.log \
	    $(POWER_DIR)/track/figures.txt $(POWER_DIR)/track/sim.log > $(POWER_DIR)/bad_input.log; then \
	  cat $(POWER_DIR)/bad_input.log; echo "POWER check passed the tracking run as idle"; false; \
	elif grep -q 'idle cell power is 100.0% of tracking' $(POWER_DIR)/bad_input.log; then \
	  grep '^POWER RATIO FAIL' $(POWER_DIR)/bad_input.log; echo "POWER check failed on the tracking run as idle, as it must"; \
	else cat $(POWER_DIR)/bad_input.log; echo "POWER check did not reach its verdict on the tracking run as idle"; false; fi

# Power by unit in the power virus, for the IR hot spots
power-groups: power-run-workload
	@grep -E '^POWER WINDOW|^BENCH' $(POWER_DIR)/workload/sim.log
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload/sim.log || \
	  echo "The workload run failed its testbench checks on the netlist (see $(POWER_DIR)/workload/sim.log)."
	@sed -n '/^Power by group/,/^design/p' $(POWER_DIR)/workload/power.log | grep . || \
	  { echo "POWER FAIL: no group table in $(POWER_DIR)/workload/power.log"; false; }

# Clock tree power of the idle run by what each tree buffer reaches, for
# the bypass gates' share
clock-tree-power: power-run-idle
	@$(POWER_SETTINGS) POWER_VCD=$(POWER_DIR)/idle/activity.vcd \
	  $(CHECK_PINNED) openroad -exit -no_splash -threads 2 checks/clock_tree_power.tcl \
	  > $(POWER_DIR)/idle/clock_tree.log 2>&1 || { tail -n 20 $(POWER_DIR)/idle/clock_tree.log; false; }
	@grep -E '^(CLOCK TREE|BYPASS)' $(POWER_DIR)/idle/clock_tree.log

# Power of every instance in a run, the clock tree and spare flops by root
# gate, and the cells by unit and class (reports, for a revision's power)
POWER_TRACE_RUNS := idle track

power-trace: power-trace-track

.PHONY: power-trace $(addprefix power-trace-,$(POWER_TRACE_RUNS))
$(addprefix power-trace-,$(POWER_TRACE_RUNS)): power-trace-%: power-run-%
	@$(POWER_SETTINGS) POWER_VCD=$(POWER_DIR)/$*/activity.vcd POWER_INSTANCES=$(POWER_DIR)/$*/instances.txt \
	  $(CHECK_PINNED) openroad -exit -no_splash -threads 2 checks/instance_power.tcl \
	  > $(POWER_DIR)/$*/instances.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*/instances.log; false; }
	@python3 checks/tree_power.py $(CHECK_NETLIST) $(POWER_DIR)/$*/instances.txt $(REPORTS)/spare_clocks.rpt \
	  > $(POWER_DIR)/$*/tree_power.txt || { cat $(POWER_DIR)/$*/tree_power.txt; false; }
	@python3 checks/power_breakdown.py $(CHECK_NETLIST) $(POWER_DIR)/$*/instances.txt \
	  | tee $(POWER_DIR)/$*/breakdown.txt
