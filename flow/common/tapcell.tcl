# ============================================================================
# tapcell.tcl: row cuts around macros, end caps and well taps
# ============================================================================

# Rows stop a halo short of every macro, and each row piece gets an end cap at
# both ends. Taps every 25 um keep each cell within the 30 um rule, short rows
# beside the macros included.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
