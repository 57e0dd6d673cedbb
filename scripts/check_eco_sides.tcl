# ============================================================================
# check_eco_sides.tcl: an ECO's hold delay chains on their loads' side
# ============================================================================

source flow/common/verdict.tcl
source scripts/read_database.tcl
source flow/common/eco_legalize.tcl

# An ECO builds each hold delay chain (cells named PREFIXhold_chain_C_I, I
# counting from the chain's input) at its load's pin and legalizes it there.
# A chain cell that lies across a block or macro from that pin leaves a net
# that must turn the block's corner through its margin. The same test as the
# ECO's legalization (eco_legalize.tcl), on the layout as delivered.
set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
    if {[regexp {hold_chain_(\d+)_(\d+)$} [$inst getName] -> chain index]} {
        dict set chains $chain $index $inst
    }
}

set problems {}
set targets {}
dict for {chain cells} $chains {
    set last [dict get $cells [lindex [lsort -integer [dict keys $cells]] end]]
    set loads {}
    set net [[$last findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] != 1} {
        lappend problems "chain $chain has [llength $loads] loads"
        continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    dict for {index inst} $cells {
        dict set targets [$inst getName] [list $x $y]
    }
}
set crossings [eco_crossings $targets]
dict for {crossed insts} $crossings {
    foreach inst $insts {
        lappend problems "[$inst getName] across [lindex $crossed 0] from its load (side [lindex $crossed end])"
    }
}
foreach problem $problems {
    puts "eco sides: $problem"
}

verdict eco-chain-sides [expr {[dict size $chains] == 0 || [llength $problems] > 0}] \
    [expr {[dict size $chains] == 0 ? "no hold delay chain in [file tail $database]" :
           [llength $problems] ? "[llength $problems] problems: [lrange $problems 0 4]" :
           "[dict size $targets] cells of [dict size $chains] chains on their loads' side of [llength [eco_block_boxes]] blocks"}]

finish_checks "ECO chain checks"
