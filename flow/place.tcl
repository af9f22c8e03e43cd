# =============================================================================
# place.tcl: setup repair on the placed design
# =============================================================================

# After the electrical repair, before legalization: repair setup on placement
# parasitics, at both corners, so that the tree starts from a timed layout.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max
report_tns
