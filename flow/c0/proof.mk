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
C0_PROOF_BUDGET      := 600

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
