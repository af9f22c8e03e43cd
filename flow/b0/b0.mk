# =============================================================================
# b0.mk: revision B0 of the compact die, from synthesis to GDS
# =============================================================================

# Revision A1's function, synthesized and laid out again in a smaller die
# with the area recovered at its causes (doc/spec.rst 17). Every setting that
# B0 changes is a BRUBRU_ switch of the compact scripts, off unless this file
# sets it, or a setting of flow/b0/config.mk, so that releases 1.0 and 1.1
# and revisions A0 and A1 build as before.

B0_DIR      ?= build/b0
B0_SOURCE   := build/b0/src
B0_PATCH    := flow/b0/revision_b0.patch
B0_DESIGN   := flow/b0/design_b0.json
B0_CONFIG   := signoff/brubru_b0.toml
B0_RTL       = $(shell jq -r '.files[]' $(B0_DESIGN))
B0_RESULTS  := $(B0_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
B0_OUT      := $(SIGNOFF_OUT)/b0
B0_SIGNOFF  := signoff run $(B0_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
B0_STAMPS   := build/b0/stamps
B0_CPUS     ?= 8-11

# B0's outline rule (doc/spec.rst 17.3): the utilization of the count at
# the floorplan, one tie cell for each cluster of loads, the growth of the
# layout from the count, the loop engine's channel between the loop-state
# pair, and the reach of the spare groups on the grid of A0. The clock
# tree's leaves aim at 0.15 ns at the registers (doc/spec.rst 17.6).
B0_SETTINGS := BRUBRU_UTILIZATION=0.75 BRUBRU_TIE_FANOUT=$(TIE_FANOUT) BRUBRU_LAYOUT_GROWTH=0.085 \
  BRUBRU_ARRANGEMENT="loop_channel 130" BRUBRU_SPARE_REACH=150 BRUBRU_CLOCK_SLEW=0.15
B0_DIE      := 2098

B0_FLOORPLAN_INPUTS := $(COMPACT_FLOORPLAN_INPUTS) flow/b0/config.mk flow/b0/floorplan_target.tcl flow/b0/pads.tcl

# $(call b0-make,TARGETS): flow/flow.mk's targets and the checks on B0
b0-make = $(B0_SETTINGS) $(MAKE) --no-print-directory -f Makefile \
  FLOW_DIR=$(B0_DIR) FLOW_CPUS=$(B0_CPUS) FLOW_THREADS=4 FLOW_CONFIG=flow/b0/config.mk \
  FLOOR_TARGET=flow/b0/floorplan_target.tcl WRONG_TARGET=flow/compact/floorplan_target.tcl \
  CHECK_CONFIG="flow/config.mk flow/compact/config.mk flow/b0/config.mk" \
  FLOORPLAN_INPUTS="$(B0_FLOORPLAN_INPUTS)" RTL_FILES="$(B0_RTL)" \
  GDS_WORK=$(B0_DIR)/gds PICTURE=runs/$(DESIGN_TOP)_b0_layout.png \
  EQUIV_DIR=$(realpath $(dir $(B0_DIR)))/$(notdir $(B0_DIR))/equiv CHECKS_DIR=$(B0_DIR)/checks \
  SIGNOFF_CONFIG=$(B0_CONFIG) SIGNOFF_OUT=$(B0_DIR)/signoff DESIGN_FILE=$(B0_DESIGN) SPARE_LIMIT=150 BRUBRU_FILL=b0 $(1)

# B0's place and tree stages run the spare and tie hooks too, so their
# stamps follow them.
ifeq ($(FLOW_CONFIG),flow/b0/config.mk)
PLACE_INPUTS += flow/compact/spare_clocks.tcl flow/b0/place.tcl flow/b0/tie_clusters.tcl
CTS_INPUTS   += flow/compact/cts.tcl tools/clock_tree.mk
endif

.PHONY: b0-source b0 b0-trial b0-trial-stages b0-ci b0-ci-placed b0-scripts b0-ir-maps b0-area b0-benches \
  b0-bypass-netlist b0-irq-netlist b0-picture b0-views dft-atpg-b0 dft-checks-b0 pad-pitch pad-pitch-bad-input \
  b0-leaf-guard b0-leaf-guard-bad-input

# =============================================================================
# Sources: revision A1's copy with B0's revision
# =============================================================================

# B0's copy is A1's with the area change (flow/b0/area_b0.patch, proved
# equal to A1 by make b0-area-proof) and then the revision patch, which sets
# the base letter to B and the metal number to 0, and the model copy's
# revision value to 0xB0.
b0-source: $(B0_STAMPS)/source
$(B0_STAMPS)/source: $(A1_STAMPS)/source FORCE
	@mkdir -p $(B0_STAMPS)
	@inputs="$(B0_AREA_PATCH) $(B0_PATCH) $$(find $(A1_SOURCE) -type f | sort)"; \
	if $(call stale,$@,$$inputs,$(B0_SOURCE)/rtl/reg_file.sv); then \
	  rm -f $@ && rm -rf $(B0_SOURCE) && cp -r $(A1_SOURCE) $(B0_SOURCE) && \
	  patch -p1 -s -d $(B0_SOURCE) < $(B0_AREA_PATCH) && \
	  patch -p1 -s -d $(B0_SOURCE) < $(B0_PATCH) && \
	  $(call restamp,$@,$$inputs) && echo "b0-source: $(B0_AREA_PATCH) and $(B0_PATCH) applied in $(B0_SOURCE)"; \
	else echo "b0-source: inputs unchanged"; fi

# =============================================================================
# Layout
# =============================================================================

b0: b0-source
	@$(call b0-make,final gds)

# A trial outline: the flow to global routing in a folder of its own, on
# four cores, with B0's settings and those given in TRIAL_SETTINGS.
TRIAL          ?= b0_trial
TRIAL_SETTINGS ?=
b0-trial: b0-source
	@$(MAKE) --no-print-directory -f Makefile B0_DIR=build/trials/$(TRIAL) \
	  B0_SETTINGS='$(B0_SETTINGS) $(TRIAL_SETTINGS)' B0_CPUS=$(TRIAL_CPUS) b0-trial-stages

b0-trial-stages:
	@$(call b0-make,global-route)

# Any target of flow/flow.mk on B0 or a trial of it, as B0_TARGETS
B0_TARGETS ?= ci-place
b0-do:
	@$(call b0-make,$(B0_TARGETS))

# =============================================================================
# Checks on every landing: through placement, the floorplan check against
# B0's target, the tie clusters and the spare reach on the placed design,
# equivalence of the placed netlist with B0's RTL, the early sign-off, and
# B0's benches on its RTL
# =============================================================================

b0-ci: b0-source
	@$(call b0-make,ci-place check-floorplan-bad-input check-floorplan-wrong-target place b0-ci-placed early)
	@$(MAKE) --no-print-directory tie-clusters-bad-input pad-pitch pad-pitch-bad-input TIE_DEF=$(B0_DIR)/spares/placed.def \
	  PAD_DEF=$(B0_DIR)/spares/placed.def
	@$(MAKE) --no-print-directory b0-benches

# Run inside b0-make, where RESULTS is B0's
b0-ci-placed:
	@mkdir -p $(FLOW_DIR)/spares && $(call spare-def,$(RESULTS)/3_place.odb,$(FLOW_DIR)/spares/placed.def)
	@$(MAKE) --no-print-directory -f Makefile tie-clusters TIE_DEF=$(FLOW_DIR)/spares/placed.def
	@$(SPARE_CHECK) $(FLOW_DIR)/spares/placed.def $(SPARE_LEFS)
	@$(call EQUIVALENCE,$(CURDIR)/$(RESULTS)/3_place.odb)

# =============================================================================
# The project's own scripts on B0's routed layout
# =============================================================================

# As for A0, with B0's sign-off extraction for the clock report, the spare
# checks on B0's folders at B0's reach of 150 um, the tie clusters against
# the rule, the area against A0's by the same count, the interrupt and
# bypass benches on B0's routed netlist, the pad pitch and the clock leaf
# guard of a metal change.
B0_SPARE_VARS := COMPACT_DIR=$(B0_DIR) SPARE_LIMIT=150

b0-scripts: b0
	@$(call b0-make,-k check-place clock-report scan-sim xreset-sim bist-sim power-ratio tm2-spacing fill-rules \
	  signal-layers \
	  CLOCK_SPEF_SLOW=$(B0_OUT)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(B0_OUT)/parasitics/fast_1p32V_m40C.spef) && \
	  mkdir -p $(B0_DIR)/checks && cp $(B0_DIR)/clock_report_slow.log $(B0_DIR)/clock_report_fast.log $(B0_DIR)/checks/ && \
	  $(MAKE) --no-print-directory spare-distance spare-list $(B0_SPARE_VARS) && \
	  $(MAKE) --no-print-directory tie-clusters TIE_DEF=$(B0_RESULTS)/6_final.def && \
	  $(MAKE) --no-print-directory b0-area b0-ir-maps b0-irq-netlist b0-bypass-netlist pad-pitch && \
	  $(MAKE) --no-print-directory b0-leaf-guard b0-leaf-guard-bad-input FLOW_CPUS=$(B0_CPUS)

# Virus IR drop maps of both rails from the sign-off's pin voltages
b0-ir-maps:
	mkdir -p $(B0_DIR)/checks/ir
	python3 checks/ir_map.py $(B0_OUT)/ir/VDD.voltage.csv 1.2 0 $(B0_DIE) $(B0_DIR)/checks/ir/ir_vdd.png
	python3 checks/ir_map.py $(B0_OUT)/ir/VSS.voltage.csv 1.2 1 $(B0_DIE) $(B0_DIR)/checks/ir/ir_vss.png

# B0's cell area against A0's, both counted on their final DEFs by one rule
b0-area:
	@$(MAKE) --no-print-directory area-report AREA_DEF=$(B0_RESULTS)/6_final.def AREA_NAME=b0 \
	  AREA_AGAINST=$(COMPACT_RESULTS)/6_final.def AREA_AGAINST_NAME=A0

# The bypass bench and the interrupt bench (with B0's revision) on B0's RTL
b0-benches: b0-source
	@$(call netlist-sim,$(B0_DIR)/bypass_sim,$(B0_RTL),bypass_tb,tests/bypass_tb.sv,); \
	  $(call sim-verdict,$(B0_DIR)/bypass_sim/sim.log,BYPASS)
	@$(call irq-run,$(B0_DIR)/memory_test_irq/rtl,$(B0_RTL),b0); \
	  $(call sim-verdict,$(B0_DIR)/memory_test_irq/rtl/sim.log,BENCH)

# ... and on B0's routed netlist. The bypass bench reads bypass_clk,
# observed and rdata inside each sram_bypass instance, which the flat
# netlist does not have, so its checks run there in tests/bypass_netlist_tb.sv
# on the netlist's own names (tests/bypass_netlist.mk).
b0-bypass-netlist:
	@$(MAKE) --no-print-directory bypass-netlist bypass-netlist-bad-input BYPASS_REVISION=b0 \
	  BYPASS_NETLIST=$(B0_RESULTS)/6_final.v

b0-irq-netlist:
	@$(call irq-run,$(B0_DIR)/memory_test_irq/netlist,$(B0_RESULTS)/6_final.v,b0); \
	  $(call sim-verdict,$(B0_DIR)/memory_test_irq/netlist/sim.log,BENCH)

b0-picture: b0
	@$(call b0-make,layout-picture)

# =============================================================================
# Hand-off views of B0, the spare list among them
# =============================================================================

b0-views: b0
	@$(MAKE) --no-print-directory spare-list $(B0_SPARE_VARS)
	@$(MAKE) --no-print-directory views VIEW_DIR=build/views-b0 VIEW_RESULTS=$(B0_RESULTS) \
	  VIEW_GDS=$(B0_DIR)/$(DESIGN_TOP).gds VIEW_CONFIG=$(B0_CONFIG) VIEW_LAYOUT=b0 \
	  VIEW_EXTRA=$(B0_DIR)/spares.csv

# =============================================================================
# Stuck-at patterns of B0's routed netlist, with the checks of release 1.4
# =============================================================================

DFT_B0 = DFT_REVISION=B0 DFT_NETLIST=$(B0_RESULTS)/6_final.v DFT_OUT=$(B0_DIR)/dft DFT_CHECK_DIR=$(B0_DIR)/dft_checks

dft-atpg-b0:
	@$(MAKE) --no-print-directory dft-atpg $(DFT_B0)

dft-checks-b0:
	@$(MAKE) --no-print-directory dft-checks $(DFT_B0)

# =============================================================================
# Clock leaf guard of a metal change on B0
# =============================================================================

# B0 has no metal change yet; one would pass ECO_LEAF_SLEW=$(B0_LEAF_SLEW) to
# flow/compact/metal_eco.tcl. The guard is the tree's aim of 0.15 ns plus
# A0's headroom of 0.066 ns (doc/spec.rst 16.3).
B0_LEAF_SLEW   := 0.216
LEAF_GUARD_DIR ?= $(B0_DIR)/leaf_guard

b0-leaf-guard:
	@mkdir -p $(LEAF_GUARD_DIR)
	@$(call leaf-guard,$(B0_LEAF_SLEW),$(B0_RESULTS)/6_final.odb,$(B0_RESULTS)/6_final.sdc,$(LEAF_GUARD_DIR)/b0.log); \
	  status=$$?; grep -A5 '^LEAF GUARD:' $(LEAF_GUARD_DIR)/b0.log; grep '^LEAF GUARD [PF]' $(LEAF_GUARD_DIR)/b0.log; exit $$status

# A0's guard of 0.150 ns lies below B0's worst leaf, so it must stop there,
# and a guard that is missing or not a number must stop before reading.
b0-leaf-guard-bad-input:
	@mkdir -p $(LEAF_GUARD_DIR)
	@for guard in "" 0.15ns; do \
	  if $(call leaf-guard,$$guard,$(B0_RESULTS)/6_final.odb,$(B0_RESULTS)/6_final.sdc,$(LEAF_GUARD_DIR)/b0_no_guard.log) \
	      > /dev/null; then \
	    echo "the leaf guard ran with ECO_LEAF_SLEW='$$guard'"; exit 1; \
	  elif grep -Eq '^LEAF GUARD FAIL: ECO_LEAF_SLEW (is not set|is not a slew)' $(LEAF_GUARD_DIR)/b0_no_guard.log; then \
	    grep '^LEAF GUARD' $(LEAF_GUARD_DIR)/b0_no_guard.log; \
	  else tail -n 20 $(LEAF_GUARD_DIR)/b0_no_guard.log; echo "the leaf guard failed for another reason"; exit 1; fi; \
	done
	@if $(call leaf-guard,$(A1_LEAF_SLEW),$(B0_RESULTS)/6_final.odb,$(B0_RESULTS)/6_final.sdc,$(LEAF_GUARD_DIR)/b0_a0_guard.log) \
	    > /dev/null; then \
	  grep '^LEAF GUARD' $(LEAF_GUARD_DIR)/b0_a0_guard.log; echo "the leaf guard passed B0's tree at A0's guard"; false; \
	elif grep -q '^LEAF GUARD FAIL: [0-9]* of [0-9]* leaves over 0.150 ns' $(LEAF_GUARD_DIR)/b0_a0_guard.log; then \
	  grep '^LEAF GUARD' $(LEAF_GUARD_DIR)/b0_a0_guard.log; echo "the leaf guard stopped B0's tree at A0's guard, as it must"; \
	else tail -n 20 $(LEAF_GUARD_DIR)/b0_a0_guard.log; echo "the leaf guard did not reach its verdict"; false; fi

# =============================================================================
# Pad pitch of every edge against the pad cell's width
# =============================================================================

# The check must fail on B0's DEF with the south VDD pad moved onto its
# neighbour and on one with a pad left out.
PAD_DEF ?= $(B0_RESULTS)/6_final.def

pad-pitch:
	@python3 checks/pad_pitch.py $(PAD_DEF)

pad-pitch-bad-input:
	@mkdir -p $(B0_DIR)/pads_bad
	@python3 tests/cases/pad_defs.py $(PAD_DEF) $(B0_DIR)/pads_bad
	@status=0; \
	for item in "abut:^FAIL south edge: .* and u_pad_vdd_south abut" "one_missing:^CHECK FAIL 59 pad cells"; do \
	  case=$${item%%:*} pattern=$${item#*:}; \
	  if python3 checks/pad_pitch.py $(B0_DIR)/pads_bad/$$case.def > $(B0_DIR)/pads_bad/$$case.log; then \
	    echo "pad_pitch passed the $$case case"; status=1; \
	  elif ! grep -Eq "$$pattern" $(B0_DIR)/pads_bad/$$case.log; then \
	    echo "pad_pitch failed the $$case case for another reason:"; cat $(B0_DIR)/pads_bad/$$case.log; status=1; \
	  else echo "$$case: $$(grep -E "$$pattern" $(B0_DIR)/pads_bad/$$case.log)"; fi; \
	done; [ $$status -eq 0 ] && echo "pad_pitch failed on both bad inputs, as it must"; exit $$status
