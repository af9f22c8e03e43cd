# =============================================================================
# gds.mk: chip GDS with seal ring and fill
# =============================================================================

GDS_FILE    := $(FLOW_DIR)/$(DESIGN_TOP).gds
GDS_WORK    := build/gds
GDS_INPUTS  := flow/fill.py
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds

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
