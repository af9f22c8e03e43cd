# =============================================================================
# ties.mk: tie cluster rule of revision B0 and its check
# =============================================================================

# The rule (loads of one tie, distance to each) is set once, in TIE_RULE,
# which the layout hook sources and the check reads.
TIE_RULE    := flow/b0/tie_rule.tcl
TIE_FANOUT   = $(shell sed -n 's/^set tie_fanout *//p' $(TIE_RULE))
TIE_DEF     ?= $(B0_RESULTS)/6_final.def
TIE_DIR     ?= $(B0_DIR)/ties
TIE_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(foreach cell,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(SRAM_DIR)/lef/$(cell).lef)

.PHONY: tie-clusters tie-clusters-bad-input

# =============================================================================
# Every tie net of a placed or final DEF against the rule
# =============================================================================

tie-clusters:
	@python3 checks/tie_clusters.py --rule $(TIE_RULE) $(TIE_DEF) $(TIE_LEFS)

# =============================================================================
# Bad inputs made from TIE_DEF, which must pass first
# =============================================================================

# The check must fail on one tie net with a load moved 80 um further from
# its tie, and on one with a ninth load, each naming that net and that load
# alone; and on a DEF without ties, cut short, or missing.
tie-clusters-bad-input:
	@mkdir -p $(TIE_DIR)/bad
	@python3 checks/tie_clusters.py --rule $(TIE_RULE) $(TIE_DEF) $(TIE_LEFS) > $(TIE_DIR)/bad/good.log || \
	  { tail -3 $(TIE_DIR)/bad/good.log; echo "$(TIE_DEF) fails the check, so it cannot make the bad inputs"; exit 1; }
	@python3 tests/cases/tie_defs.py $(TIE_RULE) $(TIE_DEF) $(TIE_DIR)/bad $(TIE_LEFS) > $(TIE_DIR)/bad/cases.txt || \
	  { echo "tie_defs.py wrote no cases"; exit 1; }
	@status=0; \
	while read -r case net load; do \
	  log=$(TIE_DIR)/bad/$$case.log; \
	  if python3 checks/tie_clusters.py --rule $(TIE_RULE) $(TIE_DIR)/bad/$$case.def $(TIE_LEFS) > $$log; then \
	    echo "tie_clusters passed the $$case case"; status=1; \
	  elif ! CASE=$$case NET="$$net" LOAD="$$load" FANOUT=$(TIE_FANOUT) awk '/^FAIL / { \
	        fails++; \
	        if (index($$0, "FAIL " ENVIRON["NET"] " tie ") != 1) next; \
	        if (ENVIRON["CASE"] == "far" && index($$0, ": load " ENVIRON["LOAD"] " at ") && / um over /) found = 1; \
	        wide = ": fanout " ENVIRON["FANOUT"] + 1 " over " ENVIRON["FANOUT"]; \
	        if (ENVIRON["CASE"] == "ninth" && substr($$0, length($$0) - length(wide) + 1) == wide) found = 1 } \
	      END { exit !(found && fails == 1) }' $$log; then \
	    echo "tie_clusters failed the $$case case for another reason:"; cat $$log; status=1; \
	  else echo "$$case: $$(grep '^FAIL ' $$log)"; fi; \
	done < $(TIE_DIR)/bad/cases.txt; \
	[ $$(wc -l < $(TIE_DIR)/bad/cases.txt) -eq 2 ] || { echo "tie_defs.py did not name both cases"; status=1; }; \
	for item in "no_ties:^CHECK FAIL no tie net" "cut_short:^CHECK FAIL NETS has no END" "missing:^CHECK FAIL cannot read"; do \
	  case=$${item%%:*} pattern=$${item#*:}; \
	  if python3 checks/tie_clusters.py --rule $(TIE_RULE) $(TIE_DIR)/bad/$$case.def $(TIE_LEFS) > $(TIE_DIR)/bad/$$case.log; then \
	    echo "tie_clusters passed the $$case case"; status=1; \
	  elif ! grep -Eq "$$pattern" $(TIE_DIR)/bad/$$case.log; then \
	    echo "tie_clusters failed the $$case case for another reason:"; cat $(TIE_DIR)/bad/$$case.log; status=1; \
	  else echo "$$case: $$(grep -E "$$pattern" $(TIE_DIR)/bad/$$case.log)"; fi; \
	done; \
	[ $$status -eq 0 ] && echo "tie_clusters failed on every bad input, as it must"; exit $$status
