# =============================================================================
# cts.tcl: constraints again on the built tree, then timing repair
# =============================================================================

# Port budgets follow the built tree: the constraints are read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
