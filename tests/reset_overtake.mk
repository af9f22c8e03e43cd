# =============================================================================
# reset_overtake.mk: ring accesses across rst_n, bist_en and ring_rst_n
# =============================================================================

OVERTAKE_DIR          := build/reset_overtake
OVERTAKE_BENCH        := tests/reset_overtake_tb.sv
OVERTAKE_B1_DESIGN    ?= flow/b1/design_b1.json
OVERTAKE_C0_DESIGN    ?= flow/c0/design_c0.json
OVERTAKE_B0_DESIGN    ?= flow/b0/design_b0.json
RESET_OVERTAKE_NETLIST ?= build/b0/orfs/results/ihp-sg13g2/brubru/b1/6_final.v
OVERTAKE_NETLIST_DIR   ?= $(OVERTAKE_DIR)/netlist

.PHONY: reset-overtake reset-overtake-c0 reset-overtake-bad-input reset-overtake-landed-bad-input reset-overtake-netlist

# $(call overtake-sources,DESIGN): the RTL files of a design file in the
# shell variable sources
overtake-sources = test -f $(1) || { echo "RESET_OVERTAKE FAIL: $(1) is missing"; exit 1; }; \
  sources=$$(jq -r '.files[]' $(1)) && test -n "$$sources" || \
  { echo "RESET_OVERTAKE FAIL: no RTL files in $(1)"; exit 1; }

# $(call overtake-run,DIR,SOURCES,ARGUMENTS): one run of the bench with the
# kit's cell and SRAM models, its sweep lines echoed
overtake-run = $(call netlist-sim,$(1),$(2),reset_overtake_tb,$(OVERTAKE_BENCH),$(3)); \
  grep -E '^\[.*\] case [0-9]' $(1)/sim.log

# =============================================================================
# Revisions B1 and C0, which carry the response hold
# =============================================================================

reset-overtake: b1-source
	@$(call overtake-sources,$(OVERTAKE_B1_DESIGN)); \
	  $(call overtake-run,$(OVERTAKE_DIR)/b1,$$sources); \
	  $(call sim-verdict,$(OVERTAKE_DIR)/b1/sim.log,RESET_OVERTAKE)

reset-overtake-c0: c0-source
	@$(call overtake-sources,$(OVERTAKE_C0_DESIGN)); \
	  $(call overtake-run,$(OVERTAKE_DIR)/c0,$$sources); \
	  $(call sim-verdict,$(OVERTAKE_DIR)/c0/sim.log,RESET_OVERTAKE)

# The routed netlist is flattened, so the ring port's held command words
# cannot be watched there. Case 4 is judged at the pins alone, and the PASS
# line says so.
reset-overtake-netlist:
	@test -f $(RESET_OVERTAKE_NETLIST) || \
	  { echo "RESET_OVERTAKE FAIL: $(RESET_OVERTAKE_NETLIST) is missing (revision B1's routed netlist)"; false; }
	@$(call overtake-run,$(OVERTAKE_NETLIST_DIR),$(RESET_OVERTAKE_NETLIST),+flat_netlist); \
	  $(call sim-verdict,$(OVERTAKE_NETLIST_DIR)/sim.log,RESET_OVERTAKE)

# =============================================================================
# Revision B0, without the response hold
# =============================================================================

# B0 drops the response of a command that the core took just before the
# reset or the memory test and answers status 0 with data 0. It also
# accepts a frame while the ring port is in reset, which loads the held
# command words from the cleared segment. Cases 1 to 3 must fail on such
# responses alone and case 4 on the word probe alone, and any other error
# fails the target.
OVERTAKE_B0_MISS  = ^RESET_OVERTAKE FAIL: case 1 \([0-9]+ errors, overtaken at [0-9 ]+ ns\), \
  case 2 \([0-9]+ errors, overtaken at [0-9 ]+ ns\), case 3 \([0-9]+ errors, overtaken at [0-9 ]+ ns\), \
  case 4 \([0-9]+ errors, words loaded in ring reset at [0-9 ]+ ns\)$$
OVERTAKE_B0_KINDS = ERROR case [1-3]: overtaken at [0-9]+ ns: |ERROR case 4: held command words loaded in ring reset at [0-9]+ ns:

reset-overtake-bad-input: b0-source
	@$(call overtake-sources,$(OVERTAKE_B0_DESIGN)); \
	  $(call overtake-run,$(OVERTAKE_DIR)/b0,$$sources); \
	  if grep ' ERROR ' $(OVERTAKE_DIR)/b0/sim.log | grep -vE '$(OVERTAKE_B0_KINDS)'; then \
	    echo "RESET_OVERTAKE failed on revision B0 for more than overtaken responses and loaded words"; false; \
	  else $(call sim-must-fail,$(OVERTAKE_DIR)/b0/sim.log,RESET_OVERTAKE,$(OVERTAKE_B0_MISS),revision B0 without the response hold or the frame refusal); fi

# =============================================================================
# Revision B1 with the refused schedule write let through
# =============================================================================

# B1's copy whose schedule memory takes a write while a swap is armed,
# though the access is still answered status 2. Only the read-back after the
# reset can see it, so the target passes only if that check fails, and on
# nothing else.
OVERTAKE_LANDED_SOURCE := $(OVERTAKE_DIR)/landed_src
OVERTAKE_LANDED_MISS    = ERROR case 3: after rst_n at [0-9]+ ns, schedule word 8 reads .* \(the refused write landed\)

reset-overtake-landed-bad-input: b1-source
	@rm -rf $(OVERTAKE_LANDED_SOURCE) && cp -r $(B1_SOURCE) $(OVERTAKE_LANDED_SOURCE)
	@sed -i 's/^  assign host_enable = (state == EXECUTE) \& schedule_space \& ~schedule_armed;/  assign host_enable = (state == EXECUTE) \& schedule_space;/' \
	  $(OVERTAKE_LANDED_SOURCE)/rtl/reg_file.sv
	@grep -q '^  assign host_enable = (state == EXECUTE) & schedule_space;' $(OVERTAKE_LANDED_SOURCE)/rtl/reg_file.sv || \
	  { echo "reset-overtake-landed-bad-input: the fault was not inserted"; false; }
	@sources=$$(jq -r '.files[]' $(OVERTAKE_B1_DESIGN) | sed 's#^$(B1_SOURCE)/#$(OVERTAKE_LANDED_SOURCE)/#'); \
	  $(call overtake-run,$(OVERTAKE_DIR)/landed,$$sources) > /dev/null; \
	  if grep ' ERROR ' $(OVERTAKE_DIR)/landed/sim.log | grep -v 'the refused write landed'; then \
	    echo "RESET_OVERTAKE failed on the landed write for more than the read-back"; false; \
	  else $(call sim-must-fail,$(OVERTAKE_DIR)/landed/sim.log,RESET_OVERTAKE,$(OVERTAKE_LANDED_MISS),B1 with the refused write let through); fi
