# =============================================================================
# Makefile: Brubru-PTR build, checks and hand-off views
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF_CONFIG := signoff/brubru.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_JOBS   ?=
SIGNOFF        := signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

include eco/eco.mk
include flow/compact/compact.mk
include flow/b0/ties.mk
include flow/b0/b0.mk
include flow/b1/b1.mk
include flow/b2/b2.mk
include flow/c0/c0.mk
include dft/dft.mk
include dft/checks.mk
include checks/drc_extra.mk
include checks/area.mk
include tests/memory_test_irq.mk
include flow/b0/area.mk
include tests/bypass_netlist.mk
include tests/survivors.mk
include tests/clock_edges.mk
include tests/reset_overtake.mk
include tests/write_overtake.mk
include tests/interface_figures.mk

.PHONY: help ci bench mutants early signoff signoff-scripts views ir-maps fill-rules fill-rules-bad-input

help:
	@echo "make ci        checks run on every landing (bench, mutants, flow to global placement, equivalence, early sign-off,"
	@echo "               for the 2,348 um die and the compact die; spare distance, A1's change on the spares and its bench;"
	@echo "               B0's and C0's placement, benches and RTL proofs, B1's and B2's changes on the placed B0, the ring"
	@echo "               reset and write benches, the clock-edge bench and the survivors bench)"
	@echo "make signoff   releases 1.0, 1.1 (its ECO), 1.4 (revisions A0 and A1 of the compact die), 1.5 (revision B0), 1.7"
	@echo "               (revision B1) and 1.8 (revisions B2 and C0) from a clean checkout to GDS, eight sign-offs, the"
	@echo "               project's own scripts and the stuck-at patterns of A0, A1, B0, B1, B2 and C0 with their checks;"
	@echo "               the six released final DEFs must stay"
	@echo "make compact   revision A0: the patched RTL with the memory bypass and REVISION, laid out with spare cells"
	@echo "make a1        revision A1: the memory-test-done change made in metal only on A0's spares"
	@echo "make b0        revision B0: A1's function synthesized and laid out again in a 2,098 um die, REVISION 0xB0"
	@echo "make b1        revision B1: B0 with the ring crossings held in reset, in metal only on B0, REVISION 0xB1"
	@echo "make b2        revision B2: B1 with every write in the commit cycle, in metal only on B1, REVISION 0xB2"
	@echo "make c0        revision C0: B2's function with its power recovered, in B0's die, REVISION 0xC0"
	@echo "make dft-atpg  stuck-at patterns and coverage of A0 (dft-atpg-a1 for A1; dft-checks: STIL and simulator checks)"
	@echo "make eco       release 1.1: the patched RTL synthesized and patched into release 1.0's routed layout"
	@echo "make views     hand-off views of release 1.1: GDS, LEF, Liberty, netlist, SPEF, SDC (make views-1.0 for release 1.0,"
	@echo "               make compact-views for release 1.2)"

# =============================================================================
# Checks on every landing
# =============================================================================

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# The early check reads the placed design as DEF, with the scan ports stitched.
early: ci-place
	@DEF_DB=$(RESULTS)/3_3_place_gp.odb DEF_OUT=$(FLOW_DIR)/brubru_placed.def \
	  $(call run-layout-script,flow/write_def.tcl,$(FLOW_DIR)/write_placed_def.log)
	$(SIGNOFF) --early $(FLOW_DIR)/brubru_placed.def --out $(SIGNOFF_OUT)/early

ci: tools-present mutants ci-place check-floorplan-bad-input check-floorplan-wrong-target equiv early eco-bench compact-ci \
  fill-rules-bad-input dft-ci-checks bypass-sim bypass-sim-bad-input spare-ci a1-ci irq-bench irq-bench-bad-input \
  b0-ci b1-ci b1-benches b2-ci b2-benches reset-overtake reset-overtake-bad-input reset-overtake-landed-bad-input \
  write-overtake write-overtake-c0 write-overtake-bad-input \
  b0-area-proof b0-area-proof-bad-input survivors-sim survivors-unmutated survivors-mutants \
 c0-ci reset-overtake-c0 interface-figures interface-figures-bad-input c0-edges c0-edges-bad-input b0-edges c0-mutant26-proof c0-mutant26-proof-bad-input \
  c0-power-proof c0-power-proof-bad-input

