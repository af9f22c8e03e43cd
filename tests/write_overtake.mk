# =============================================================================
# write_overtake.mk: ring writes overtaken by rst_n and bist_en
# =============================================================================

WRITE_OVERTAKE_DIR         := build/write_overtake
WRITE_OVERTAKE_BENCH       := tests/write_overtake_tb.sv
WRITE_OVERTAKE_B2_DESIGN   ?= flow/b2/design_b2.json
WRITE_OVERTAKE_C0_DESIGN   ?= flow/c0/design_c0.json
WRITE_OVERTAKE_B1_DESIGN   ?= flow/b1/design_b1.json
WRITE_OVERTAKE_NETLIST     ?= build/b0/orfs/results/ihp-sg13g2/brubru/b2/6_final.v
WRITE_OVERTAKE_NETLIST_DIR ?= $(WRITE_OVERTAKE_DIR)/netlist

.PHONY: write-overtake write-overtake-c0 write-overtake-bad-input write-overtake-netlist

# $(call write-overtake-sources,DESIGN): the RTL files of a design file in
# the shell variable sources
write-overtake-sources = test -f $(1) || { echo "WRITE_OVERTAKE FAIL: $(1) is missing"; exit 1; }; \
  sources=$$(jq -r '.files[]' $(1)) && test -n "$$sources" || \
  { echo "WRITE_OVERTAKE FAIL: no RTL files in $(1)"; exit 1; }

# $(call write-overtake-run,DIR,SOURCES,ARGUMENTS): one run of the bench
# with the kit's cell and SRAM models, its sweep lines echoed
write-overtake-run = $(call netlist-sim,$(1),$(2),write_overtake_tb,$(WRITE_OVERTAKE_BENCH),$(3)); \
  grep -E '^\[.*\] case [0-9]|^case [0-9]:' $(1)/sim.log

# =============================================================================
# Revisions B2 and C0, whose writes land with the acknowledge
# =============================================================================

write-overtake: b2-source
	@$(call write-overtake-sources,$(WRITE_OVERTAKE_B2_DESIGN)); \
	  $(call write-overtake-run,$(WRITE_OVERTAKE_DIR)/b2,$$sources); \
	  $(call sim-verdict,$(WRITE_OVERTAKE_DIR)/b2/sim.log,WRITE_OVERTAKE)

write-overtake-c0: c0-source
	@$(call write-overtake-sources,$(WRITE_OVERTAKE_C0_DESIGN)); \
	  $(call write-overtake-run,$(WRITE_OVERTAKE_DIR)/c0,$$sources); \
	  $(call sim-verdict,$(WRITE_OVERTAKE_DIR)/c0/sim.log,WRITE_OVERTAKE)

write-overtake-netlist:
	@test -f $(WRITE_OVERTAKE_NETLIST) || \
	  { echo "WRITE_OVERTAKE FAIL: $(WRITE_OVERTAKE_NETLIST) is missing (revision B2's routed netlist by default)"; false; }
	@$(call write-overtake-run,$(WRITE_OVERTAKE_NETLIST_DIR),$(WRITE_OVERTAKE_NETLIST),+flat_netlist); \
	  $(call sim-verdict,$(WRITE_OVERTAKE_NETLIST_DIR)/sim.log,WRITE_OVERTAKE)

# =============================================================================
# Revision B1, whose writes land before the acknowledge
# =============================================================================

# B1 lets a write take effect three core cycles before its acknowledge, so
# an overtaking edge between the two is answered status 1 over a write that
# landed. Every case must fail on such points alone, and any other error
# fails the target.
WRITE_OVERTAKE_B1_MISS = ^WRITE_OVERTAKE FAIL: case 1 \([0-9]+ errors?, overtaken at [0-9. ]+ ns\), \
  case 2 \([0-9]+ errors?, overtaken at [0-9. ]+ ns\), case 3 \([0-9]+ errors?, overtaken at [0-9. ]+ ns\)$$
WRITE_OVERTAKE_B1_KIND = ERROR case [1-3]: overtaken at [0-9.]+ ns: status 1, yet .* \(the write took effect\)$$

write-overtake-bad-input: b1-source
	@$(call write-overtake-sources,$(WRITE_OVERTAKE_B1_DESIGN)); \
	  $(call netlist-sim,$(WRITE_OVERTAKE_DIR)/b1,$$sources,write_overtake_tb,$(WRITE_OVERTAKE_BENCH),); \
	  grep -E 'wrong$$|^\[.*\] case [0-9] sweep|^case [0-9]:' $(WRITE_OVERTAKE_DIR)/b1/sim.log; \
	  if grep ' ERROR ' $(WRITE_OVERTAKE_DIR)/b1/sim.log | grep -vE '$(WRITE_OVERTAKE_B1_KIND)'; then \
	    echo "WRITE_OVERTAKE failed on revision B1 for more than writes that landed under status 1"; false; \
	  else $(call sim-must-fail,$(WRITE_OVERTAKE_DIR)/b1/sim.log,WRITE_OVERTAKE,$(WRITE_OVERTAKE_B1_MISS),revision B1 with writes landing before the acknowledge); fi
