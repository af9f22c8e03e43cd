# =============================================================================
# eco.mk: release 1.1, BIST diagnosis as an ECO on the release 1.0 layout
# =============================================================================

ECO_DIR      := build/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_PATCH    := eco/bist_diagnosis.patch
ECO_DESIGN   := eco/design.json
ECO_CONFIG   := signoff/brubru_eco.toml
ECO_FROZEN   := signoff/brubru_eco_frozen.toml
ECO_RESULTS  := $(FLOW_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/eco
ECO_REPORTS  := $(FLOW_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_TOP)/eco
ECO_LOGS     := $(FLOW_DIR)/orfs/logs/ihp-sg13g2/$(DESIGN_TOP)/eco
ECO_NETLIST  := $(ECO_DIR)/synth/$(DESIGN_TOP).v
ECO_LAYOUT   := $(ECO_DIR)/patch.tcl
ECO_GDS      := $(ECO_DIR)/$(DESIGN_TOP).gds
ECO_GDS_WORK := $(ECO_DIR)/gds
ECO_CHECKS   := $(ECO_DIR)/checks
ECO_SIGNOFF  := signoff run $(ECO_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
ECO_ORFS      = $(ORFS) FLOW_VARIANT=eco
ECO_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach cell,$(CLOCK_SRAMS),$(SRAM_DIR)/lef/$(cell).lef)

.PHONY: eco-source eco-synth eco-patch eco-layout eco-gds eco eco-patch-bad-input eco-bench \
  eco-checks eco-clock-report eco-signal-layers eco-tm2-spacing eco-fill-rules eco-ir-maps eco-picture

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The RTL, model and testbench of release 1.0 with the change applied, so
# that release 1.0 itself still builds from rtl/, model/ and tb/.
eco-source: $(ECO_STAMPS)/source
$(ECO_STAMPS)/source: FORCE
	@mkdir -p $(ECO_STAMPS)
	@inputs="$(ECO_PATCH) $$(find rtl model tb -type f | sort)"; \
	if $(call stale,$@,$$inputs,$(ECO_SOURCE)/rtl/brubru.sv); then \
	  rm -f $@ && rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl model tb $(ECO_SOURCE)/ && \
	  patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH) && \
	  $(call restamp,$@,$$inputs) && echo "eco-source: $(ECO_PATCH) applied in $(ECO_SOURCE)"; \
	else echo "eco-source: inputs unchanged"; fi

# Lock, design and testbench of the patched copy, for every landing
eco-bench: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# =============================================================================
# Synthesis of the patched RTL, with release 1.0's script and constraints
# =============================================================================

# Each stage hashes the content of what it reads, so that a change of the
# testbench alone reruns no layout step.
eco-synth: $(ECO_STAMPS)/synth
$(ECO_STAMPS)/synth: SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_STAMPS)/synth: SYNTH_NETLIST := $(ECO_NETLIST)
$(ECO_STAMPS)/synth: RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN))
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/source $(STAMPS)/synth FORCE
	@inputs="$$(jq -r '.files[]' $(ECO_DESIGN)) $(STAMPS)/synth tools/synth.tcl"; \
	if $(call stale,$@,$$inputs,$(ECO_NETLIST)); then \
	  rm -f $@ && $(SYNTHESIZE) && \
	  $(call restamp,$@,$$inputs) && \
	  echo "eco-synth: $$(grep -c '^ *sg13g2_' $(ECO_NETLIST)) cells in $(ECO_NETLIST)"; \
	else echo "eco-synth: inputs unchanged"; fi

# =============================================================================
# Patch: fan-in cones of the new and changed registers
# =============================================================================

# $(call derive-patch,NEW,OLD,REGISTERS,TCL)
derive-patch = python3 eco/derive_patch.py --new $(1) --old $(2) \
  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --registers $(3) --tcl $(4)

