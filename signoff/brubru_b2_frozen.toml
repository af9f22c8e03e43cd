# =============================================================================
# brubru_b2_frozen.toml: revision B1's base layers held in B2
# =============================================================================

# B2 is made in metal only: every cell of B1 keeps its master, place and
# orientation, the fill cells included, and only wires and vias may change.
# The base layers are held by base_layers; the grid's top layers, which no
# signal uses, are held as well.
[frozen]
start  = "build/b0/orfs/results/ihp-sg13g2/brubru/b1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """a metal-only revision: seven spare cells of B1 take the commit-cycle write logic, two gate input pins and two REVISION tie nets move to other nets, on Metal1 to Metal5, and no cell is added or taken"""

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
