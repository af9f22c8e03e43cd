# =============================================================================
# antenna.tcl: antenna repair on the global routes
# =============================================================================

# Diodes with a 30% margin below the allowed ratios, so that the detailed
# routes, which differ a little, still pass.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log
write_guides $::env(RESULTS_DIR)/route.guide