# =============================================================================
# Full sign-off from a clean checkout
# =============================================================================

# $(call signoff-verdict,OUT,LOG): passes only on the verdict SIGNOFF PASS
signoff-verdict = tail -n 1 $(2); grep -q '^SIGNOFF PASS' <(tail -n 1 $(2)) || \
  { echo "$(1): the verdict is not SIGNOFF PASS"; false; }

# Release 1.0, its ECO (release 1.1), revisions A0 and A1 of the compact die
# (release 1.4), revision B0 (release 1.5), revision B1, a metal-only change
# on B0 (release 1.7), revision B2, a metal-only change on B1, and revision
# C0 (release 1.8), with the stuck-at patterns of A0, A1, B0, B1, B2 and C0.
# Four lanes run side by side, each on cores of its own:
#   sign-offs  (SIGNOFF_CPUS, 8 jobs): release 1.0 built, then release 1.1,
#              then the eight sign-offs one after the other;
#   builds     (BUILD_CPUS): A0 and A1 on eight threads, then B0, B1, B2
#              and C0 on four;
#   scripts    (SCRIPT_CPUS): each die's own scripts once its sign-off ends;
#   patterns   (PATTERN_CPUS): A0's, B0's and C0's patterns and their checks
#              once the builds are done, and A1's, B1's and B2's beside them
#              on the script cores, each with four jobs.
# The sign-offs of B0, B1 and B2 are release runs (--release: the release
# bars, nothing open); B2 is the part that ships. C0's release run is make
# c0-release. Each sign-off and each lane runs to its end whatever another's
# verdict, but the target fails unless all eight verdicts are SIGNOFF PASS,
# the six released final DEFs are unchanged
# (signoff/released_defs.sha256), every script passes and the patterns of
# the six revisions reach their coverage and pass their checks. The clock
# report reads the sign-off's own extraction, maximum RC at the slow corner
# and minimum RC at the fast one.
SIGNOFF_CPUS ?= 0-7
BUILD_CPUS   ?= 7-14
B0_BUILD_CPUS ?= 11-14
SCRIPT_CPUS  ?= 12-14
PATTERN_CPUS ?= 8-11
SIGNOFF_PARTS = $(SIGNOFF_OUT)/parts

# $(call signoff-part,NAME,COMMAND): COMMAND logged to parts/NAME.log, and
# parts/NAME.ok written if it passed
signoff-part = { $(2); } > $(SIGNOFF_PARTS)/$(1).log 2>&1 && touch $(SIGNOFF_PARTS)/$(1).ok; \
  echo "make signoff: $(1) $$(test -f $(SIGNOFF_PARTS)/$(1).ok && echo passed || echo FAILED) at $$(date -u +%H:%M:%S)"

# $(call signoff-wait,NAME): until parts/NAME.done exists
signoff-wait = while [ ! -f $(SIGNOFF_PARTS)/$(1).done ]; do sleep 20; done

# $(call signoff-die,NAME,LABEL,SIGNOFF COMMAND,OUT): one sign-off on the
# sign-off cores, its verdict in parts/NAME.ok, then parts/NAME.done
signoff-die = taskset -c $(SIGNOFF_CPUS) $(3) -j 8 --out $(4) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
  tail -n 1 $(SIGNOFF_OUT)/$(1).log; \
  grep -q '^SIGNOFF PASS' <(tail -n 1 $(SIGNOFF_OUT)/$(1).log) && touch $(SIGNOFF_PARTS)/$(1).ok || \
    echo "$(2): the verdict is not SIGNOFF PASS"; \
  touch $(SIGNOFF_PARTS)/$(1).done

SCRIPTS_10 = $(MAKE) --no-print-directory -k clock-report power-ratio scan-sim xreset-sim bist-sim tm2-spacing fill-rules \
  signal-layers ir-maps FLOW_CPUS=$(SCRIPT_CPUS) \
  CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/brubru/parasitics/slow_1p08V_125C.spef \
  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/brubru/parasitics/fast_1p32V_m40C.spef
