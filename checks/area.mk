# =============================================================================
# area.mk: cell area of a routed DEF by class and unit
# =============================================================================

AREA_DIR    ?= build/checks/area
AREA_CPUS   ?= 14
AREA_SCRIPT := taskset -c $(AREA_CPUS) python3 checks/area_report.py

# The bond pad is the flow platform's own cell, which the kit's LEFs lack.
AREA_LEFS := --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# A0's placement figures from its sign-off (build/signoff/compact/report.json)
A0_CELL_AREA := 971587.6128
A0_CELLS     := 47879

# Any routed DEF:
#   make area-report AREA_DEF=... AREA_NAME=B0 [AREA_EXPECT=UM2] [AREA_CELLS=N]
#                    [AREA_AGAINST=DEF AREA_AGAINST_NAME=NAME]
# writes $(AREA_DIR)/<name>.{txt,csv,rst}, with the name in lower case, and
# <name>_<against name>.* when a later revision's DEF is compared. Without
# AREA_EXPECT the total is reported and not checked.
AREA_DEF          ?=
AREA_NAME         ?=
AREA_EXPECT       ?=
AREA_CELLS        ?=
AREA_AGAINST      ?=
AREA_AGAINST_NAME ?=
area-stem = $(shell echo '$(AREA_NAME)$(if $(AREA_AGAINST),_$(AREA_AGAINST_NAME))' | tr 'A-Z' 'a-z')

.PHONY: area-report area-report-a0 area-report-bad-input

# =============================================================================
# Reports
# =============================================================================

area-report:
	@test -n "$(AREA_DEF)" -a -n "$(AREA_NAME)" || { echo "area-report: give AREA_DEF and AREA_NAME"; false; }
	@test -z "$(AREA_AGAINST)" -o -n "$(AREA_AGAINST_NAME)" || { echo "area-report: give AREA_AGAINST_NAME"; false; }
	@mkdir -p $(AREA_DIR)
	set -o pipefail; $(AREA_SCRIPT) $(AREA_DEF) $(AREA_LEFS) --name $(AREA_NAME) \
	  $(if $(AREA_EXPECT),--expect-area $(AREA_EXPECT)) $(if $(AREA_CELLS),--expect-cells $(AREA_CELLS)) \
	  $(if $(AREA_AGAINST),--against $(AREA_AGAINST) --against-name $(AREA_AGAINST_NAME)) \
	  --csv $(AREA_DIR)/$(area-stem).csv --rst $(AREA_DIR)/$(area-stem).rst | tee $(AREA_DIR)/$(area-stem).txt

area-report-a0:
	@$(MAKE) --no-print-directory area-report AREA_DEF=$(COMPACT_RESULTS)/6_final.def AREA_NAME=A0 \
	  AREA_EXPECT=$(A0_CELL_AREA) AREA_CELLS=$(A0_CELLS)

# =============================================================================
# Bad inputs
# =============================================================================

# The small case must count its split lines and escaped names in full
# (96.1632 um2 in 6 cells, tests/cases/area_defs.py). Its copy with one
# component line cut short, A0's DEF with one component line broken, and
# A0's DEF against a figure 0.0128 um2 off must each fail.
AREA_BAD := $(AREA_DIR)/bad

area-report-bad-input:
	mkdir -p $(AREA_BAD)
	python3 tests/cases/area_defs.py $(AREA_BAD)
	$(AREA_SCRIPT) $(AREA_BAD)/split.def --expect-area 96.1632 --expect-cells 6 > $(AREA_BAD)/split.log
	grep -q 'AREA REPORT PASS: cell area 96.1632 um2 in 6 cells' $(AREA_BAD)/split.log
	! $(AREA_SCRIPT) $(AREA_BAD)/bad_component.def > $(AREA_BAD)/bad_component.log
	grep 'AREA REPORT FAIL: line 15: unparsed component' $(AREA_BAD)/bad_component.log
	sed -E '1000s/ \) ([NSEWF]+) ;$$/ \1 ;/' $(COMPACT_RESULTS)/6_final.def > $(AREA_BAD)/a0_broken.def
	! cmp -s $(COMPACT_RESULTS)/6_final.def $(AREA_BAD)/a0_broken.def
	! $(AREA_SCRIPT) $(AREA_BAD)/a0_broken.def $(AREA_LEFS) > $(AREA_BAD)/a0_broken.log
	grep 'AREA REPORT FAIL: line 1000: unparsed component' $(AREA_BAD)/a0_broken.log
	! $(AREA_SCRIPT) $(COMPACT_RESULTS)/6_final.def $(AREA_LEFS) --expect-area 971587.6 > $(AREA_BAD)/a0_off.log
	grep 'AREA REPORT FAIL: cell area 971,587.6128 um2, 971,587.6000 um2 expected' $(AREA_BAD)/a0_off.log
	@echo "area_report.py failed on all three bad inputs and read the small case in full, as it must"
