# =============================================================================
# drc_extra.mk: kit DRC with its extra rules on the compact die
# =============================================================================

# The extra rules take over an hour and a half on the compact die, so these
# targets stay out of make signoff and make ci.
DRC_EXTRA_DIR    ?= $(COMPACT_DIR)/drc_extra
DRC_EXTRA_CPUS   ?= 10-13
DRC_EXTRA_JOBS   ?= 4
DRC_EXTRA_PINNED := taskset -c $(DRC_EXTRA_CPUS)
DRC_EXTRA_REPORT := $(DRC_EXTRA_DIR)/run/$(DESIGN_TOP)_$(DESIGN_TOP)_full.lyrdb
DRC_SIGNOFF_BACK := $(COMPACT_OUT)/drc/back.lyrdb
DRC_REFERENCE    := $(DRC_EXTRA_DIR)/reference
DRC_CASES        ?=
KIT_DRC          := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_OPTIONS  := --mp=$(DRC_EXTRA_JOBS) --density_thr=$(DRC_EXTRA_JOBS)

.PHONY: drc-extra drc-reference drc-classes-bad-input drc-reference-bad-input
.PHONY: drc-extra-a1 drc-reference-a1 drc-classes-a1

# $(call kit-drc,GDS,TOP,RUN_DIR): the kit's deck with its extra rules on
# by default. The runner exits 1 on any violation, so its status is not the
# verdict. A table that crashed or a missing merged report is.
kit-drc = rm -rf $(3) && mkdir -p $(3) && \
  $(DRC_EXTRA_PINNED) /usr/bin/time -v -o $(3).time $(PYTHON_EXE) $(KIT_DRC) --path=$(1) --topcell=$(2) \
    $(KIT_DRC_OPTIONS) --run_dir=$(3) > $(3).log 2>&1; \
  if grep -qE 'generated an exception|Error parsing|Traceback' $(3).log || ! test -s $(3)/$(basename $(notdir $(1)))_$(2)_full.lyrdb; then \
    tail -n 20 $(3).log; echo "kit DRC on $(1) did not complete"; false; fi

# =============================================================================
# Extra-rule run on the compact die
# =============================================================================

