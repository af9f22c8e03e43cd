# =============================================================================
# views.tcl: abstract and timing view of the routed chip, one corner a run
# =============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(SRAM_DIR)
set corner   $::env(VIEW_CORNER)
set out      $::env(VIEW_DIR)
set macros   {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Corner libraries: cells, pads and macros
array set io_corner {
  slow_1p08V_125C  slow_1p08V_3p0V_125C
  typ_1p20V_25C    typ_1p2V_3p3V_25C
  fast_1p32V_m40C  fast_1p32V_3p6V_m40C
}
array set sram_corner {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/sg13g2_io_$io_corner($corner).lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$sram_corner($corner).lib
}

read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The board driver is left out of the view, because the integrator adds its
# own and a view that counted it would carry its delay into every arc.
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_timing_model -library_name brubru_$corner $out/brubru_$corner.lib
if {$corner eq "typ_1p20V_25C"} {
  write_abstract_lef -bloat_occupied_layers $out/brubru.lef
  write_verilog $out/brubru.v
}
