# =============================================================================
# mode_capture.sdc: scan capture mode settings
# =============================================================================

# test_mode high puts every domain on scan_clk and every reset on its pad.
set_case_analysis 1 [get_ports test_mode]

# scan_en low: the capture cycle takes functional data on scan_clk.
set_case_analysis 0 [get_ports scan_en]

# bist_en is held low during scan test.
set_case_analysis 0 [get_ports bist_en]
