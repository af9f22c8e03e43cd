# =============================================================================
# memory_test_irq.mk: memory-test-done interrupt bench of revision A1
# =============================================================================

IRQ_DIR       := build/a1/memory_test_irq
IRQ_BENCH     := tests/memory_test_irq_tb.sv
IRQ_A1_DESIGN ?= flow/compact/design_a1.json
IRQ_A0_DESIGN ?= flow/compact/design_a0.json
IRQ_NETLIST   ?= build/compact/orfs/results/ihp-sg13g2/brubru/a1/6_final.v

.PHONY: irq-bench irq-bench-netlist irq-bench-bad-input

# $(call irq-sources,DESIGN): the RTL files of a design file in the shell
# variable sources
irq-sources = test -f $(1) || { echo "BENCH FAIL: $(1) is missing"; exit 1; }; \
  sources=$$(jq -r '.files[]' $(1)) && test -n "$$sources" || { echo "BENCH FAIL: no RTL files in $(1)"; exit 1; }

# $(call irq-run,DIR,SOURCES,REVISION): one run of the bench with the kit's
# cell and SRAM models, REVISION giving the register's expected value in hex
irq-run = $(call netlist-sim,$(1),$(2),memory_test_irq_tb,$(IRQ_BENCH),+revision=$(3)); \
  grep -E '^\[.*\] (case [0-9]|irq rose|irq never|memory test started)' $(1)/sim.log

# =============================================================================
# Revision A1, RTL and routed netlist
# =============================================================================

irq-bench: a1-source
	@$(call irq-sources,$(IRQ_A1_DESIGN)); \
	  $(call irq-run,$(IRQ_DIR)/rtl,$$sources,a1); \
	  $(call sim-verdict,$(IRQ_DIR)/rtl/sim.log,BENCH)

irq-bench-netlist:
	@test -f $(IRQ_NETLIST) || { echo "BENCH FAIL: $(IRQ_NETLIST) is missing (revision A1's routed netlist)"; false; }
	@$(call irq-run,$(IRQ_DIR)/netlist,$(IRQ_NETLIST),a1); \
	  $(call sim-verdict,$(IRQ_DIR)/netlist/sim.log,BENCH)

# =============================================================================
# Revision A0, which has no bit 5
# =============================================================================

# REVISION is expected to read A0 here, so the bench must fail on bit 5
# alone, and any other error fails the target.
irq-bench-bad-input: compact-source
	@$(call irq-sources,$(IRQ_A0_DESIGN)); \
	  $(call irq-run,$(IRQ_DIR)/a0_rtl,$$sources,a0); \
	  if grep ' ERROR ' $(IRQ_DIR)/a0_rtl/sim.log | grep -v 'bit 5'; then \
	    echo "BENCH failed on revision A0 for more than bit 5"; false; \
	  else $(call sim-must-fail,$(IRQ_DIR)/a0_rtl/sim.log,BENCH,ERROR .*bit 5,revision A0 without bit 5); fi
