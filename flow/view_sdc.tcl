# ============================================================================
# view_sdc.tcl : constraints of one mode as the block was built
# ============================================================================

source flow/config.tcl
read_kit
read_db $::env(VIEWS_DB)

# Each mode is read in a session of its own, so that the file written holds
# that mode's clocks, case analysis and exceptions alone.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_DIR)/${top_name}_$::env(VIEWS_MODE).sdc
