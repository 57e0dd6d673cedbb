# ============================================================================
# scan_enable_cut.tcl: one scan flop with its scan enable tied low
# ============================================================================

# The chains stay stitched, so only the shift simulation sees the fault. Run
# on a placed partition and check the copy that it writes:
#   FLOW_DATABASE=build/mem_tile/placed.odb CASE_OUTPUT=cut.odb \
#       openroad -exit tests/cases/scan_enable_cut.tcl
#   make check-scan-mem_tile DATABASE=cut.odb
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops [$inst getName]
    }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set net [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "scan case: SE of [$flop getName] tied low"

write_db $::env(CASE_OUTPUT)
