# =============================================================================
# proof.mk: C0's power change proved against B2's RTL
# =============================================================================

# The proof compares B2's base copy (B0's copy with the response hold and
# the commit-cycle writes) with that copy plus the power change alone. C0's
# copy is the latter with the revision patch on top, so leaving the revision
# patches out holds the whole REVISION value equal (0xB0 in both).

include tools/rtl_equiv.mk

C0_PROOF_DIR    := build/c0_proof
C0_PROOF_SOURCE := $(C0_PROOF_DIR)/src
C0_PROOF_STAMPS := $(C0_PROOF_DIR)/stamps

.PHONY: c0-power-source c0-power-proof c0-power-proof-bad-input

# =============================================================================
# Sources: B2's base copy with the power change
# =============================================================================

c0-power-source: $(C0_PROOF_STAMPS)/source
$(C0_PROOF_STAMPS)/source: $(B2_STAMPS)/base FORCE
	@mkdir -p $(C0_PROOF_STAMPS)
	@inputs="$(C0_POWER) $$(find $(B2_BASE) -type f | sort)"; \
	if $(call stale,$@,$$inputs,$(C0_PROOF_SOURCE)/rtl/timebase.sv); then \
	  rm -f $@ && rm -rf $(C0_PROOF_SOURCE) && cp -r $(B2_BASE) $(C0_PROOF_SOURCE) && \
	  patch -p1 -s -d $(C0_PROOF_SOURCE) < $(C0_POWER) && \
	  $(call restamp,$@,$$inputs) && echo "c0-power-source: $(C0_POWER) applied in $(C0_PROOF_SOURCE)"; \
	else echo "c0-power-source: inputs unchanged"; fi

# =============================================================================
# Proof: B2's base RTL against it with the power change
# =============================================================================

# The proof is split by the files that the change touches. Every module
# that the patch changes is proved against B2's module at its ports, each
# lane for its own index, and C0's brubru_core.sv, whose only change is the
# track gate, is proved at the core's ports with B2's units below it in
# both designs. Each part claims, from a reset held 10 ticks of each of its
# clocks, that the ports agree in every later tick whatever the inputs,
# with scan_en (and the core's test_mode) held low. A module that stands
# equal at its ports for every input can take the place of B2's in the
# chip, so the parts together give C0's core equal to B2's; the chip top
# and the pads are the same file in both. In both designs of every part the
# kit's clock gates are first rewritten as load enables on the flip-flops
# that they clock (checks/gates_as_enables.py), as the gate passes exactly
# the edges at which its enable is high; read as latches, the gates gave
# the checker no relation on the timebase and the sample FIFO. Assertions
# are left out of the sources read.
C0_PROOF_RESET_TICKS := 10
C0_PROOF_BUDGET      := 900
C0_PROOF_UNITS       := smp_fifo pulse_detector reg_file timebase
C0_PROOF_LANES       := 0 1 2 3 4 5
C0_PROOF_PARTS       := core $(addprefix lane,$(C0_PROOF_LANES)) $(C0_PROOF_UNITS)
C0_PROOF_FILES        = $(filter-out %/brubru.sv,$(subst $(B0_SOURCE)/,$(B2_BASE)/,$(B0_RTL)))
C0_PROOF_ENABLES     := $(C0_PROOF_DIR)/enables

# Clocks and resets of each part
C0_PART_TOP        = $(if $(filter core,$(1)),brubru_core,$(if $(filter lane%,$(1)),lane,$(1)))
C0_PART_CLOCKS     = $(or $(C0_CLOCKS_$(1)),clk)
C0_PART_RESETS     = $(or $(C0_RESETS_$(1)),rst_n: 0)
C0_CLOCKS_core     := core_clk, smp_clk, ring_clk
C0_RESETS_core     := rst_n: 0, smp_rst_n: 0, ring_rst_n: 0
C0_CLOCKS_smp_fifo := smp_clk, clk
C0_RESETS_smp_fifo := smp_reset_n: 0, core_reset_n: 0
C0_RESETS_reg_file := rst_n: 0, core_rst_n: 0