eco-patch: $(ECO_STAMPS)/patch
$(ECO_STAMPS)/patch: $(ECO_STAMPS)/synth $(STAMPS)/final FORCE
	@inputs="$(ECO_NETLIST) $(STAMPS)/final eco/registers.txt eco/derive_patch.py"; \
	if $(call stale,$@,$$inputs,$(ECO_LAYOUT)); then \
	  rm -f $@ && $(call derive-patch,$(ECO_NETLIST),$(RESULTS)/6_final.v,eco/registers.txt,$(ECO_LAYOUT)) && \
	  $(call restamp,$@,$$inputs); \
	else echo "eco-patch: inputs unchanged"; fi

# Release 1.0's own netlist holds none of the new registers, so the
# derivation must stop there.
eco-patch-bad-input: $(STAMPS)/final
	@mkdir -p $(ECO_DIR)/bad_input
	@if $(call derive-patch,build/flow/synth/$(DESIGN_TOP).v,$(RESULTS)/6_final.v,eco/registers.txt,$(ECO_DIR)/bad_input/patch.tcl) \
	    > $(ECO_DIR)/bad_input/derive.log 2>&1; then \
	  echo "derive_patch passed a netlist without the new registers"; false; \
	elif grep -q "FAIL: no register of .* matches 'u_core.u_mem_bist.port_fail" $(ECO_DIR)/bad_input/derive.log; then \
	  cat $(ECO_DIR)/bad_input/derive.log; echo "derive_patch failed on the bad input, as it must"; \
	else cat $(ECO_DIR)/bad_input/derive.log; echo "derive_patch did not reach its verdict on the bad input"; false; fi

# =============================================================================
# Layout: patch, placement, routing, fillers and antennas, final report
# =============================================================================

# The start is the routed and filled database of release 1.0, as the
# unchanged base flow rebuilds it.
eco-layout: $(ECO_STAMPS)/layout
$(ECO_STAMPS)/layout: $(ECO_STAMPS)/patch $(STAMPS)/final FORCE
	@inputs="$(ECO_LAYOUT) $(STAMPS)/final eco/eco.tcl eco/frozen_table.py $(ECO_FROZEN)"; \
	if $(call stale,$@,$$inputs,$(ECO_RESULTS)/6_final.def); then \
	  rm -f $@ && rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc && \
	  { $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl ECO_PATCH=$(CURDIR)/$(ECO_LAYOUT) RUN_LOG_NAME_STEM=6_eco run \
	      > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; false; }; } && \
	  grep -E '^ECO' $(ECO_DIR)/eco.log && \
	  python3 eco/frozen_table.py $(ECO_RESULTS)/eco_removed_cells.txt $(ECO_DIR)/brubru_eco_frozen.toml && \
	  { cmp -s $(ECO_DIR)/brubru_eco_frozen.toml $(ECO_FROZEN) || \
	    { diff $(ECO_FROZEN) $(ECO_DIR)/brubru_eco_frozen.toml | head -20; \
	      echo "eco-layout: the run removed other cells than $(ECO_FROZEN) lists; see $(ECO_DIR)/brubru_eco_frozen.toml"; false; }; } && \
	  cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc && \
	  { $(ECO_ORFS) do-6_report > $(ECO_DIR)/report.log 2>&1 || { tail -30 $(ECO_DIR)/report.log; false; }; } && \
	  $(call restamp,$@,$$inputs); \
	else echo "eco-layout: inputs unchanged"; fi

