# =============================================================================
# survivors.mk: bench for the mutants that survive B0's design bench
# =============================================================================

# tests/survivors_tb.sv drives the chip from its pins only, since the
# mutant runs build a flat design. Its mutants are planted in copies of
# B0's sources under build/survivors/mutant_N/src by
# tests/cases/survivor_mutant.sh, and each copy runs the sign-off's bench
# check (tests/cases/survivor_bench.py). These targets read build/b0/src
# and never rebuild it.

SURVIVORS_DIR    := build/survivors
SURVIVORS_SOURCE := build/b0/src
SURVIVORS_BENCH  := tests/survivors_tb.sv
SURVIVORS_CONFIG := signoff/brubru_b0_survivors.toml
SURVIVORS_RUNS   := held_command bypass_records
SURVIVORS_PLANT  := bash tests/cases/survivor_mutant.sh
SURVIVORS_CHECK  := python3 tests/cases/survivor_bench.py

.PHONY: survivors survivors-sim survivors-unmutated survivors-mutants survivors-mutant-0 survivors-mutant-10 \
  survivors-mutant-20 survivors-mutant-107 survivors-signoff

survivors: survivors-sim survivors-unmutated survivors-mutants

survivors-source = test -f $(SURVIVORS_SOURCE)/rtl/brubru.sv || \
  { echo "SURVIVORS FAIL: $(SURVIVORS_SOURCE) is missing (make b0-source)"; exit 1; }

# =============================================================================
# Simulator runs on B0's RTL
# =============================================================================

survivors-sim:
	@$(survivors-source)
	@failed=0; for run in $(SURVIVORS_RUNS); do \
	  $(call netlist-sim,$(SURVIVORS_DIR)/sim/$$run,$(B0_RTL),survivors_tb,$(SURVIVORS_BENCH),+test=$$run); \
	  echo -n "$$run: "; $(call sim-verdict,$(SURVIVORS_DIR)/sim/$$run/sim.log,BENCH) || failed=1; \
	done; exit $$failed

# =============================================================================
# Unmutated copy: both benches pass
# =============================================================================

survivors-unmutated:
	@$(survivors-source)
	@$(SURVIVORS_PLANT) none $(SURVIVORS_SOURCE) $(SURVIVORS_DIR)/unmutated/src
	@$(SURVIVORS_CHECK) $(SURVIVORS_DIR)/unmutated/src $(SURVIVORS_DIR)/unmutated/survivors survivors pass
	@$(SURVIVORS_CHECK) $(SURVIVORS_DIR)/unmutated/src $(SURVIVORS_DIR)/unmutated/faults faults pass

# =============================================================================
# Mutants: each must end in a failure that names it
# =============================================================================

# $(call survivor-mutant,NUMBER,BENCH,PATTERN)
survivor-mutant = $(SURVIVORS_PLANT) $(1) $(SURVIVORS_SOURCE) $(SURVIVORS_DIR)/mutant_$(1)/src && \
  $(SURVIVORS_CHECK) $(SURVIVORS_DIR)/mutant_$(1)/src $(SURVIVORS_DIR)/mutant_$(1)/$(2) $(2) fail '$(3)'

survivors-mutants: survivors-mutant-10 survivors-mutant-20 survivors-mutant-107

# The BIST compare of sched_bank0 ignores bit 16, which the faulty-memory
# run of the locked bench finds.
survivors-mutant-10:
	@$(survivors-source)
	@$(call survivor-mutant,10,faults,bist_fail stayed low with sched_bank0 port A bit 16)

survivors-mutant-20:
	@$(survivors-source)
	@$(call survivor-mutant,20,survivors,word [135] bits 31:21 .* read 080. expected 000 .bank 1 bypass)

survivors-mutant-107:
	@$(survivors-source)
	@$(call survivor-mutant,107,survivors,CARRIER_FREQ 0 reads 00000000 after the held write of a5c35a3c)

# A listed miss: this target fails. spine_valid without its reset differs
# from the RTL only between a reset edge and the next core_clk edge, while
# every lane is held parked by the same reset, so no pin shows it.
survivors-mutant-0:
	@$(survivors-source)
	@$(call survivor-mutant,0,survivors,ERROR)

# =============================================================================
# Mutant check of the sign-off with the survivors bench
# =============================================================================

survivors-signoff:
	signoff run $(SURVIVORS_CONFIG) --only mutants $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) \
	  --out $(SURVIVORS_DIR)/signoff_mutants
