# =============================================================================
# proof.mk: C0's power change proved against B0's RTL
# =============================================================================

# The proof compares B0's copy with B0's copy plus the power change alone.
# C0's copy is that copy with the revision patch on top, so leaving the
# revision patch out holds the whole REVISION value equal (0xB0 in both).

include tools/rtl_equiv.mk

C0_PROOF_DIR    := build/c0_proof
C0_PROOF_SOURCE := $(C0_PROOF_DIR)/src
C0_PROOF_STAMPS := $(C0_PROOF_DIR)/stamps
C0_PROOF_HINTS  := tools/power_c0_hints.py
C0_PROOF_RTL     = $(subst $(B0_SOURCE)/,$(C0_PROOF_SOURCE)/,$(B0_RTL))

.PHONY: c0-power-source c0-power-proof c0-power-proof-bad-input

# =============================================================================
# Sources: B0's copy with the power change
# =============================================================================

c0-power-source: $(C0_PROOF_STAMPS)/source
$(C0_PROOF_STAMPS)/source: $(B0_STAMPS)/source FORCE
	@mkdir -p $(C0_PROOF_STAMPS)
	@inputs="$(C0_POWER) $$(find $(B0_SOURCE) -type f | sort)"; \
	if $(call stale,$@,$$inputs,$(C0_PROOF_SOURCE)/rtl/timebase.sv); then \
	  rm -f $@ && rm -rf $(C0_PROOF_SOURCE) && cp -r $(B0_SOURCE) $(C0_PROOF_SOURCE) && \
	  patch -p1 -s -d $(C0_PROOF_SOURCE) < $(C0_POWER) && \
	  $(call restamp,$@,$$inputs) && echo "c0-power-source: $(C0_POWER) applied in $(C0_PROOF_SOURCE)"; \
	else echo "c0-power-source: inputs unchanged"; fi

# =============================================================================
# Proof: B0's RTL against B0's RTL with the power change
# =============================================================================

# The kit's clock gate cells stay in both designs, each a latch and an AND
# gate. The reset is held for 10 ticks of every clock, as in B0's area
# proof. test_mode is held low: after a reset pulse that ends between two
# core clock edges in test mode, C0's accumulators miss the last wiped
# sample that B0's add, and only the next start clears both. The clear wins
# where the synchronized reset ends on a clock edge, since the counter bits
# behind the middle gate would otherwise step on the release edge.
C0_PROOF_RESET_TICKS := 10
C0_PROOF_BUDGET      := 1800

c0-power-proof c0-power-proof-bad-input: RTL_EQUIV_RESET_CYCLES = $(C0_PROOF_RESET_TICKS)
c0-power-proof c0-power-proof-bad-input: RTL_EQUIV_BUDGET = $(C0_PROOF_BUDGET)
c0-power-proof c0-power-proof-bad-input: RTL_EQUIV_CONSTANTS = scan_en: 0, test_mode: 0
c0-power-proof c0-power-proof-bad-input: RTL_EQUIV_RACE = hold
c0-power-proof c0-power-proof-bad-input: RTL_EQUIV_GOLDEN = $(B0_RTL)
c0-power-proof c0-power-proof-bad-input: RTL_EQUIV_HINTS = $(C0_PROOF_HINTS)
c0-power-proof: RTL_EQUIV_DIR = $(realpath build)/c0_proof/proof
c0-power-proof: RTL_EQUIV_CANDIDATE = $(C0_PROOF_RTL)
c0-power-proof: c0-power-source
	@$(RTL_EQUIVALENCE)

# The same proof with the accumulate gate opened by the broadcast strobe
# (take) in place of the stage-1 flag must fail: the sample is then added
# one edge after its strobe only where the next strobe follows at once.
# eqcheck has to end on a difference (exit 1); a pass or no answer fails
# the target. A lane integrates only after the ring port has started it,
# so the difference lies far from reset.
C0_PROOF_BAD := $(C0_PROOF_DIR)/src_bad

c0-power-proof-bad-input: RTL_EQUIV_DIR = $(realpath build)/c0_proof/proof_bad
c0-power-proof-bad-input: RTL_EQUIV_CANDIDATE = $(subst $(B0_SOURCE)/,$(C0_PROOF_BAD)/,$(B0_RTL))
c0-power-proof-bad-input: c0-power-source
	@rm -rf $(C0_PROOF_BAD) && cp -r $(C0_PROOF_SOURCE) $(C0_PROOF_BAD)
	@sed -i 's/assign accumulating = integrated | clear;/assign accumulating = take | clear;/' $(C0_PROOF_BAD)/rtl/lane.sv
	@grep -q 'assign accumulating = take | clear;' $(C0_PROOF_BAD)/rtl/lane.sv || \
	  { echo "c0-power-proof-bad-input: the fault was not inserted"; false; }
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
# reset. eqcheck has to end on a difference (exit 1).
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
