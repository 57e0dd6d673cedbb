# ============================================================================
# check_vt.tcl: threshold voltage mix of one level
# ============================================================================

source flow/common/verdict.tcl
source scripts/read_database.tcl

# Each level is held to the ceiling alone, which holds the assembled slice to
# it too. Taps, fill and decap are left out, because these physical cells
# would dilute the share.
set slvt_ceiling 28.0

set counts  [dict create SL 0 L 0 R 0]
set unknown [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {[regexp {_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        dict incr unknown [$master getName]
    }
}

# ----------------------------------------------------------------------------
# Share by flavor
# ----------------------------------------------------------------------------

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
puts [format "%-8s %8s %8s" flavor cells share]
foreach {flavor name} {SL SLVT L LVT R RVT} {
    set cells [dict get $counts $flavor]
    puts [format "%-8s %8d %7.1f%%" $name $cells [expr {$total ? 100.0 * $cells / $total : 0}]]
}
puts [format "%-8s %8d" total $total]

verdict vt-flavors [expr {[dict size $unknown] > 0 || $total == 0}] \
    [expr {[dict size $unknown] ? "no flavor suffix on [dict keys $unknown]" : "$total cells, each _SL, _L or _R"}]

set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]
verdict slvt-share [expr {$share > $slvt_ceiling}] \
    [format "%d of %d cells are SLVT, %.1f%% (at most %.0f%%)" [dict get $counts SL] $total $share $slvt_ceiling]

finish_checks "threshold voltage checks"