SCRIPTS_11 = $(MAKE) --no-print-directory -k eco-clock-report eco-checks eco-tm2-spacing eco-fill-rules eco-signal-layers \
  eco-ir-maps eco-patch-bad-input FLOW_CPUS=$(SCRIPT_CPUS)
SCRIPTS_A0 = $(MAKE) --no-print-directory -k compact-scripts spare-distance spare-list area-report-a0 area-report-bad-input \
  FLOW_CPUS=$(SCRIPT_CPUS)
SCRIPTS_A1 = $(MAKE) --no-print-directory -k a1-scripts irq-bench-netlist FLOW_CPUS=$(SCRIPT_CPUS)
SCRIPTS_B0 = $(MAKE) --no-print-directory -k b0-scripts B0_CPUS=$(SCRIPT_CPUS)
SCRIPTS_B1 = $(MAKE) --no-print-directory -k b1-scripts B0_CPUS=$(SCRIPT_CPUS)
SCRIPTS_B2 = $(MAKE) --no-print-directory -k b2-scripts B0_CPUS=$(SCRIPT_CPUS)
SCRIPTS_C0 = $(MAKE) --no-print-directory -k c0-scripts c0-power-trace C0_CPUS=$(SCRIPT_CPUS)
PATTERN_VARS = DFT_CPUS=$(PATTERN_CPUS) DFT_JOBS=4 DFT_CHECK_CPUS="8 9 10 11"
PATTERN2_VARS = DFT_CPUS=$(SCRIPT_CPUS) DFT_JOBS=4 DFT_CHECK_CPUS="12 13 14 12"

signoff:
	@rm -rf $(SIGNOFF_PARTS) && mkdir -p $(SIGNOFF_PARTS)
	@echo "make signoff: started at $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory eco-source compact-source a1-source b0-source b1-source b2-source c0-source
	@( $(call signoff-part,builds,$(MAKE) --no-print-directory compact a1 FLOW_CPUS=$(BUILD_CPUS) && \
	     $(MAKE) --no-print-directory b0 B0_CPUS=$(B0_BUILD_CPUS) && \
	     $(MAKE) --no-print-directory b1 B0_CPUS=$(B0_BUILD_CPUS) FLOW_CPUS=$(B0_BUILD_CPUS) FLOW_THREADS=4 && \
	     $(MAKE) --no-print-directory b2 B0_CPUS=$(B0_BUILD_CPUS) FLOW_CPUS=$(B0_BUILD_CPUS) FLOW_THREADS=4 && \
	     $(MAKE) --no-print-directory c0 C0_CPUS=$(B0_BUILD_CPUS)); touch $(SIGNOFF_PARTS)/builds.done ) & \
	( for die in release-1.0 release-1.1 A0 A1 B0 B1 B2 C0; do \
	    $(call signoff-wait,$$die); \
	    case $$die in \
	      release-1.0) $(call signoff-part,scripts-$$die,$(SCRIPTS_10)) ;; \
	      release-1.1) $(call signoff-part,scripts-$$die,$(SCRIPTS_11)) ;; \
	      A0) $(call signoff-part,scripts-$$die,$(SCRIPTS_A0)) ;; \
	      A1) $(call signoff-part,scripts-$$die,$(SCRIPTS_A1)) ;; \
	      B0) $(call signoff-part,scripts-$$die,$(SCRIPTS_B0)) ;; \
	      B1) $(call signoff-part,scripts-$$die,$(SCRIPTS_B1)) ;; \
	      B2) $(call signoff-part,scripts-$$die,$(SCRIPTS_B2)) ;; \
	      C0) $(call signoff-part,scripts-$$die,$(SCRIPTS_C0)) ;; \
	    esac; \
	  done ) & \
	( $(call signoff-wait,builds); \
	  $(call signoff-part,patterns-A0,$(MAKE) --no-print-directory dft-atpg dft-checks $(PATTERN_VARS)); \
	  $(call signoff-part,patterns-B0,$(MAKE) --no-print-directory dft-atpg-b0 dft-checks-b0 $(PATTERN_VARS)); \
	  $(call signoff-part,patterns-C0,$(MAKE) --no-print-directory dft-atpg-c0 dft-checks-c0 $(PATTERN_VARS)) ) & \
	( $(call signoff-wait,builds); \
	  $(call signoff-part,patterns-A1,$(MAKE) --no-print-directory dft-atpg-a1 dft-checks-a1 $(PATTERN2_VARS)); \
	  $(call signoff-part,patterns-B1,$(MAKE) --no-print-directory dft-atpg-b1 dft-checks-b1 $(PATTERN2_VARS)); \
	  $(call signoff-part,patterns-B2,$(MAKE) --no-print-directory dft-atpg-b2 dft-checks-b2 $(PATTERN2_VARS)) ) & \
	$(call signoff-part,release-builds,$(MAKE) --no-print-directory final gds eco FLOW_CPUS=$(SIGNOFF_CPUS)); \
	$(call signoff-die,release-1.0,release 1.0,signoff run $(SIGNOFF_CONFIG),$(SIGNOFF_OUT)/brubru); \
	$(call signoff-die,release-1.1,release 1.1,signoff run $(ECO_CONFIG),$(SIGNOFF_OUT)/eco); \
	$(call signoff-wait,builds); \
	$(call signoff-part,released-defs,sha256sum -c signoff/released_defs.sha256); \
	$(call signoff-die,A0,revision A0,signoff run $(COMPACT_CONFIG),$(COMPACT_OUT)); \
	$(call signoff-die,A1,revision A1,signoff run $(A1_CONFIG),$(A1_OUT)); \
	$(call signoff-die,B0,revision B0,signoff run $(B0_CONFIG) --release,$(B0_OUT)); \
	$(call signoff-die,B1,revision B1,signoff run $(B1_CONFIG) --release,$(B1_OUT)); \
	$(call signoff-die,B2,revision B2,signoff run $(B2_CONFIG) --release,$(B2_OUT)); \
	$(call signoff-die,C0,revision C0,signoff run $(C0_CONFIG),$(C0_OUT)); \
	wait; \
	failed=; \
	for part in release-builds builds released-defs release-1.0 release-1.1 A0 A1 B0 B1 B2 C0 \
	    scripts-release-1.0 scripts-release-1.1 scripts-A0 scripts-A1 scripts-B0 scripts-B1 scripts-B2 scripts-C0 \
	    patterns-A0 patterns-A1 patterns-B0 patterns-B1 patterns-B2 patterns-C0; do \
	  test -f $(SIGNOFF_PARTS)/$$part.ok || failed="$$failed $$part"; \
	done; \
	echo "make signoff: ended at $$(date -u +%H:%M:%S)"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed (logs in $(SIGNOFF_PARTS))"; false; \
	else echo "make signoff: all eight dies SIGNOFF PASS, the released DEFs unchanged, every script and the pattern checks pass"; fi

