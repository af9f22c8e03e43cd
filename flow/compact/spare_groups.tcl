# =============================================================================
# spare_groups.tcl: cells of a spare group and the grid of groups
# =============================================================================

# A group: four abutted rows, south to north, each row west to east. All
# rows are 49 sites wide but the third, which is 48.
set group_rows {
  {sdfrbp_1 tielo tiehi inv_1}
  {sdfrbp_1 nand2_1 nand2_1 inv_1}
  {mux2_1 mux2_1 xor2_1 xnor2_1 buf_4 nand2_1}
  {buf_4 nor2_1 nor2_1 nor2_1 a21oi_1 a21oi_1 o21ai_1 o21ai_1 inv_1 antennanp antennanp}
}

# Grid of 7 by 7 tiles over the core, one group in each tile that has room
# for it, as near the tile's centre as the macros and blockages allow
set grid_columns 7
set grid_rows    7
