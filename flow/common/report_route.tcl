# ============================================================================
# report_route.tcl: global route overflow and pictures of a partition
# ============================================================================

source flow/common/pictures.tcl
read_db $::env(FLOW_DATABASE)

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set name  [file rootname [file tail $::env(FLOW_DATABASE)]]
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]

# ----------------------------------------------------------------------------
# Overflow by layer
# ----------------------------------------------------------------------------

# The router counts tracks under blockages as used, so only the overflow is
# reported here. Demand against free resources is in the router's own log.
set layers {M2 M3 M4 M5 M6}
set lines [list [format "%-6s %10s %12s" layer overflow "cells over"]]
set total 0
foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set overflow 0
    set over     0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
            if {$excess > 0} {
                set overflow [expr {$overflow + $excess}]
                incr over
            }
        }
    }
    set total [expr {$total + $overflow}]
    lappend lines [format "%-6s %10.0f %12d" $layer_name $overflow $over]
}
lappend lines [format "total  %10.0f tracks, %d x %d global-route cells" $total $columns $rows]

set channel [open [file join $::env(FLOW_REPORTS) ${name}_overflow.rpt] w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
    puts "route: $line"
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

draw_placement  [file join $::env(FLOW_REPORTS) ${name}_layout.png] 5
draw_congestion [file join $::env(FLOW_REPORTS) ${name}_congestion.png] 4 12 $layers
puts "route: pictures ${name}_layout.png and ${name}_congestion.png in $::env(FLOW_REPORTS)"

if {$total > 0} {
    error "global route overflows by [format %.0f $total] tracks"
}
