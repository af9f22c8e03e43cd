# =============================================================================
# clock_tree.mk: the tree builder's slew aim for revision B0
# =============================================================================

# Included by flow/b0/config.mk where BRUBRU_CLOCK_SLEW is set. laypnr's
# clock_tree_synthesis takes -max_slew, the slew in ns that the leaves aim
# at on the registers' clock pins; without it the aim comes from the
# libraries' pace (83.6 ps on B0, LPN-0154 in 4_1_cts.log). The other two
# options are those of flow/config.mk.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.4 -max_slew $(BRUBRU_CLOCK_SLEW)
