# ============================================================================
# abstract.tcl : LEF abstract of the block
# ============================================================================

source flow/config.tcl
read_kit
read_db $::env(VIEWS_DB)

# Pins and obstructions; the lower layers are covered whole where used
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$top_name.lef
