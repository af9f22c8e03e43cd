# =============================================================================
# place.tcl: tie clusters, then setup repair, on B0's placement
# =============================================================================

source [file join [file dirname [info script]] tie_clusters.tcl]
source [file join [file dirname [info script]] .. place.tcl]
