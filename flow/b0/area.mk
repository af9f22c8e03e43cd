# =============================================================================
# area.mk: B0's RTL area change, its proof, area and benches
# =============================================================================

# The area change is a patch on A1's copy, applied before B0's revision
# patch. It removes registers from the loop engine and the dump arbiter and
# keeps A1's behaviour at every port, which b0-area-proof shows on the two
# RTLs.

include tools/rtl_equiv.mk

B0_AREA_DIR     := build/b0_area
B0_AREA_PATCH   := flow/b0/area_b0.patch
B0_AREA_SOURCE  := $(B0_AREA_DIR)/src
B0_AREA_STAMPS  := $(B0_AREA_DIR)/stamps
B0_AREA_HINTS   := tools/area_b0_hints.py
B0_AREA_A1_RTL   = $(shell jq -r '.files[]' $(A1_DESIGN))
B0_AREA_RTL      = $(subst $(A1_SOURCE)/,$(B0_AREA_SOURCE)/,$(B0_AREA_A1_RTL))

# A1's design and sign-off files with the patched copy in place of A1's
B0_AREA_DESIGN  := $(B0_AREA_DIR)/bench/design_a1_area.json
B0_AREA_CONFIG  := $(B0_AREA_DIR)/bench/brubru_compact_a1_area.toml
B0_AREA_BENCH   := $(SIGNOFF_OUT)/b0_area_bench

.PHONY: b0-area-source b0-area-proof b0-area-proof-bad-input b0-area-synth b0-area-synth-a1 b0-area-synth-area \
  b0-area-bench b0-area-irq-bench

# =============================================================================
# Sources: A1's copy with the area change
# =============================================================================

b0-area-source: $(B0_AREA_STAMPS)/source
$(B0_AREA_STAMPS)/source: $(A1_STAMPS)/source FORCE
	@mkdir -p $(B0_AREA_STAMPS)
	@inputs="$(B0_AREA_PATCH) $$(find $(A1_SOURCE) -type f | sort)"; \
	if $(call stale,$@,$$inputs,$(B0_AREA_SOURCE)/rtl/loop_engine.sv); then \
	  rm -f $@ && rm -rf $(B0_AREA_SOURCE) && cp -r $(A1_SOURCE) $(B0_AREA_SOURCE) && \
	  patch -p1 -s -d $(B0_AREA_SOURCE) < $(B0_AREA_PATCH) && \
	  $(call restamp,$@,$$inputs) && echo "b0-area-source: $(B0_AREA_PATCH) applied in $(B0_AREA_SOURCE)"; \
	else echo "b0-area-source: inputs unchanged"; fi

# =============================================================================
# Proof: A1's RTL against A1's RTL with the area change
# =============================================================================

# At the ports and the macro pins, from reset, with the registers free. The
# reset is held for 10 ticks of every clock. The specified 400 ns of rst_n
# give the core clock 53 ticks and the ring clock 4; the change moves
# core-clock registers alone, and the engine stages that it reshapes hold
# their power-up values at the macro pins until about 10 core ticks of reset
# have flushed them (with 8, a run of 120 s found no answer).
B0_AREA_RESET_TICKS := 10

b0-area-proof b0-area-proof-bad-input: RTL_EQUIV_RESET_CYCLES = $(B0_AREA_RESET_TICKS)
b0-area-proof: RTL_EQUIV_DIR = $(realpath build)/b0_area/proof
b0-area-proof: RTL_EQUIV_GOLDEN = $(B0_AREA_A1_RTL)
b0-area-proof: RTL_EQUIV_CANDIDATE = $(B0_AREA_RTL)
b0-area-proof: RTL_EQUIV_HINTS = $(B0_AREA_HINTS)
b0-area-proof: b0-area-source
	@$(RTL_EQUIVALENCE)

# The same proof on the change with the engine input inverted must fail. Its
# loop-state write data parts from A1's right after the reset, so the checker
# ends on a difference (exit 1); a pass or no answer fails the target.
B0_AREA_BAD := $(B0_AREA_DIR)/src_bad

b0-area-proof-bad-input: RTL_EQUIV_DIR = $(realpath build)/b0_area/proof_bad
b0-area-proof-bad-input: RTL_EQUIV_GOLDEN = $(B0_AREA_A1_RTL)
b0-area-proof-bad-input: RTL_EQUIV_CANDIDATE = $(subst $(A1_SOURCE)/,$(B0_AREA_BAD)/,$(B0_AREA_A1_RTL))
b0-area-proof-bad-input: RTL_EQUIV_HINTS = $(B0_AREA_HINTS)
b0-area-proof-bad-input: b0-area-source
	@rm -rf $(B0_AREA_BAD) && cp -r $(B0_AREA_SOURCE) $(B0_AREA_BAD)
	@sed -i 's/engine_dump <= granted_dump;/engine_dump <= ~granted_dump;/' $(B0_AREA_BAD)/rtl/dump_arbiter.sv
	@grep -q 'engine_dump <= ~granted_dump;' $(B0_AREA_BAD)/rtl/dump_arbiter.sv || \
	  { echo "b0-area-proof-bad-input: the fault was not inserted"; false; }
	@( $(RTL_EQUIVALENCE) ); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "b0-area-proof-bad-input: the inverted engine input was found (exit 1)"; \
	  else echo "b0-area-proof-bad-input: expected exit 1 on the inverted engine input, got $$status"; false; fi

