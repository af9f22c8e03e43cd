# =============================================================================
# pdn.tcl: core ring, TopMetal mesh, SRAM straps, pad feeds
# =============================================================================

# Standard cells, SRAMs and the pads' core rails on VDD and VSS; the pads'
# I/O rails on IOVDD and IOVSS
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE

# Ring: two 10 um lines 5 um apart on each layer, 5 um off the core, fed by
# every pad's core rails. TopMetal2 lines over 5 um wide keep 5 um apart.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {5.0 5.0} -core_offsets {5.0 5.0} -connect_to_pads

# Rails along the rows
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Mesh: TopMetal1 north-south, TopMetal2 east-west. Straps of 5 um stay at
# the narrow TopMetal2 spacing; VDD and VSS alternate every 37.8 um.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# =============================================================================
# SRAM grids
# =============================================================================

# Upright macros (R0, MX): their supply pins run north-south on Metal4, so
# Metal5 straps cross them and join the TopMetal1 mesh above.
define_pdn_grid -name sram_upright -macro -orient {R0 R180 MX MY} \
  -cells {RM_IHPSG13_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned macros (R90, R270): their Metal4 supply pins run east-west, along
# Metal5, so TopMetal1 straps cross them instead, through stacked vias.
define_pdn_grid -name sram_turned -macro -orient {R90 R270 MXR90 MYR90} \
  -cells {RM_IHPSG13_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_turned -layer TopMetal1 -width 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