# Sources of each part: B2's base files with lane.sv set to the lane's index,
# or with C0's brubru_core.sv in the candidate of the core part
C0_PART_GOLDEN     = $(if $(filter lane%,$(1)),$(filter-out %/lane.sv,$(C0_PROOF_FILES)) $(C0_PROOF_DIR)/lanes/b0/$(1).sv,$(C0_PROOF_FILES))
C0_PART_CANDIDATE  = $(if $(filter core,$(1)),$(subst $(B2_BASE)/rtl/brubru_core.sv,$(C0_PROOF_SOURCE)/rtl/brubru_core.sv,$(C0_PROOF_FILES)), \
  $(if $(filter lane%,$(1)),$(filter-out %/lane.sv,$(subst $(B2_BASE)/,$(C0_PROOF_SOURCE)/,$(C0_PROOF_FILES))) $(C0_PROOF_DIR)/lanes/c0/$(1).sv, \
  $(subst $(B2_BASE)/,$(C0_PROOF_SOURCE)/,$(C0_PROOF_FILES))))

# $(call gates-as-enables,OUT,TOP,FILES): FILES read for TOP, flattened,
# and written to OUT.v with each clock gate's flip-flops on load enables
gates-as-enables = mkdir -p $(dir $(1)) && \
  yosys -q -l $(1).read.log -p "$(foreach lib,$(RTL_EQUIV_LIBS),read_liberty -lib $(lib);) \
    read_slang $(3) --top $(2) --ignore-assertions; hierarchy -top $(2); proc; flatten; opt_clean; write_json $(1).json" && \
  python3 checks/gates_as_enables.py $(1).json $(1).enables.json $(1).txt && \
  yosys -q -l $(1).write.log -p "read_json $(1).enables.json; write_verilog -noattr $(1).v"

.PHONY: c0-power-lanes

# Two parts at a time, four threads each
c0-power-proof: c0-power-lanes
	@$(MAKE) --no-print-directory -f Makefile -j 2 FLOW_THREADS=4 $(addprefix c0-power-proof-,$(C0_PROOF_PARTS))
	@echo "c0-power-proof: every part equivalent: $(C0_PROOF_PARTS)"

# Each lane's copies differ from lane.sv in the index's default only
c0-power-lanes: c0-power-source
	@rm -rf $(C0_PROOF_DIR)/lanes && mkdir -p $(C0_PROOF_DIR)/lanes/b0 $(C0_PROOF_DIR)/lanes/c0
	@for lane in $(C0_PROOF_LANES); do \
	  sed "s/^  parameter int INDEX = 0$$/  parameter int INDEX = $$lane/" $(B2_BASE)/rtl/lane.sv > $(C0_PROOF_DIR)/lanes/b0/lane$$lane.sv; \
	  sed "s/^  parameter int INDEX = 0$$/  parameter int INDEX = $$lane/" $(C0_PROOF_SOURCE)/rtl/lane.sv > $(C0_PROOF_DIR)/lanes/c0/lane$$lane.sv; \
	  for design in b0 c0; do grep -q "^  parameter int INDEX = $$lane$$" $(C0_PROOF_DIR)/lanes/$$design/lane$$lane.sv || \
	    { echo "c0-power-lanes: index $$lane not set in $$design's copy"; exit 1; }; done; \
	done

