# =============================================================================
# tie_rule.tcl: tie cluster fanout and distance of revision B0
# =============================================================================

# Read by flow/b0/tie_clusters.tcl and checks/tie_clusters.py; only plain
# "set NAME VALUE" lines.

# Loads of one tie cell, and the largest Manhattan distance (um) from its
# output pin to a load pin, as placed
set tie_fanout   8
set tie_distance 50.0

# Clusters are formed at this distance, so that legalization of the tie
# cell and its loads keeps them within the rule.
set tie_reach    40.0
