# ============================================================================
# picture.tcl: layout picture of a database for the run records
# ============================================================================

source flow/common/pictures.tcl
source scripts/read_database.tcl

draw_placement $::env(PICTURE) $::env(PICTURE_SCALE)
puts "picture: $::env(PICTURE)"
