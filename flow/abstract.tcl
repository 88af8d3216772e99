# ============================================================================
# abstract.tcl : LEF abstract and constraints of the block
# ============================================================================

source flow/config.tcl
read_kit
read_db $::env(VIEWS_DB)

set views_dir $::env(VIEWS_DIR)

# Pins and obstructions; the lower layers are covered whole where used
write_abstract_lef -bloat_occupied_layers $views_dir/$top_name.lef

# Functional constraints as the block was built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $views_dir/$top_name.sdc
