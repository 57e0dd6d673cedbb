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
# Pin-band use
# ----------------------------------------------------------------------------

# Horizontal use of the gcells within 6 um of the west and east edges, over
# the rows of each stream pin region. A gcell's stored usage is the demand on
# its east edge plus the tracks that are blocked or held back by the layer
# adjustment. The demand is counted from the route guides, so the derated
# capacity is the stored capacity less the rest of the usage.
set stream_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^st_[ew]_(in|out)\[} [$bterm getName]]} {
        lappend stream_pins $bterm
    }
}
if {[llength $stream_pins]} {
    set band_low  [[$block getDieArea] yMax]
    set band_high [[$block getDieArea] yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set band_low  [expr {min($band_low, [[$inst getBBox] yMin])}]
            set band_high [expr {max($band_high, [[$inst getBBox] yMax])}]
        }
    }
    set spans [dict create]
    foreach bterm $stream_pins {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set y [expr {int(([$box yMin] + [$box yMax]) / 2)}]
        set region [expr {$y < $band_low ? "south" : ($y > $band_high ? "north" : "band")}]
        if {![dict exists $spans $region]} {
            dict set spans $region [list $y $y]
        }
        lassign [dict get $spans $region] low high
        dict set spans $region [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    }

    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set depth  [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
    set edge_columns {}
    for {set x 0} {$x < $columns - 1} {incr x} {
        if {[lindex $grid_x [expr {$x + 1}]] <= $depth || [lindex $grid_x $x] >= [[$block getDieArea] xMax] - $depth} {
            lappend edge_columns $x
        }
    }

    # East-edge demand of each net, once per gcell, from its guides
    set horizontal {M2 M4 M6}
    array set demand {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        array unset crossed
        foreach guide [$net getGuides] {
            set layer_name [[$guide getLayer] getName]
            if {$layer_name ni $horizontal} {
                continue
            }
            set box [$guide getBox]
            set first [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
            set last  [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
            set row   [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
            for {set x $first} {$x < $last} {incr x} {
                if {![info exists crossed($layer_name,$x,$row)]} {
                    set crossed($layer_name,$x,$row) 1
                    incr demand($layer_name,$x,$row)
                }
            }
        }
    }

    foreach region {south band north} {
        if {![dict exists $spans $region]} {
            continue
        }
        lassign [dict get $spans $region] low high
        set first_row [lsearch -sorted -integer -bisect $grid_y [expr {int($low)}]]
        set last_row  [lsearch -sorted -integer -bisect $grid_y [expr {int($high)}]]
        set line [format "pin band %-5s y %7.2f to %7.2f:" $region \
                      [expr {double($low) / [$block getDbUnitsPerMicron]}] [expr {double($high) / [$block getDbUnitsPerMicron]}]]
        set all_demand 0
        set all_capacity 0
        foreach layer_name $horizontal {
            set layer [[ord::get_db_tech] findLayer $layer_name]
            set layer_demand 0
            set layer_capacity 0
            foreach x $edge_columns {
                for {set y $first_row} {$y <= $last_row} {incr y} {
                    set used [expr {[info exists demand($layer_name,$x,$y)] ? $demand($layer_name,$x,$y) : 0}]
                    set layer_demand   [expr {$layer_demand + $used}]
                    set layer_capacity [expr {$layer_capacity + [$grid getCapacity $layer $x $y] - [$grid getUsage $layer $x $y] + $used}]
                }
            }
            append line [format " %s %5.1f%%" $layer_name [expr {100.0 * $layer_demand / max($layer_capacity, 1)}]]
            set all_demand   [expr {$all_demand + $layer_demand}]
            set all_capacity [expr {$all_capacity + $layer_capacity}]
        }
        append line [format ", all %5.1f%% (%.0f of %.0f tracks)" [expr {100.0 * $all_demand / max($all_capacity, 1)}] $all_demand $all_capacity]
        lappend lines $line
        puts "route: $line"
    }
    set channel [open [file join $::env(FLOW_REPORTS) ${name}_overflow.rpt] w]
    puts $channel [join $lines "\n"]
    close $channel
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
