# =============================================================================
# bypass_netlist.mk: the bypass bench on a routed netlist
# =============================================================================

BYPASS_REVISION ?= b0
BYPASS_NETLIST  ?= $(B0_RESULTS)/6_final.v
BYPASS_NET_DIR  ?= build/bypassnet/$(BYPASS_REVISION)
BYPASS_RTL_TB   := tests/bypass_tb.sv
BYPASS_NET_TB   := tests/bypass_netlist_tb.sv

.PHONY: bypass-netlist bypass-netlist-bad-input

# $(call bypass-probes,NETLIST,DIR): the probe module of NETLIST in
# DIR/bypass_probes.sv
bypass-probes = mkdir -p $(2) && python3 tests/bypass_netlist_probes.py $(BYPASS_RTL_TB) $(1) $(2)/bypass_probes.sv

# $(call bypass-run,DIR,NETLIST,PROBES): one run of the netlist bench
bypass-run = $(call netlist-sim,$(1),$(2),bypass_netlist_tb,$(BYPASS_NET_TB) $(3),); \
  grep -E '^dut\..*captures' $(1)/sim.log

bypass-netlist:
	@test -f $(BYPASS_NETLIST) || { echo "BYPASS FAIL: $(BYPASS_NETLIST) is missing"; false; }
	@$(call bypass-probes,$(BYPASS_NETLIST),$(BYPASS_NET_DIR)/run)
	@$(call bypass-run,$(BYPASS_NET_DIR)/run,$(BYPASS_NETLIST),$(BYPASS_NET_DIR)/run/bypass_probes.sv); \
	  $(call sim-verdict,$(BYPASS_NET_DIR)/run/sim.log,BYPASS)

# Two copies of the netlist must fail: one whose read-data bit 3 of
# u_meas_bank1 is inverted, and one whose flop of bit 7 of u_sched_bank1 has
# another name. The second fails in the probe script and, with the probes of
# the unchanged netlist, when the bench is built.
BYPASS_BAD_DIR = $(BYPASS_NET_DIR)/bad

bypass-netlist-bad-input:
	@test -f $(BYPASS_NETLIST) || { echo "BYPASS FAIL: $(BYPASS_NETLIST) is missing"; false; }
	@rm -rf $(BYPASS_BAD_DIR) && mkdir -p $(BYPASS_BAD_DIR)
	@python3 tests/cases/bypass_netlist_cases.py $(BYPASS_NETLIST) $(BYPASS_BAD_DIR)
	@$(call bypass-probes,$(BYPASS_BAD_DIR)/inverted.v,$(BYPASS_BAD_DIR)/inverted)
	@$(call bypass-run,$(BYPASS_BAD_DIR)/inverted,$(BYPASS_BAD_DIR)/inverted.v,$(BYPASS_BAD_DIR)/inverted/bypass_probes.sv); \
	  $(call sim-must-fail,$(BYPASS_BAD_DIR)/inverted/sim.log,BYPASS,^BYPASS FAIL: dut.u_core.u_meas_bank1.u_a_bypass read data,a netlist with an inverted read-data bit)
	@if $(call bypass-probes,$(BYPASS_BAD_DIR)/renamed.v,$(BYPASS_BAD_DIR)/renamed) > $(BYPASS_BAD_DIR)/renamed_probes.log; then \
	  echo "bypass_netlist_probes passed a netlist without the flop of bit 7"; false; \
	elif grep -q 'u_sched_bank1.u_a_bypass.bypass\[7\]' $(BYPASS_BAD_DIR)/renamed_probes.log; then \
	  cat $(BYPASS_BAD_DIR)/renamed_probes.log; echo "bypass_netlist_probes failed on the renamed flop, as it must"; \
	else cat $(BYPASS_BAD_DIR)/renamed_probes.log; echo "bypass_netlist_probes failed for another reason"; false; fi
	@$(call bypass-probes,$(BYPASS_NETLIST),$(BYPASS_BAD_DIR)/stale)
	@$(call netlist-sim,$(BYPASS_BAD_DIR)/stale,$(BYPASS_BAD_DIR)/renamed.v,bypass_netlist_tb,$(BYPASS_NET_TB) $(BYPASS_BAD_DIR)/stale/bypass_probes.sv,); \
	  if [ $$status -eq 0 ] || grep -q '^BYPASS PASS' $(BYPASS_BAD_DIR)/stale/sim.log; then \
	    tail -n 5 $(BYPASS_BAD_DIR)/stale/sim.log; echo "BYPASS check passed with a probed flop missing"; false; \
	  elif grep -q 'bypass\[7\]\$$_DFF_P_' $(BYPASS_BAD_DIR)/stale/sim.log; then \
	    grep 'bypass\[7\]\$$_DFF_P_' $(BYPASS_BAD_DIR)/stale/sim.log | head -n 2; \
	    echo "BYPASS check failed with a probed flop missing, as it must"; \
	  else tail -n 20 $(BYPASS_BAD_DIR)/stale/sim.log; echo "BYPASS check failed for another reason"; false; fi
