# =============================================================================
# c0.mk: revision C0 of the compact die, from synthesis to GDS
# =============================================================================

# Revision B0's function with its power recovered at the causes that B0's
# power report gives (doc/spec.rst 18), synthesized and laid out again in
# B0's die and pad ring. Every setting that C0 changes is in flow/c0/ or a
# BRUBRU_ switch that this file sets, so that the five earlier dies build
# as before.

C0_DIR      ?= build/c0
C0_SOURCE   := build/c0/src
C0_POWER    := flow/c0/power_c0.patch
C0_PATCH    := flow/c0/revision_c0.patch
C0_DESIGN   := flow/c0/design_c0.json
C0_CONFIG   := signoff/brubru_c0.toml
C0_RTL       = $(shell jq -r '.files[]' $(C0_DESIGN))
C0_RESULTS  := $(C0_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
C0_REPORTS  := $(C0_DIR)/orfs/reports/ihp-sg13g2/$(DESIGN_TOP)/base
C0_OUT      := $(SIGNOFF_OUT)/c0
C0_STAMPS   := build/c0/stamps
C0_CPUS     ?= 4-7

# B0's outline, tie, spare and clock tree switches, and B0's core side, so
# that C0 lies in B0's die whatever its own cell count gives
C0_SETTINGS := $(B0_SETTINGS) BRUBRU_COMPACT_CORE_SIDE=1372.14
C0_DIE      := 2098

C0_FLOORPLAN_INPUTS := $(B0_FLOORPLAN_INPUTS) flow/c0/config.mk

# $(call c0-make,TARGETS): flow/flow.mk's targets and the checks on C0
c0-make = $(C0_SETTINGS) $(MAKE) --no-print-directory -f Makefile \
  FLOW_DIR=$(C0_DIR) FLOW_CPUS=$(C0_CPUS) FLOW_THREADS=4 FLOW_CONFIG=flow/c0/config.mk \
  FLOOR_TARGET=flow/b0/floorplan_target.tcl WRONG_TARGET=flow/compact/floorplan_target.tcl \
  CHECK_CONFIG="flow/config.mk flow/compact/config.mk flow/b0/config.mk flow/c0/config.mk" \
  FLOORPLAN_INPUTS="$(C0_FLOORPLAN_INPUTS)" RTL_FILES="$(C0_RTL)" \
  GDS_WORK=$(C0_DIR)/gds PICTURE=runs/$(DESIGN_TOP)_c0_layout.png \
  EQUIV_DIR=$(realpath $(dir $(C0_DIR)))/$(notdir $(C0_DIR))/equiv CHECKS_DIR=$(C0_DIR)/checks \
  SIGNOFF_CONFIG=$(C0_CONFIG) SIGNOFF_OUT=$(C0_DIR)/signoff DESIGN_FILE=$(C0_DESIGN) SPARE_LIMIT=150 BRUBRU_FILL=b0 \
  LAYOUT_SDC_PARTS="$(LAYOUT_SDC_PARTS) constraints/inputs_layout_c0.sdc" $(1)

# C0's place and tree stages run B0's hooks and the root gate move too
ifeq ($(FLOW_CONFIG),flow/c0/config.mk)
PLACE_INPUTS += flow/compact/spare_clocks.tcl flow/b0/place.tcl flow/b0/tie_clusters.tcl flow/c0/root_gates.tcl
CTS_INPUTS   += flow/compact/cts.tcl tools/clock_tree.mk
ROUTE_INPUTS += tools/routed_hold.mk tools/routed_hold.tcl
endif

.PHONY: c0-source c0 c0-trial c0-trial-stages c0-do c0-ci c0-ci-placed c0-scripts c0-ir-maps c0-area c0-benches \
  c0-bypass-netlist c0-irq-netlist c0-picture c0-views dft-atpg-c0 dft-checks-c0 c0-power-trace c0-leaf-guard c0-power-ratio c0-release c0-area-bad-input

# =============================================================================
# Sources: revision B0's copy with B1's response hold and B2's commit-cycle
# writes, C0's power change and C0's revision
# =============================================================================

c0-source: $(C0_STAMPS)/source
$(C0_STAMPS)/source: $(B2_STAMPS)/base FORCE
	@mkdir -p $(C0_STAMPS)
	@inputs="$(C0_POWER) $(C0_PATCH) $$(find $(B2_BASE) -type f | sort)"; \
	if $(call stale,$@,$$inputs,$(C0_SOURCE)/rtl/reg_file.sv); then \
	  rm -f $@ && rm -rf $(C0_SOURCE) && cp -r $(B2_BASE) $(C0_SOURCE) && \
	  patch -p1 -s -d $(C0_SOURCE) < $(C0_POWER) && \
	  patch -p1 -s -d $(C0_SOURCE) < $(C0_PATCH) && \
	  $(call restamp,$@,$$inputs) && echo "c0-source: $(C0_POWER) and $(C0_PATCH) applied in $(C0_SOURCE)"; \
	else echo "c0-source: inputs unchanged"; fi

# =============================================================================
# Layout
# =============================================================================

c0: c0-source
	@$(call c0-make,final gds)

# A trial: the flow to TRIAL_TARGETS in a folder of its own, with C0's
# settings and those given in TRIAL_SETTINGS
TRIAL          ?= c0_trial
TRIAL_SETTINGS ?=
TRIAL_TARGETS  ?= global-route
c0-trial: c0-source
	@$(MAKE) --no-print-directory -f Makefile C0_DIR=build/trials/$(TRIAL) \
	  C0_SETTINGS='$(C0_SETTINGS) $(TRIAL_SETTINGS)' C0_CPUS=$(TRIAL_CPUS) c0-trial-stages

c0-trial-stages:
	@$(call c0-make,$(TRIAL_TARGETS))

# Any target of flow/flow.mk or the checks on C0, as C0_TARGETS
C0_TARGETS ?= ci-place
c0-do:
	@$(call c0-make,$(C0_TARGETS))

# =============================================================================
# Checks on every landing: B0's, on C0
# =============================================================================

c0-ci: c0-source
	@$(call c0-make,ci-place check-floorplan-bad-input place c0-ci-placed early)
	@$(MAKE) --no-print-directory pad-pitch TIE_DEF=$(C0_DIR)/spares/placed.def PAD_DEF=$(C0_DIR)/spares/placed.def
	@$(MAKE) --no-print-directory c0-benches

# Run inside c0-make, where RESULTS is C0's
c0-ci-placed:
	@mkdir -p $(FLOW_DIR)/spares && $(call spare-def,$(RESULTS)/3_place.odb,$(FLOW_DIR)/spares/placed.def)
	@$(MAKE) --no-print-directory -f Makefile tie-clusters TIE_DEF=$(FLOW_DIR)/spares/placed.def TIE_DIR=$(FLOW_DIR)/ties
	@$(SPARE_CHECK) $(FLOW_DIR)/spares/placed.def $(SPARE_LEFS)
	@$(call EQUIVALENCE,$(CURDIR)/$(RESULTS)/3_place.odb)

# =============================================================================
# The project's own scripts on C0's routed layout
# =============================================================================

C0_SPARE_VARS := COMPACT_DIR=$(C0_DIR) SPARE_LIMIT=150

c0-scripts: c0
	@status=0; \
	$(call c0-make,-k check-place clock-report scan-sim xreset-sim bist-sim c0-power-ratio tm2-spacing fill-rules \
	  signal-layers \
	  CLOCK_SPEF_SLOW=$(C0_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(C0_OUT)/parasitics/fast_1p32V_m40C.spef) || status=1; \
	mkdir -p $(C0_DIR)/checks && cp $(C0_DIR)/clock_report_slow.log $(C0_DIR)/clock_report_fast.log $(C0_DIR)/checks/ || status=1; \
	$(MAKE) --no-print-directory spare-distance spare-list $(C0_SPARE_VARS) || status=1; \
	$(MAKE) --no-print-directory tie-clusters TIE_DEF=$(C0_RESULTS)/6_final.def TIE_DIR=$(C0_DIR)/ties || status=1; \
	$(MAKE) --no-print-directory -k c0-area c0-area-bad-input c0-ir-maps c0-irq-netlist c0-bypass-netlist pad-pitch \
	  PAD_DEF=$(C0_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory c0-leaf-guard FLOW_CPUS=$(C0_CPUS) || status=1; \
	$(MAKE) --no-print-directory -k c0-power-proof c0-mutant26-proof FLOW_CPUS=$(C0_CPUS) || status=1; \
	$(MAKE) --no-print-directory reset-overtake-netlist RESET_OVERTAKE_NETLIST=$(C0_RESULTS)/6_final.v \
	  OVERTAKE_NETLIST_DIR=$(C0_DIR)/reset_overtake || status=1; \
	$(MAKE) --no-print-directory write-overtake-netlist WRITE_OVERTAKE_NETLIST=$(C0_RESULTS)/6_final.v \
	  WRITE_OVERTAKE_NETLIST_DIR=$(C0_DIR)/write_overtake || status=1; \
	exit $$status

# The idle ratio stands open in signoff/pending after three attempts
# (doc/spec.rst 18.6). The check runs as for every die and prints its
# verdict; its miss passes this target only while that row is listed.
C0_RATIO_ROW := c0-scripts:power-ratio
C0_PENDING   ?= signoff/pending

c0-power-ratio:
	@$(MAKE) --no-print-directory -f Makefile power-ratio || \
	  if grep -q '^$(C0_RATIO_ROW) ' $(C0_PENDING); then \
	    echo "POWER RATIO OPEN: the miss is listed in $(C0_PENDING) as $(C0_RATIO_ROW)"; \
	  else echo "POWER RATIO FAIL and no $(C0_RATIO_ROW) row in $(C0_PENDING)"; false; fi

# Power of each instance in both runs, by unit and class
c0-power-trace: c0
	@$(call c0-make,power-trace-idle power-trace-track)

c0-ir-maps:
	mkdir -p $(C0_DIR)/checks/ir
	python3 checks/ir_map.py $(C0_OUT)/ir/VDD.voltage.csv 1.2 0 $(C0_DIE) $(C0_DIR)/checks/ir/ir_vdd.png
	python3 checks/ir_map.py $(C0_OUT)/ir/VSS.voltage.csv 1.2 1 $(C0_DIE) $(C0_DIR)/checks/ir/ir_vss.png

# C0's cell area against B0's, both counted on their final DEFs by one rule
# C0's cell area may lie at most 1% above B0's. On release 1.8's layout it
# misses, so the check passes this target only while that row is listed.
C0_AREA_ROW   := c0-scripts:area
C0_AREA_LIMIT := 1.0
C0_AREA_CSV    = $(AREA_DIR)/c0_b0.csv

c0-area:
	@$(MAKE) --no-print-directory area-report AREA_DEF=$(C0_RESULTS)/6_final.def AREA_NAME=c0 \
	  AREA_AGAINST=$(B0_RESULTS)/6_final.def AREA_AGAINST_NAME=B0
	@python3 checks/area_limit.py $(C0_AREA_CSV) $(C0_AREA_LIMIT) || \
	  if grep -q '^$(C0_AREA_ROW) ' $(C0_PENDING); then \
	    echo "AREA LIMIT OPEN: the miss is listed in $(C0_PENDING) as $(C0_AREA_ROW)"; \
	  else echo "AREA LIMIT FAIL and no $(C0_AREA_ROW) row in $(C0_PENDING)"; false; fi

# Bad inputs: the report without its comparison row, and C0's report with
# a pending list that lacks the row, must each fail.
C0_AREA_BAD  = $(AREA_DIR)/bad_c0_limit

c0-area-bad-input:
	@mkdir -p $(C0_AREA_BAD)
	@grep -v '^against,cell area,' $(C0_AREA_CSV) > $(C0_AREA_BAD)/no_row.csv
	@if python3 checks/area_limit.py $(C0_AREA_BAD)/no_row.csv $(C0_AREA_LIMIT); then \
	  echo "c0-area-bad-input: passed on a report without its comparison row"; false; \
	else echo "c0-area-bad-input: a report without its comparison row fails, as it must"; fi
	@grep -v '^$(C0_AREA_ROW) ' $(C0_PENDING) > $(C0_AREA_BAD)/pending
	@if $(MAKE) --no-print-directory c0-area C0_PENDING=$(C0_AREA_BAD)/pending > $(C0_AREA_BAD)/unlisted.log 2>&1; then \
	  tail -n 3 $(C0_AREA_BAD)/unlisted.log; echo "c0-area-bad-input: C0's area passed with its row unlisted"; false; \
	elif grep -q '^AREA LIMIT FAIL and no $(C0_AREA_ROW) row' $(C0_AREA_BAD)/unlisted.log; then \
	  echo "c0-area-bad-input: C0's area fails with its row unlisted, as it must"; \
	else tail -n 3 $(C0_AREA_BAD)/unlisted.log; echo "c0-area-bad-input: C0's area failed for another reason"; false; fi

# The bypass bench and the interrupt bench (with C0's revision) on C0's RTL
c0-benches: c0-source
	@$(call netlist-sim,$(C0_DIR)/bypass_sim,$(C0_RTL),bypass_tb,tests/bypass_tb.sv,); \
	  $(call sim-verdict,$(C0_DIR)/bypass_sim/sim.log,BYPASS)
	@$(call irq-run,$(C0_DIR)/memory_test_irq/rtl,$(C0_RTL),c0); \
	  $(call sim-verdict,$(C0_DIR)/memory_test_irq/rtl/sim.log,BENCH)

c0-bypass-netlist:
	@$(MAKE) --no-print-directory bypass-netlist bypass-netlist-bad-input BYPASS_REVISION=c0 \
	  BYPASS_NETLIST=$(C0_RESULTS)/6_final.v

c0-irq-netlist:
	@$(call irq-run,$(C0_DIR)/memory_test_irq/netlist,$(C0_RESULTS)/6_final.v,c0); \
	  $(call sim-verdict,$(C0_DIR)/memory_test_irq/netlist/sim.log,BENCH)

# C0's sign-off at the release bars, where only the design's own bench
# counts for the mutants
c0-release: c0
	@taskset -c $(SIGNOFF_CPUS) signoff run $(C0_CONFIG) --release -j 8 --out $(SIGNOFF_OUT)/c0_release \
	  > $(SIGNOFF_OUT)/c0_release.log 2>&1; tail -n 1 $(SIGNOFF_OUT)/c0_release.log; \
	  grep -q '^SIGNOFF PASS' <(tail -n 1 $(SIGNOFF_OUT)/c0_release.log)

c0-picture: c0
	@$(call c0-make,layout-picture)

# =============================================================================
# Hand-off views of C0, the spare list among them
# =============================================================================

c0-views: c0
	@$(MAKE) --no-print-directory spare-list $(C0_SPARE_VARS)
	@$(MAKE) --no-print-directory views VIEW_DIR=build/views-c0 VIEW_RESULTS=$(C0_RESULTS) \
	  VIEW_GDS=$(C0_DIR)/$(DESIGN_TOP).gds VIEW_CONFIG=$(C0_CONFIG) VIEW_LAYOUT=c0 \
	  VIEW_EXTRA=$(C0_DIR)/spares.csv

# =============================================================================
# Stuck-at patterns of C0's routed netlist, with the checks of release 1.4
# =============================================================================

DFT_C0 = DFT_REVISION=C0 DFT_NETLIST=$(C0_RESULTS)/6_final.v DFT_OUT=$(C0_DIR)/dft DFT_CHECK_DIR=$(C0_DIR)/dft_checks

dft-atpg-c0:
	@$(MAKE) --no-print-directory dft-atpg $(DFT_C0)

dft-checks-c0:
	@$(MAKE) --no-print-directory dft-checks $(DFT_C0)

# =============================================================================
# Clock leaf guard of a metal change on C0
# =============================================================================

# C0's tree aims at B0's 0.15 ns, so its guard is B0's (doc/spec.rst 16.3)
C0_LEAF_SLEW := $(B0_LEAF_SLEW)

c0-leaf-guard:
	@mkdir -p $(C0_DIR)/leaf_guard
	@$(call leaf-guard,$(C0_LEAF_SLEW),$(C0_RESULTS)/6_final.odb,$(C0_RESULTS)/6_final.sdc,$(C0_DIR)/leaf_guard/c0.log); \
	  status=$$?; grep -A5 '^LEAF GUARD:' $(C0_DIR)/leaf_guard/c0.log; grep '^LEAF GUARD [PF]' $(C0_DIR)/leaf_guard/c0.log; exit $$status

include flow/c0/proof.mk
