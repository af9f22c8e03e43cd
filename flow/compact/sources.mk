# =============================================================================
# sources.mk: patched source copies of the compact die
# =============================================================================

COMPACT_SOURCE  := build/compact/src
COMPACT_PATCH   := flow/compact/memory_bypass.patch
A0_PATCH        := flow/compact/revision_a0.patch
COMPACT_DESIGN  := flow/compact/design_a0.json

.PHONY: compact-source

# =============================================================================
# Sources: release 1.1's copy with the memory bypass and revision A0
# =============================================================================

# The bypass and the revision are the compact die's alone, so releases 1.0
# and 1.1 keep their sources. The copy is made again when a patch or release
# 1.1's copy changes in content.
compact-source: eco-source
	@mkdir -p $(dir $(COMPACT_SOURCE))
	@inputs="$(COMPACT_PATCH) $(A0_PATCH) $$(find $(ECO_SOURCE) -type f | sort)"; \
	if $(call stale,build/compact/source.stamp,$$inputs,$(COMPACT_SOURCE)/rtl/metal_option.sv); then \
	  rm -f build/compact/source.stamp && rm -rf $(COMPACT_SOURCE) && cp -r $(ECO_SOURCE) $(COMPACT_SOURCE) && \
	  patch -p1 -s -d $(COMPACT_SOURCE) < $(COMPACT_PATCH) && \
	  patch -p1 -s -d $(COMPACT_SOURCE) < $(A0_PATCH) && \
	  $(call restamp,build/compact/source.stamp,$$inputs) && \
	  echo "compact-source: $(COMPACT_PATCH) and $(A0_PATCH) applied in $(COMPACT_SOURCE)"; \
	else echo "compact-source: inputs unchanged"; fi