drc-extra:
	@test -f $(COMPACT_DIR)/$(DESIGN_TOP).gds || { echo "drc-extra: $(COMPACT_DIR)/$(DESIGN_TOP).gds is missing (make compact)"; false; }
	@mkdir -p $(DRC_EXTRA_DIR)
	$(call kit-drc,$(COMPACT_DIR)/$(DESIGN_TOP).gds,$(DESIGN_TOP),$(DRC_EXTRA_DIR)/run)
	grep -E 'Elapsed|Maximum resident' $(DRC_EXTRA_DIR)/run.time
	$(PYTHON_EXE) checks/drc_classes.py $(COMPACT_DIR)/$(DESIGN_TOP).gds $(DRC_EXTRA_REPORT) \
	  --places $(DRC_EXTRA_DIR)/extra.places --reference $(wildcard $(DRC_REFERENCE)/*.places)

# =============================================================================
# Reference layouts of kit cells and pairs
# =============================================================================

# Every case of drc_reference.py, or those of DRC_CASES, is run as the chip
# was, then the chip's reports are classified against the places that the
# cases give.
drc-reference:
	@test -s $(DRC_EXTRA_REPORT) || { echo "drc-reference: $(DRC_EXTRA_REPORT) is missing (make drc-extra)"; false; }
	@test -s $(DRC_SIGNOFF_BACK) || { echo "drc-reference: $(DRC_SIGNOFF_BACK) is missing (make signoff)"; false; }
	rm -rf $(DRC_REFERENCE)
	$(PYTHON_EXE) checks/drc_reference.py $(DRC_REFERENCE) $(DRC_CASES)
	ls $(DRC_REFERENCE)/*.gds > /dev/null
	for gds in $(DRC_REFERENCE)/*.gds; do \
	  name=$$(basename $$gds .gds); \
	  $(call kit-drc,$(DRC_REFERENCE)/$${name}.gds,$${name},$(DRC_REFERENCE)/$${name}) || exit 1; \
	  $(PYTHON_EXE) checks/drc_classes.py $(DRC_REFERENCE)/$$name.gds $(DRC_REFERENCE)/$$name/$${name}_$${name}_full.lyrdb \
	    --places $(DRC_REFERENCE)/$$name.places > $(DRC_REFERENCE)/$$name.classes || { cat $(DRC_REFERENCE)/$$name.classes; exit 1; }; \
	done
	$(PYTHON_EXE) checks/drc_classes.py $(COMPACT_DIR)/$(DESIGN_TOP).gds $(DRC_EXTRA_REPORT) \
	  --reference $(DRC_REFERENCE)/*.places
	$(PYTHON_EXE) checks/drc_classes.py $(COMPACT_DIR)/$(DESIGN_TOP).gds $(DRC_SIGNOFF_BACK) \
	  --reference $(DRC_REFERENCE)/*.places

# =============================================================================
# Revision A1
# =============================================================================

# A1 gets a folder of its own with its own references, so that A0's run is
# left as it is. DRC_A1_BACK can name the back-end report of another A1
# sign-off run.
DRC_A1_DIR       ?= build/drc_extra_a1
DRC_A1_GDS       := $(COMPACT_DIR)/$(DESIGN_TOP)_a1.gds
DRC_A1_REPORT    := $(DRC_A1_DIR)/run/$(DESIGN_TOP)_a1_$(DESIGN_TOP)_full.lyrdb
DRC_A1_BACK      ?= $(A1_OUT)/drc/back.lyrdb
DRC_A1_REFERENCE := $(DRC_A1_DIR)/reference

drc-extra-a1:
	@test -f $(DRC_A1_GDS) || { echo "drc-extra-a1: $(DRC_A1_GDS) is missing (make a1)"; false; }
	@mkdir -p $(DRC_A1_DIR)
	$(call kit-drc,$(DRC_A1_GDS),$(DESIGN_TOP),$(DRC_A1_DIR)/run)
	grep -E 'Elapsed|Maximum resident' $(DRC_A1_DIR)/run.time
	$(MAKE) --no-print-directory drc-classes-a1

# The cases of drc-reference, run into A1's folder
drc-reference-a1:
	rm -rf $(DRC_A1_REFERENCE)
	$(PYTHON_EXE) checks/drc_reference.py $(DRC_A1_REFERENCE) $(DRC_CASES)
	ls $(DRC_A1_REFERENCE)/*.gds > /dev/null
	for gds in $(DRC_A1_REFERENCE)/*.gds; do \
	  name=$$(basename $$gds .gds); \
	  $(call kit-drc,$(DRC_A1_REFERENCE)/$${name}.gds,$${name},$(DRC_A1_REFERENCE)/$${name}) || exit 1; \
	  $(PYTHON_EXE) checks/drc_classes.py $(DRC_A1_REFERENCE)/$$name.gds $(DRC_A1_REFERENCE)/$$name/$${name}_$${name}_full.lyrdb \
	    --places $(DRC_A1_REFERENCE)/$$name.places > $(DRC_A1_REFERENCE)/$$name.classes || { cat $(DRC_A1_REFERENCE)/$$name.classes; exit 1; }; \
	done

# A1's extra-rule report and its sign-off's back-end report against the
# references
drc-classes-a1:
	@test -s $(DRC_A1_REPORT) || { echo "drc-classes-a1: $(DRC_A1_REPORT) is missing (make drc-extra-a1)"; false; }
	@test -s $(DRC_A1_BACK) || { echo "drc-classes-a1: $(DRC_A1_BACK) is missing"; false; }
	@ls $(DRC_A1_REFERENCE)/*.places > /dev/null 2>&1 || { echo "drc-classes-a1: no references (make drc-reference-a1)"; false; }
	$(PYTHON_EXE) checks/drc_classes.py $(DRC_A1_GDS) $(DRC_A1_REPORT) \
	  --places $(DRC_A1_DIR)/extra.places --reference $(DRC_A1_REFERENCE)/*.places
	$(PYTHON_EXE) checks/drc_classes.py $(DRC_A1_GDS) $(DRC_A1_BACK) \
	  --places $(DRC_A1_DIR)/back.places --reference $(DRC_A1_REFERENCE)/*.places

# =============================================================================
# Bad inputs
# =============================================================================

# A truncated report, the sign-off's report read against a layout without
# its top cell, and against a stand-in top cell of the same name that holds
# one bond pad at the origin, so that no marker touches anything
drc-classes-bad-input:
	mkdir -p $(DRC_EXTRA_DIR)/bad
	head -c 4000 $(DRC_SIGNOFF_BACK) > $(DRC_EXTRA_DIR)/bad/truncated.lyrdb
	! $(PYTHON_EXE) checks/drc_classes.py $(COMPACT_DIR)/$(DESIGN_TOP).gds $(DRC_EXTRA_DIR)/bad/truncated.lyrdb \
	  > $(DRC_EXTRA_DIR)/bad/truncated.log 2>&1
	grep 'DRC CLASSES FAIL: cannot read' $(DRC_EXTRA_DIR)/bad/truncated.log
	$(PYTHON_EXE) checks/drc_reference.py $(DRC_EXTRA_DIR)/bad bondpad
	! $(PYTHON_EXE) checks/drc_classes.py $(DRC_EXTRA_DIR)/bad/bondpad.gds $(DRC_SIGNOFF_BACK) \
	  > $(DRC_EXTRA_DIR)/bad/other_layout.log 2>&1
	grep -E 'DRC CLASSES FAIL: [1-9][0-9]* markers not assigned' $(DRC_EXTRA_DIR)/bad/other_layout.log
	$(PYTHON_EXE) checks/drc_reference.py $(DRC_EXTRA_DIR)/bad --name $(DESIGN_TOP) --place bondpad:bondpad_70x70@0,0
	! $(PYTHON_EXE) checks/drc_classes.py $(DRC_EXTRA_DIR)/bad/$(DESIGN_TOP).gds $(DRC_SIGNOFF_BACK) \
	  > $(DRC_EXTRA_DIR)/bad/stand_in.log 2>&1
	grep -E 'DRC CLASSES FAIL: [1-9][0-9]* markers not assigned' $(DRC_EXTRA_DIR)/bad/stand_in.log
	@echo "drc_classes failed on all three bad inputs, as it must"

# A bond pad 10 um below its pad cell, and a cell the kit does not have
drc-reference-bad-input:
	mkdir -p $(DRC_EXTRA_DIR)/bad
	! $(PYTHON_EXE) checks/drc_reference.py $(DRC_EXTRA_DIR)/bad --name apart \
	  --place io:sg13g2_IOPadIn@0,0 --place bondpad:bondpad_70x70@5,-80 > $(DRC_EXTRA_DIR)/bad/apart.log 2>&1
	grep 'DRC REFERENCE FAIL: apart: .* abuts none of' $(DRC_EXTRA_DIR)/bad/apart.log
	! $(PYTHON_EXE) checks/drc_reference.py $(DRC_EXTRA_DIR)/bad --name missing \
	  --place io:sg13g2_IOPadIn@0,0 --place io:sg13g2_IOPadNone@0,180 > $(DRC_EXTRA_DIR)/bad/missing.log 2>&1
	grep 'DRC REFERENCE FAIL: no cell sg13g2_IOPadNone' $(DRC_EXTRA_DIR)/bad/missing.log
	@echo "drc_reference failed on both bad inputs, as it must"

# =============================================================================
# Extra-rule run on revision B0's GDS
# =============================================================================

# As for A1, into a folder of its own, with the markers classed against the
# reference layouts of kit cells that drc-reference-a1 made (DRC_B0_REFERENCE).
DRC_B0_DIR       ?= build/drc_extra_b0
DRC_B0_GDS       ?= $(B0_DIR)/$(DESIGN_TOP).gds
DRC_B0_REPORT     = $(DRC_B0_DIR)/run/$(basename $(notdir $(DRC_B0_GDS)))_$(DESIGN_TOP)_full.lyrdb
DRC_B0_BACK      ?= $(B0_OUT)/drc/back.lyrdb
DRC_B0_REFERENCE ?= $(DRC_A1_REFERENCE)

.PHONY: drc-extra-b0 drc-classes-b0 drc-reference-b0-south drc-reference-b0-south-bad-input

drc-extra-b0:
	@test -f $(DRC_B0_GDS) || { echo "drc-extra-b0: $(DRC_B0_GDS) is missing (make b0)"; false; }
	@mkdir -p $(DRC_B0_DIR)
	$(call kit-drc,$(DRC_B0_GDS),$(DESIGN_TOP),$(DRC_B0_DIR)/run)
	grep -E 'Elapsed|Maximum resident' $(DRC_B0_DIR)/run.time
	$(MAKE) --no-print-directory drc-classes-b0

drc-classes-b0:
	@test -s $(DRC_B0_REPORT) || { echo "drc-classes-b0: $(DRC_B0_REPORT) is missing (make drc-extra-b0)"; false; }
	@test -s $(DRC_B0_BACK) || { echo "drc-classes-b0: $(DRC_B0_BACK) is missing"; false; }
	@ls $(DRC_B0_REFERENCE)/*.places > /dev/null 2>&1 || { echo "drc-classes-b0: no references (make drc-reference-a1)"; false; }
	@test -s $(DRC_B0_ROW).places || { echo "drc-classes-b0: $(DRC_B0_ROW).places is missing (make drc-reference-b0-south)"; false; }
	$(PYTHON_EXE) checks/drc_classes.py $(DRC_B0_GDS) $(DRC_B0_REPORT) \
	  --places $(DRC_B0_DIR)/extra.places --reference $(DRC_B0_REFERENCE)/*.places $(DRC_B0_ROW).places
	$(PYTHON_EXE) checks/drc_classes.py $(DRC_B0_GDS) $(DRC_B0_BACK) \
	  --places $(DRC_B0_DIR)/back.places --reference $(DRC_B0_REFERENCE)/*.places $(DRC_B0_ROW).places

# B0's south edge as a reference of its own: the kit's pad cells, pad
# fillers and bond pads at the places that B0's GDS gives them below
# y = 200 um, drawn from the kit's GDS, in the chip's frame, without the
# chip's wiring, fill or core. A marker of B0 at a place that this layout
# shows too comes from those kit cells alone.
DRC_B0_ROW        = $(DRC_B0_DIR)/south_row/b0_south_row
DRC_B0_ROW_WINDOW = 0,0,$(B0_DIE),200

drc-reference-b0-south:
	@test -f $(DRC_B0_GDS) || { echo "drc-reference-b0-south: $(DRC_B0_GDS) is missing (make b0)"; false; }
	rm -rf $(dir $(DRC_B0_ROW)) && mkdir -p $(dir $(DRC_B0_ROW))
	$(PYTHON_EXE) checks/drc_reference.py $(dir $(DRC_B0_ROW)) --name b0_south_row \
	  --from-gds $(DRC_B0_GDS) --window $(DRC_B0_ROW_WINDOW) > $(DRC_B0_ROW).cells
	$(call kit-drc,$(DRC_B0_ROW).gds,b0_south_row,$(DRC_B0_ROW))
	$(PYTHON_EXE) checks/drc_classes.py $(DRC_B0_ROW).gds $(DRC_B0_ROW)/b0_south_row_b0_south_row_full.lyrdb \
	  --places $(DRC_B0_ROW).places > $(DRC_B0_ROW).classes || { cat $(DRC_B0_ROW).classes; false; }
	cat $(DRC_B0_ROW).classes

# A window inside the core holds no pad ring cell and must fail.
drc-reference-b0-south-bad-input:
	@mkdir -p $(DRC_B0_DIR)/bad
	! $(PYTHON_EXE) checks/drc_reference.py $(DRC_B0_DIR)/bad --name core_window --from-gds $(DRC_B0_GDS) \
	  --window 1000,1000,1010,1010 > $(DRC_B0_DIR)/bad/core_window.log 2>&1
	grep 'DRC REFERENCE FAIL: no pad ring cell' $(DRC_B0_DIR)/bad/core_window.log
	@echo "drc_reference failed on a window without pad ring cells, as it must"