# =============================================================================
# Area: A1 and A1 with the change, by the compact die's synthesis
# =============================================================================

# Both copies with the synthesis script and layout constraints of A1's
# netlist, each in a folder of its own
B0_AREA_SDC := $(B0_AREA_DIR)/$(DESIGN_TOP)_layout.sdc

b0-area-synth-a1: SYNTH_DIR := $(B0_AREA_DIR)/synth_a1
b0-area-synth-a1: RTL_FILES = $(B0_AREA_A1_RTL)
b0-area-synth-area: SYNTH_DIR := $(B0_AREA_DIR)/synth_area
b0-area-synth-area: RTL_FILES = $(B0_AREA_RTL)
b0-area-synth-a1 b0-area-synth-area: SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
b0-area-synth-a1 b0-area-synth-area: LAYOUT_SDC := $(B0_AREA_SDC)
b0-area-synth-a1 b0-area-synth-area: b0-area-source
	@mkdir -p $(B0_AREA_DIR)
	@{ echo "# Generated by flow/b0/area.mk from $(LAYOUT_SDC_PARTS)"; cat $(LAYOUT_SDC_PARTS); } > $(LAYOUT_SDC)
	@$(SYNTHESIZE)

# Registers and standard-cell area (cells less macros and pads) of each
# netlist, from the synthesis reports
b0-area-synth: b0-area-synth-a1 b0-area-synth-area
	@for copy in a1 area; do \
	  awk -v copy=$$copy '/^registers/ { registers = $$2 } END { printf "%-5s registers %d", copy, registers }' \
	    $(B0_AREA_DIR)/synth_$$copy/reports/synth_results.txt; \
	  awk '$$NF ~ /^sg13g2_/ && $$NF !~ /^sg13g2_IOPad/ && NF == 3 { area += $$2 } \
	    END { printf ", standard cells %.1f um2\n", area }' $(B0_AREA_DIR)/synth_$$copy/reports/synth_cells.txt; \
	done

# =============================================================================
# Benches on the patched copy
# =============================================================================

# A1's design and sign-off configuration, pointed at the patched copy
B0_AREA_TO_COPY = sub("$(A1_SOURCE)/"; "$(B0_AREA_SOURCE)/")
B0_AREA_MOVE := .files |= map($(B0_AREA_TO_COPY)) | .bench.files |= map($(B0_AREA_TO_COPY)) | .model |= $(B0_AREA_TO_COPY)

$(B0_AREA_DESIGN): $(A1_DESIGN) FORCE
	@mkdir -p $(dir $@)
	@jq '$(B0_AREA_MOVE)' $< > $@

$(B0_AREA_CONFIG): $(A1_CONFIG) $(B0_AREA_DESIGN) FORCE
	@{ echo "# Generated by flow/b0/area.mk from $(A1_CONFIG)"; \
	  sed -e 's#^design   = "$(A1_DESIGN)"#design   = "$(B0_AREA_DESIGN)"#' -e 's#$(A1_SOURCE)/#$(B0_AREA_SOURCE)/#g' $<; } > $@
	@grep -q '^design   = "$(B0_AREA_DESIGN)"' $@ || { echo "$@: the design line was not replaced"; false; }

# The lock, design and bench checks, which run the top-level testbench's
# twelve tests; the last line is the verdict, SIGNOFF PARTIAL when they pass
b0-area-bench: b0-area-source $(B0_AREA_CONFIG)
	@mkdir -p $(SIGNOFF_OUT)
	@taskset -c $(FLOW_CPUS) signoff run $(B0_AREA_CONFIG) -j $(FLOW_THREADS) --only lock,design,bench \
	  --out $(B0_AREA_BENCH) > $(B0_AREA_BENCH).log 2>&1; status=$$?; \
	  tail -n 1 $(B0_AREA_BENCH).log; \
	  if [ $$status -ne 0 ] || grep -qE '^SIGNOFF (FAIL|ERROR)' $(B0_AREA_BENCH).log; then false; fi

# A1's memory-test-done interrupt bench, REVISION expected at 0xA1
b0-area-irq-bench: b0-area-source $(B0_AREA_DESIGN)
	@$(call irq-sources,$(B0_AREA_DESIGN)); \
	  $(call irq-run,$(B0_AREA_DIR)/memory_test_irq,$$sources,a1); \
	  $(call sim-verdict,$(B0_AREA_DIR)/memory_test_irq/sim.log,BENCH)
