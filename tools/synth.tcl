# =============================================================================
# synth.tcl: gatesyn script, chip RTL to kit cells
# =============================================================================

set platform   $::env(PLATFORM_DIR)
set sram       $::env(SRAM_DIR)
set reports    $::env(SYNTH_REPORTS)
set macros     {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# =============================================================================
# Libraries: slow corner, standard cells first for the units, macros last
# =============================================================================

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wire estimate from the process, not the wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}

# Pads, fill, decap, antenna and hold delay cells stay with layout. Scan flops
# come only from the scan swap, so that every flop is found there. Clock gates
# are instantiated behind their wrapper, never inferred.
set_dont_use {
  sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_dlygate*
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

# =============================================================================
# Rules for checks against the RTL
# =============================================================================

# Every register of the RTL keeps its name and stored value, so that the
# sign-off RTL comparison and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# The pads are instantiated, so layout adds no port buffers.
set_layout_estimate -no_port_buffers

# =============================================================================
# Design
# =============================================================================

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc $::env(SYNTH_SDC)

# Instantiated clock gates survive, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Instantiated tie cells survive too, also one whose output is left open:
# a metal-only change may move a net onto it later.
set tie_cells [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
if {[llength $tie_cells] > 0} {
  set_dont_touch $tie_cells
}

synthesize -effort medium

# =============================================================================
# Results
# =============================================================================

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