# Virus IR drop maps of both rails from the sign-off's pin voltages
IR_MAP_DIR := build/checks/ir
ir-maps:
	mkdir -p $(IR_MAP_DIR)
	python3 checks/ir_map.py $(SIGNOFF_OUT)/brubru/ir/VDD.voltage.csv 1.2 0 2348 $(IR_MAP_DIR)/ir_vdd.png
	python3 checks/ir_map.py $(SIGNOFF_OUT)/brubru/ir/VSS.voltage.csv 1.2 1 2348 $(IR_MAP_DIR)/ir_vss.png

signal-layers: final
	python3 checks/signal_layers.py $(RESULTS)/6_final.def
	! python3 checks/signal_layers.py tests/cases/signal_on_topmetal1.def > /dev/null

# =============================================================================
# Hand-off views
# =============================================================================

# Release 1.1, the ECO, by default; make views-1.0 gives release 1.0's.
VIEW_DIR        ?= build/views
VIEW_RESULTS    ?= $(ECO_RESULTS)
VIEW_GDS        ?= $(ECO_GDS)
VIEW_CONFIG     ?= $(ECO_CONFIG)
VIEW_LAYOUT     ?= eco
VIEW_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES      := func bist shift capture
VIEW_EXTRACTION  = $(VIEW_DIR)/extraction
VIEW_TIMING_SDC := constraints/clocks_func.sdc constraints/async_inputs.sdc constraints/crossings.sdc constraints/mode_func.sdc
VIEW_EXTRA      ?=
VIEW_FILES       = brubru.gds brubru.lef brubru.v \
  $(foreach corner,$(VIEW_CORNERS),brubru_$(corner).lib brubru_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),brubru_$(mode).sdc) $(notdir $(VIEW_EXTRA))

