# =============================================================================
# write_def.tcl: a layout database as DEF for the open tools
# =============================================================================

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
