# =============================================================================
# sources.mk: patched source copies of the compact die
# =============================================================================

COMPACT_SOURCE  := build/compact/src
COMPACT_PATCH   := flow/compact/memory_bypass.patch
COMPACT_DESIGN  := flow/compact/design.json

.PHONY: compact-source

# =============================================================================
# Sources: release 1.1's copy with the memory bypass of the compact die
# =============================================================================

# The bypass is the compact die's alone, so releases 1.0 and 1.1 keep their
# sources. The copy is made again when the patch or release 1.1's copy
# changes in content.
compact-source: eco-source
	@mkdir -p $(dir $(COMPACT_SOURCE))
	@inputs="$(COMPACT_PATCH) $$(find $(ECO_SOURCE) -type f | sort)"; \
	if $(call stale,build/compact/source.stamp,$$inputs,$(COMPACT_SOURCE)/rtl/sram_bypass.sv); then \
	  rm -f build/compact/source.stamp && rm -rf $(COMPACT_SOURCE) && cp -r $(ECO_SOURCE) $(COMPACT_SOURCE) && \
	  patch -p1 -s -d $(COMPACT_SOURCE) < $(COMPACT_PATCH) && \
	  $(call restamp,build/compact/source.stamp,$$inputs) && echo "compact-source: $(COMPACT_PATCH) applied in $(COMPACT_SOURCE)"; \
	else echo "compact-source: inputs unchanged"; fi

