# ============================================================================
# scan_tile_enable_low.tcl: one tile's scan enable tied low in the top
# ============================================================================

# Every chain still traces through the tile, so only the shift simulation
# sees the fault, on the three chains of u_tile2. Run on the placed top and
# check the copy that it writes:
#   FLOW_DATABASE=build/mem_slice/placed.odb CASE_OUTPUT=cut.odb \
#       openroad -exit tests/cases/scan_tile_enable_low.tcl
#   make check-scan-mem_slice DATABASE=cut.odb
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

set tile [$block findInst u_tile2]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set net  [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $net
[$tile findITerm scan_en] disconnect
[$tile findITerm scan_en] connect $net
puts "scan case: scan_en of [$tile getName] tied low"

write_db $::env(CASE_OUTPUT)
