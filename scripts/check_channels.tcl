# ============================================================================
# check_channels.tcl: plain channels between macros or partitions
# ============================================================================

source flow/common/verdict.tcl
source scripts/read_database.tcl

# A plain channel is the strip between one edge of a macro (a partition at the
# top) and the facing edge of the nearest macro or of the die, measured along
# one axis, in which no cell other than a tap, fill or decap is placed.
set max_channel 12.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set box [$inst getBBox]
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Cells that overlap a strip
proc cells_in {x0 y0 x1 y1} {
    set count 0
    foreach cell $::cells {
        lassign $cell xmin ymin xmax ymax
        if {$xmin < $x1 && $xmax > $x0 && $ymin < $y1 && $ymax > $y0} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Strips beside every macro
# ----------------------------------------------------------------------------

# Gaps between two macros are taken from the west or south one only, so that
# each is listed once.
set channels {}
foreach inst $macros {
    set a [$inst getBBox]
    set east  [list [$die xMax] "die edge"]
    set north [list [$die yMax] "die edge"]
    set west  [list [$die xMin] "die edge"]
    set south [list [$die yMin] "die edge"]
    foreach other $macros {
        set b [$other getBBox]
        if {$other eq $inst} {
            continue
        }
        if {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]} {
            if {[$b xMin] >= [$a xMax] && [$b xMin] < [lindex $east 0]} {
                set east [list [$b xMin] [$other getName] [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}]]
            }
            if {[$b xMax] <= [$a xMin] && [$b xMax] > [lindex $west 0]} {
                set west [list [$b xMax] [$other getName]]
            }
        }
        if {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]} {
            if {[$b yMin] >= [$a yMax] && [$b yMin] < [lindex $north 0]} {
                set north [list [$b yMin] [$other getName] [expr {max([$a xMin], [$b xMin])}] [expr {min([$a xMax], [$b xMax])}]]
            }
            if {[$b yMax] <= [$a yMin] && [$b yMax] > [lindex $south 0]} {
                set south [list [$b yMax] [$other getName]]
            }
        }
    }

    # Strip as x0 y0 x1 y1, and the macro or edge across it
    lassign $east edge name low high
    if {$name eq "die edge"} {
        lappend channels [list [$inst getName] east $name [$a xMax] [$a yMin] $edge [$a yMax]]
    } else {
        lappend channels [list [$inst getName] east $name [$a xMax] $low $edge $high]
    }
    lassign $north edge name low high
    if {$name eq "die edge"} {
        lappend channels [list [$inst getName] north $name [$a xMin] [$a yMax] [$a xMax] $edge]
    } else {
        lappend channels [list [$inst getName] north $name $low [$a yMax] $high $edge]
    }
    lassign $west edge name
    if {$name eq "die edge"} {
        lappend channels [list [$inst getName] west $name $edge [$a yMin] [$a xMin] [$a yMax]]
    }
    lassign $south edge name
    if {$name eq "die edge"} {
        lappend channels [list [$inst getName] south $name [$a xMin] $edge [$a xMax] [$a yMin]]
    }
}

# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------

set widest  0.0
set problems {}
puts [format "%-40s %-6s %-40s %9s %9s %7s" macro side "facing" "width um" "length um" cells]
foreach channel $channels {
    lassign $channel name side facing x0 y0 x1 y1
    if {$side in {east west}} {
        set width  [expr {double($x1 - $x0) / $dbu}]
        set length [expr {double($y1 - $y0) / $dbu}]
    } else {
        set width  [expr {double($y1 - $y0) / $dbu}]
        set length [expr {double($x1 - $x0) / $dbu}]
    }
    if {$width <= 0} {
        continue
    }
    set count [cells_in $x0 $y0 $x1 $y1]
    puts [format "%-40s %-6s %-40s %9.2f %9.2f %7d" $name $side $facing $width $length $count]
    if {$count == 0} {
        set widest [expr {max($widest, $width)}]
        if {$width > $max_channel} {
            lappend problems [format "%s %s to %s, %.2f um" $name $side $facing $width]
        }
    }
}

verdict plain-channels [expr {[llength $macros] == 0 || [llength $problems] > 0}] \
    [expr {[llength $macros] == 0 ? "no macros in [file tail $database]" :
           [llength $problems] ? "wider than $max_channel um: [lrange $problems 0 4]" :
           [format "widest %.2f um among [llength $macros] macros (at most %.0f)" $widest $max_channel]}]

finish_checks "channel checks"
