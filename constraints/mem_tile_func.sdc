# ============================================================================
# mem_tile_func.sdc: bank tile functional mode
# ============================================================================

source constraints/mem_tile.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test inputs low
set_case_analysis 0 [tile_ports scan_en]
set_case_analysis 0 [tile_ports test_mode]
