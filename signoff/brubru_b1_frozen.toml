# =============================================================================
# brubru_b1_frozen.toml: revision B0's base layers held in B1
# =============================================================================

# B1 is made in metal only: every cell of B0 keeps its master, place and
# orientation, the fill cells included, and only wires and vias may change.
# The base layers are held by base_layers; the grid's top layers, which no
# signal uses, are held as well.
[frozen]
start  = "build/b0/orfs/results/ihp-sg13g2/brubru/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """a metal-only revision: two clock gate enable pins and one REVISION tie net of B0 move to other nets, on Metal1 to Metal5, and no cell is added or taken"""

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