.PHONY: views-1.0

# The parasitics are the sign-off command's own extraction of the final
# layout, one SPEF a corner, so that the views carry what was signed off.
# Each timing view is written in a session of its own, so that the fast view
# never takes the slow corner's delays.
views: $(VIEW_LAYOUT)
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	signoff run $(VIEW_CONFIG) --only parasitics --out $(VIEW_EXTRACTION) > $(VIEW_DIR)/extraction.log 2>&1 || true
	@grep -q '^PASS  parasitics' $(VIEW_DIR)/extraction.log || { tail -20 $(VIEW_DIR)/extraction.log; echo "views: the extraction did not pass"; false; }
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_EXTRACTION)/parasitics/$$corner.spef $(VIEW_DIR)/brubru_$$corner.spef || exit 1; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(VIEW_DIR)/brubru_$$corner.spef \
	    VIEW_SDC="$(VIEW_TIMING_SDC)" PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	    $(call run-layout-script,flow/views.tcl,$(VIEW_DIR)/views_$$corner.log) || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  python3 flow/mode_sdc.py $(VIEW_CONFIG) $$mode $(VIEW_DIR)/brubru_$$mode.sdc || exit 1; \
	done
	cp $(VIEW_GDS) $(VIEW_DIR)/brubru.gds
	$(if $(VIEW_EXTRA),cp $(VIEW_EXTRA) $(VIEW_DIR)/)
	@cd $(VIEW_DIR) && for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	cd $(VIEW_DIR) && sha256sum $(VIEW_FILES) > SHA256SUMS && \
	  stat -c '%s %n' $(VIEW_FILES) > SIZES && paste -d ' ' SIZES SHA256SUMS | awk '{print $$1, $$3, $$2}'

views-1.0:
	$(MAKE) --no-print-directory views VIEW_DIR=build/views-1.0 VIEW_RESULTS=$(RESULTS) VIEW_GDS=$(GDS_FILE) \
	  VIEW_CONFIG=$(SIGNOFF_CONFIG) VIEW_LAYOUT="final gds"

# =============================================================================
# TopMetal2 spacing on the merged GDS, and on inputs that must fail
# =============================================================================

tm2-spacing: gds
	$(PYTHON_EXE) checks/tm2_spacing.py $(GDS_FILE) $(DESIGN_TOP)

# =============================================================================
# Filler width and spacing on the merged GDS, and on an input that must fail
# =============================================================================

fill-rules: gds
	$(PYTHON_EXE) checks/fill_rules.py $(GDS_FILE) $(DESIGN_TOP)

fill-rules-bad-input:
	mkdir -p build/checks/fill
	$(PYTHON_EXE) tests/cases/fill_close_shapes.py build/checks/fill/close.gds
	! $(PYTHON_EXE) checks/fill_rules.py build/checks/fill/close.gds > build/checks/fill/close.log
	grep -q '^FAIL GFil.b' build/checks/fill/close.log && grep -q '^FAIL M2Fil.b' build/checks/fill/close.log
	grep -q '^FAIL GFil.j' build/checks/fill/close.log
	grep -q 'FILL RULES FAIL: 3 of 15 rules' build/checks/fill/close.log
	@echo "fill_rules failed on the bad input, as it must"

tm2-spacing-bad-input:
	mkdir -p build/checks/tm2
	$(PYTHON_EXE) tests/cases/tm2_close_lines.py build/checks/tm2/close.gds build/checks/tm2/no_tm2.gds
	! $(PYTHON_EXE) checks/tm2_spacing.py build/checks/tm2/close.gds > build/checks/tm2/close.log
	grep -q 'TM2 spacing: FAIL, 2 violations' build/checks/tm2/close.log
	! $(PYTHON_EXE) checks/tm2_spacing.py build/checks/tm2/no_tm2.gds > build/checks/tm2/no_tm2.log
	grep -q 'TM2 spacing: FAIL, no TopMetal2 layer' build/checks/tm2/no_tm2.log
