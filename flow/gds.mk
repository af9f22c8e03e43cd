# =============================================================================
# gds.mk: chip GDS with seal ring and fill, and its checks
# =============================================================================

GDS_FILE    := $(FLOW_DIR)/$(DESIGN_TOP).gds
GDS_WORK    := build/gds
GDS_INPUTS  := flow/fill.py
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds tm2-spacing tm2-spacing-bad-input

# =============================================================================
# Stream, seal ring and fill
# =============================================================================

# The flow's own stream step merges the final DEF with the GDS of the kit's
# cells, SRAMs and pads into 6_final.gds. The kit's sealring.py then adds a
# ring as large as the die of the DEF, and fill.py moves it into the top cell
# and fills Activ, GatPoly and Metal1 to Metal5. The DEF's content is part of
# the hash, so an unchanged layout is not streamed again.
gds: $(STAMPS)/gds
$(STAMPS)/gds: $(STAMPS)/final FORCE | $(STAMPS)
	@if $(call stale,$@,$< $(RESULTS)/6_final.def $(GDS_INPUTS),$(GDS_FILE)); then \
	  rm -f $@ && mkdir -p $(GDS_WORK) && \
	  { $(ORFS) do-gds > $(GDS_WORK)/stream.log 2>&1 || { tail -20 $(GDS_WORK)/stream.log; false; }; } && \
	  set -- $$(awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit, $$3 / unit, $$4 / unit; exit }' \
	    $(RESULTS)/6_final.def) && \
	  echo "gds: seal ring around a die of $$1 x $$2 um" && \
	  { PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(PINNED) klayout -n sg13g2 -zz \
	      -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 -rd offset_x=$$3 -rd offset_y=$$4 \
	      -rd input=$(CURDIR)/$(RESULTS)/6_final.gds -rd output=$(CURDIR)/$(GDS_WORK)/$(DESIGN_TOP)_sealed.gds \
	      > $(GDS_WORK)/sealring.log 2>&1 || { tail -20 $(GDS_WORK)/sealring.log; false; }; } && \
	  { FILL_THREADS=$(FLOW_THREADS) $(PINNED) $(PYTHON_EXE) flow/fill.py $(GDS_WORK)/$(DESIGN_TOP)_sealed.gds \
	      $(GDS_WORK)/$(DESIGN_TOP)_filled.gds > $(GDS_WORK)/fill.log 2>&1 || { tail -20 $(GDS_WORK)/fill.log; false; }; } && \
	  cat $(GDS_WORK)/fill.log && \
	  mv $(GDS_WORK)/$(DESIGN_TOP)_filled.gds $(GDS_FILE) && \
	  $(call restamp,$@,$< $(RESULTS)/6_final.def $(GDS_INPUTS)); \
	else echo "gds: inputs unchanged"; fi

# =============================================================================
# TopMetal2 spacing beside wide lines
# =============================================================================

tm2-spacing: $(STAMPS)/gds
	@$(PINNED) $(PYTHON_EXE) checks/tm2_spacing.py $(GDS_FILE) $(DESIGN_TOP) > $(GDS_WORK)/tm2_spacing.log 2>&1; \
	status=$$?; tail -25 $(GDS_WORK)/tm2_spacing.log; exit $$status

# The check must fail on the planted close lines, with exactly their two
# violations, and on a GDS that has no TopMetal2.
tm2-spacing-bad-input:
	@mkdir -p $(GDS_WORK) && \
	  $(PYTHON_EXE) tests/cases/tm2_close_lines.py $(GDS_WORK)/tm2_close_lines.gds $(GDS_WORK)/tm2_no_layer.gds
	@if $(PYTHON_EXE) checks/tm2_spacing.py $(GDS_WORK)/tm2_close_lines.gds > $(GDS_WORK)/tm2_bad.log 2>&1; then \
	  echo "tm2_spacing passed the close lines"; false; \
	elif grep -q '^TM2 spacing: FAIL, 2 violations' $(GDS_WORK)/tm2_bad.log; then \
	  cat $(GDS_WORK)/tm2_bad.log; \
	else echo "tm2_spacing did not find the two planted violations:"; cat $(GDS_WORK)/tm2_bad.log; false; fi
	@if $(PYTHON_EXE) checks/tm2_spacing.py $(GDS_WORK)/tm2_no_layer.gds > $(GDS_WORK)/tm2_no_layer.log 2>&1; then \
	  echo "tm2_spacing passed a GDS without TopMetal2"; false; \
	else cat $(GDS_WORK)/tm2_no_layer.log; echo "tm2_spacing failed on both bad inputs, as it must"; fi