c0-power-proof-%: RTL_EQUIV_TOP = $(call C0_PART_TOP,$*)
c0-power-proof-%: RTL_EQUIV_CLOCKS = $(call C0_PART_CLOCKS,$*)
c0-power-proof-%: RTL_EQUIV_RESETS = $(call C0_PART_RESETS,$*)
c0-power-proof-%: RTL_EQUIV_CONSTANTS = scan_en: 0$(if $(filter core,$*),$(comma) test_mode: 0)
c0-power-proof-%: RTL_EQUIV_RACE = $(if $(filter core timebase,$*),hold)
c0-power-proof-%: RTL_EQUIV_PADS =
c0-power-proof-%: RTL_EQUIV_HINTS = none
c0-power-proof-%: RTL_EQUIV_RESET_CYCLES = $(C0_PROOF_RESET_TICKS)
c0-power-proof-%: RTL_EQUIV_BUDGET = $(C0_PROOF_BUDGET)
c0-power-proof-%: RTL_EQUIV_GOLDEN = $(C0_PROOF_ENABLES)/$*/b0.v
c0-power-proof-%: RTL_EQUIV_CANDIDATE = $(C0_PROOF_ENABLES)/$*/c0.v
c0-power-proof-%: RTL_EQUIV_DIR = $(realpath build)/c0_proof/parts/$*
c0-power-proof-%: c0-power-lanes
	@rm -rf $(C0_PROOF_ENABLES)/$*
	@$(call gates-as-enables,$(C0_PROOF_ENABLES)/$*/b0,$(call C0_PART_TOP,$*),$(call C0_PART_GOLDEN,$*))
	@$(call gates-as-enables,$(C0_PROOF_ENABLES)/$*/c0,$(call C0_PART_TOP,$*),$(call C0_PART_CANDIDATE,$*))
	@echo "c0-power-proof-$*: B2 base $$(head -n 1 $(C0_PROOF_ENABLES)/$*/b0.txt); C0 $$(head -n 1 $(C0_PROOF_ENABLES)/$*/c0.txt)"
	@$(RTL_EQUIVALENCE)

# Bad input: lane 0's accumulate gate opened by the broadcast strobe (take)
# in place of the stage-1 flag. The sample is then added one edge after
# its strobe only where the next strobe follows at once. The checker has to
# end on a difference (exit 1); a pass or no answer fails the target.
c0-power-proof-bad-input: RTL_EQUIV_TOP = lane
c0-power-proof-bad-input: RTL_EQUIV_CLOCKS = clk
c0-power-proof-bad-input: RTL_EQUIV_RESETS = rst_n: 0
c0-power-proof-bad-input: RTL_EQUIV_CONSTANTS = scan_en: 0
c0-power-proof-bad-input: RTL_EQUIV_PADS =
c0-power-proof-bad-input: RTL_EQUIV_HINTS = none
c0-power-proof-bad-input: RTL_EQUIV_RESET_CYCLES = $(C0_PROOF_RESET_TICKS)
c0-power-proof-bad-input: RTL_EQUIV_BUDGET = $(C0_PROOF_BUDGET)
c0-power-proof-bad-input: RTL_EQUIV_GOLDEN = $(C0_PROOF_ENABLES)/bad/b0.v
c0-power-proof-bad-input: RTL_EQUIV_CANDIDATE = $(C0_PROOF_ENABLES)/bad/c0.v
c0-power-proof-bad-input: RTL_EQUIV_DIR = $(realpath build)/c0_proof/parts/bad
c0-power-proof-bad-input: c0-power-lanes
	@rm -rf $(C0_PROOF_ENABLES)/bad && mkdir -p $(C0_PROOF_ENABLES)/bad
	@sed 's/assign accumulating = integrated | clear;/assign accumulating = take | clear;/' \
	  $(C0_PROOF_DIR)/lanes/c0/lane0.sv > $(C0_PROOF_ENABLES)/bad/lane0.sv
	@grep -q 'assign accumulating = take | clear;' $(C0_PROOF_ENABLES)/bad/lane0.sv || \
	  { echo "c0-power-proof-bad-input: the fault was not inserted"; false; }
	@$(call gates-as-enables,$(C0_PROOF_ENABLES)/bad/b0,lane,$(call C0_PART_GOLDEN,lane0))
	@$(call gates-as-enables,$(C0_PROOF_ENABLES)/bad/c0,lane,$(filter-out %/lane0.sv,$(call C0_PART_CANDIDATE,lane0)) $(C0_PROOF_ENABLES)/bad/lane0.sv)
	@( $(RTL_EQUIVALENCE) ); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "c0-power-proof-bad-input: the strobe-opened accumulate gate was found (exit 1)"; \
	  else echo "c0-power-proof-bad-input: expected exit 1 on the strobe-opened accumulate gate, got $$status"; false; fi

# =============================================================================
# Mutant 26 of C0's draw: the ring port's done synchronizer, first stage
# never reset
# =============================================================================

