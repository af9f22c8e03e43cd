# =============================================================================
# rows.tcl: placement rows cut around the macros
# =============================================================================

# Rows stop 4 um short of each macro, so that no rail ends under a macro
# grid without a via up to the mesh.
cut_rows -halo_width_x 4 -halo_width_y 4