# Stream, seal ring and fill, as for release 1.0
eco-gds: $(ECO_STAMPS)/gds
$(ECO_STAMPS)/gds: $(ECO_STAMPS)/layout FORCE
	@if $(call stream_stale,$@,$< $(ECO_RESULTS)/6_final.def $(GDS_INPUTS),$(ECO_GDS)); then \
	  rm -f $@ && mkdir -p $(ECO_GDS_WORK) && \
	  { $(ECO_ORFS) do-gds > $(ECO_GDS_WORK)/stream.log 2>&1 || { tail -20 $(ECO_GDS_WORK)/stream.log; false; }; } && \
	  set -- $$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit, $$3 / unit, $$4 / unit; exit }' \
	    $(ECO_RESULTS)/6_final.def) && \
	  { PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(PINNED) klayout -n sg13g2 -zz \
	      -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 -rd offset_x=$$3 -rd offset_y=$$4 \
	      -rd input=$(CURDIR)/$(ECO_RESULTS)/6_final.gds -rd output=$(CURDIR)/$(ECO_GDS_WORK)/$(DESIGN_TOP)_sealed.gds \
	      > $(ECO_GDS_WORK)/sealring.log 2>&1 || { tail -20 $(ECO_GDS_WORK)/sealring.log; false; }; } && \
	  { FILL_THREADS=$(FLOW_THREADS) $(PINNED) $(PYTHON_EXE) flow/fill.py $(ECO_GDS_WORK)/$(DESIGN_TOP)_sealed.gds \
	      $(ECO_GDS_WORK)/$(DESIGN_TOP)_filled.gds > $(ECO_GDS_WORK)/fill.log 2>&1 || { tail -20 $(ECO_GDS_WORK)/fill.log; false; }; } && \
	  mv $(ECO_GDS_WORK)/$(DESIGN_TOP)_filled.gds $(ECO_GDS) && \
	  $(call stream_restamp,$@,$< $(ECO_RESULTS)/6_final.def $(GDS_INPUTS)) && echo "eco-gds: $(ECO_GDS)"; \
	else echo "eco-gds: inputs unchanged"; fi

eco: eco-gds

# =============================================================================
# The project's own checks on the ECO layout
# =============================================================================

ECO_SPEF_SLOW := $(SIGNOFF_OUT)/eco/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(SIGNOFF_OUT)/eco/parasitics/fast_1p32V_m40C.spef

eco-clock-report: $(ECO_STAMPS)/layout
	@status=0; \
	$(call clock-report,slow,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF_SLOW),$(ECO_DIR)/clock_report_slow.log,) || status=1; \
	$(call clock-report,fast,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF_FAST),$(ECO_DIR)/clock_report_fast.log,) || status=1; \
	$(call clock-summary,$(ECO_DIR)/clock_report_slow.log $(ECO_DIR)/clock_report_fast.log); \
	exit $$status

eco-signal-layers: $(ECO_STAMPS)/layout
	python3 checks/signal_layers.py $(ECO_RESULTS)/6_final.def

eco-tm2-spacing: $(ECO_STAMPS)/gds
	$(PYTHON_EXE) checks/tm2_spacing.py $(ECO_GDS) $(DESIGN_TOP)

eco-fill-rules: $(ECO_STAMPS)/gds
	$(PYTHON_EXE) checks/fill_rules.py $(ECO_GDS) $(DESIGN_TOP)

eco-ir-maps:
	mkdir -p $(ECO_CHECKS)/ir
	python3 checks/ir_map.py $(SIGNOFF_OUT)/eco/ir/VDD.voltage.csv 1.2 0 2348 $(ECO_CHECKS)/ir/ir_vdd.png
	python3 checks/ir_map.py $(SIGNOFF_OUT)/eco/ir/VSS.voltage.csv 1.2 1 2348 $(ECO_CHECKS)/ir/ir_vss.png

# The netlist simulations read the patched testbench, the ECO's stuck-bit
# cases and the ECO's routed netlist; the scan chains are release 1.0's,
# which the ECO leaves as they are.
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) CHECK_NETLIST=$(ECO_RESULTS)/6_final.v \
  CHECK_SPEF=$(ECO_RESULTS)/6_final.spef CHECK_CHAINS=$(REPORTS)/scan_chains.rpt \
  SIGNOFF_CONFIG=$(ECO_CONFIG) DESIGN_FILE=$(ECO_DESIGN)

eco-checks: $(ECO_STAMPS)/layout
	$(MAKE) --no-print-directory -k scan-sim xreset-sim bist-sim power-ratio $(ECO_CHECK_SETTINGS)

# =============================================================================
# Picture of the cells that the ECO added and removed
# =============================================================================

eco-picture: $(ECO_STAMPS)/layout
	python3 eco/patch_map.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_DIR)/patch_map.png \
	  $(foreach cell,$(CLOCK_SRAMS),$(SRAM_DIR)/lef/$(cell).lef)