# The sign-off's mutant check leaves this mutant undecided on C0 (its own
# proof stops at its frame limit) and counts it a survivor; on B0 it proves
# the same mutant equivalent. This proof takes the ring port alone, C0's
# copy against the same copy with u_done_sync built from
# flow/c0/mutant26_sync_cell.sv, and claims that the ports agree in every
# tick after a reset of one tick or more, whatever the inputs, bist_done
# among them. The ring port's ports are all that the synchronizer reaches, so
# the chip's pins agree as well. Why it holds: the two differ only in the
# first edges after a ring reset met with bist_done high, when done_seen
# rises one edge early; done_seen shows only in a BIST_RESULT answer, whose
# frame needs the address shifted into a segment that the reset cleared,
# 33 edges or more later.
C0_M26_DIR    := build/c0_mutant26
C0_M26_UNIT    = $(C0_SOURCE)/rtl/brubru_pkg.sv $(C0_SOURCE)/rtl/sync_cell.sv
C0_M26_GOLDEN  = $(C0_M26_UNIT) $(C0_SOURCE)/rtl/ring_port.sv
C0_M26_MUTANT  = $(C0_M26_UNIT) flow/c0/mutant26_sync_cell.sv $(C0_M26_DIR)/src/ring_port.sv
C0_M26_BAD     = $(C0_M26_UNIT) flow/c0/mutant26_sync_cell.sv $(C0_M26_DIR)/src_bad/ring_port.sv

.PHONY: c0-mutant26-proof c0-mutant26-proof-bad-input

c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_TOP = ring_port
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_CLOCKS = ring_clk
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_RESETS = ring_rst_n: 0
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_PADS =
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_CONSTANTS =
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_HINTS = none
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_RESET_CYCLES = 1
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_BUDGET = 600
c0-mutant26-proof c0-mutant26-proof-bad-input: RTL_EQUIV_GOLDEN = $(C0_M26_GOLDEN)
c0-mutant26-proof: RTL_EQUIV_DIR = $(realpath build)/c0_mutant26/proof
c0-mutant26-proof: RTL_EQUIV_CANDIDATE = $(C0_M26_MUTANT)
c0-mutant26-proof: c0-source
	@rm -rf $(C0_M26_DIR)/src && mkdir -p $(C0_M26_DIR)/src
	@sed 's/^  sync_cell u_done_sync (/  sync_cell_stage1_unreset u_done_sync (/' $(C0_SOURCE)/rtl/ring_port.sv > $(C0_M26_DIR)/src/ring_port.sv
	@test $$(grep -c 'sync_cell_stage1_unreset u_done_sync' $(C0_M26_DIR)/src/ring_port.sv) -eq 1 || \
	  { echo "c0-mutant26-proof: the mutant was not inserted"; false; }
	@$(RTL_EQUIVALENCE)

# Bad input: the mutant together with a segment that powers up from reset
# with its top bit set, which ring_sdo shows in the first tick after the
# reset. The checker has to end on a difference (exit 1).
c0-mutant26-proof-bad-input: RTL_EQUIV_DIR = $(realpath build)/c0_mutant26/proof_bad
c0-mutant26-proof-bad-input: RTL_EQUIV_CANDIDATE = $(C0_M26_BAD)
c0-mutant26-proof-bad-input: c0-source
	@rm -rf $(C0_M26_DIR)/src_bad && mkdir -p $(C0_M26_DIR)/src_bad
	@sed -e 's/^  sync_cell u_done_sync (/  sync_cell_stage1_unreset u_done_sync (/' \
	  -e "0,/^      segment <= '0;/s//      segment <= {1'b1, {(FRAME_BITS-1){1'b0}}};/" \
	  $(C0_SOURCE)/rtl/ring_port.sv > $(C0_M26_DIR)/src_bad/ring_port.sv
	@grep -q "segment <= {1'b1" $(C0_M26_DIR)/src_bad/ring_port.sv || \
	  { echo "c0-mutant26-proof-bad-input: the fault was not inserted"; false; }
	@( $(RTL_EQUIVALENCE) ); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "c0-mutant26-proof-bad-input: the segment's reset value was found (exit 1)"; \
	  else echo "c0-mutant26-proof-bad-input: expected exit 1 on the segment's reset value, got $$status"; false; fi
