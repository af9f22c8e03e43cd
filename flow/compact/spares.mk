# =============================================================================
# spares.mk: spare cell groups, their distance check and list
# =============================================================================

SPARE_DIR     = $(COMPACT_DIR)/spares
SPARE_RESULTS = $(COMPACT_DIR)/orfs/results/ihp-sg13g2/$(DESIGN_TOP)/base
SPARE_LIST    = $(COMPACT_DIR)/spares.csv
SPARE_PLACED ?= 3_place.odb
SPARE_LIMIT  ?=
SPARE_CHECK   = python3 checks/spare_distance.py $(if $(SPARE_LIMIT),--limit $(SPARE_LIMIT))
SPARE_LEFS    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach cell,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
    $(SRAM_DIR)/lef/$(cell).lef)

# The compact die's place and tree stages run the spare hooks too, so their
# stamps follow them.
ifeq ($(FLOW_CONFIG),flow/compact/config.mk)
PLACE_INPUTS += flow/compact/spare_clocks.tcl
CTS_INPUTS   += flow/compact/cts.tcl
endif

.PHONY: spare-distance spare-distance-bad-input spare-list spare-list-bad-input spare-ci

# $(call spare-def,DATABASE,DEF): a database of the compact die as DEF
spare-def = mkdir -p $(SPARE_DIR) && DEF_DB=$(1) DEF_OUT=$(2) \
  $(call run-layout-script,flow/write_def.tcl,$(2:.def=.log))

# =============================================================================
# Distance from every standard-cell site to a group, placed and routed
# =============================================================================

spare-distance:
	@$(call spare-def,$(SPARE_RESULTS)/3_place.odb,$(SPARE_DIR)/placed.def)
	@status=0; \
	for def in $(SPARE_DIR)/placed.def $(SPARE_RESULTS)/6_final.def; do \
	  echo "$$def:"; $(SPARE_CHECK) $$def $(SPARE_LEFS) | sed 's/^/  /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# The check must fail on the placed DEF without the group nearest the
# south-west core corner, at a site that group would reach, and on a DEF
# without spares, with a section it does not know, cut short, or missing.
spare-distance-bad-input:
	@$(call spare-def,$(SPARE_RESULTS)/$(SPARE_PLACED),$(SPARE_DIR)/placed.def)
	@mkdir -p $(SPARE_DIR)/bad
	@set -- $$(python3 tests/cases/spare_defs.py $(SPARE_DIR)/placed.def $(SPARE_DIR)/bad $(SPARE_LEFS)) && \
	[ $$# -eq 3 ] || { echo "spare_defs.py wrote no cases"; exit 1; }; \
	group=$$1 group_x=$$2 group_y=$$3; \
	status=0; \
	for item in "corner:^FAIL largest distance" "no_spares:^CHECK FAIL no spare group" \
	    "unknown_section:^CHECK FAIL line [0-9]+: unparsed section" "cut_short:^CHECK FAIL COMPONENTS has no END" \
	    "missing:^CHECK FAIL cannot read"; do \
	  case=$${item%%:*} pattern=$${item#*:}; \
	  if python3 checks/spare_distance.py $(SPARE_DIR)/bad/$$case.def $(SPARE_LEFS) > $(SPARE_DIR)/bad/$$case.log; then \
	    echo "spare_distance passed the $$case case"; status=1; \
	  elif ! grep -Eq "$$pattern" $(SPARE_DIR)/bad/$$case.log; then \
	    echo "spare_distance failed the $$case case for another reason:"; cat $(SPARE_DIR)/bad/$$case.log; status=1; \
	  else echo "$$case: $$(grep -E "$$pattern" $(SPARE_DIR)/bad/$$case.log)"; fi; \
	done; \
	if ! awk -v x=$$group_x -v y=$$group_y '/^FAIL largest distance/ { \
	      found = 1; gsub(/[(),]/, " "); exit !(($$7 - x) ^ 2 + ($$8 - y) ^ 2 <= 160 ^ 2) } END { if (!found) exit 1 }' \
	    $(SPARE_DIR)/bad/corner.log; then \
	  echo "the farthest site of the corner case is not one that $$group would reach"; status=1; \
	else echo "corner: the farthest site lies within 160 um of the removed $$group at ($$group_x, $$group_y) um"; fi; \
	[ $$status -eq 0 ] && echo "spare_distance failed on every bad input, as it must"; exit $$status

# =============================================================================
# Spare list from the final DEF, against the list at insertion
# =============================================================================

spare-list:
	@$(call spare-def,$(SPARE_RESULTS)/2_floorplan.odb,$(SPARE_DIR)/floorplan.def)
	@python3 checks/spare_list.py $(SPARE_DIR)/floorplan.def $(SPARE_DIR)/inserted.csv
	@python3 checks/spare_list.py $(SPARE_RESULTS)/6_final.def $(SPARE_LIST) --against $(SPARE_DIR)/floorplan.def

# The comparison must fail on a final DEF with one spare cell moved a site.
spare-list-bad-input:
	@$(call spare-def,$(SPARE_RESULTS)/2_floorplan.odb,$(SPARE_DIR)/floorplan.def)
	@mkdir -p $(SPARE_DIR)/bad
	@python3 tests/cases/spare_moved.py $(SPARE_RESULTS)/6_final.def $(SPARE_DIR)/bad/moved.def
	@if python3 checks/spare_list.py $(SPARE_DIR)/bad/moved.def $(SPARE_DIR)/bad/moved.csv \
	    --against $(SPARE_DIR)/floorplan.def > $(SPARE_DIR)/bad/moved.log; then \
	  echo "spare_list passed a moved spare"; false; \
	elif grep -q '^FAIL spare_g00_inv_1_0 x_um' $(SPARE_DIR)/bad/moved.log; then \
	  grep '^FAIL' $(SPARE_DIR)/bad/moved.log; echo "spare_list failed on the moved spare, as it must"; \
	else echo "spare_list failed for another reason:"; cat $(SPARE_DIR)/bad/moved.log; false; fi

# =============================================================================
# Checks on every landing: the placed database that CI builds
# =============================================================================

spare-ci:
	@$(call spare-def,$(SPARE_RESULTS)/3_3_place_gp.odb,$(SPARE_DIR)/global.def)
	@$(SPARE_CHECK) $(SPARE_DIR)/global.def $(SPARE_LEFS)
	@$(MAKE) --no-print-directory spare-distance-bad-input SPARE_PLACED=3_3_place_gp.odb
