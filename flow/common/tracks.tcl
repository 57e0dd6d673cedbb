# ============================================================================
# tracks.tcl: track and strap helpers for pin placement
# ============================================================================

# Centres of a strap pair repeated at its pitch up to a limit, in um
proc strap_centres {first second pitch limit} {
    set centres {}
    for {set offset 0.0} {$offset < $limit} {set offset [expr {$offset + $pitch}]} {
        lappend centres [expr {$offset + $first}] [expr {$offset + $second}]
    }
    return $centres
}

# Tracks of a layer between two coordinates that keep clear of every strap
proc free_tracks {layer_name axis low high straps clearance} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "y"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set found {}
    foreach position $positions {
        set track [expr {double($position) / $dbu}]
        if {$track < $low || $track > $high} {
            continue
        }
        set clear 1
        foreach strap $straps {
            if {abs($track - $strap) < $clearance - 1e-6} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend found $track
        }
    }
    return $found
}

# The count tracks nearest a coordinate, in ascending order
proc nearest_tracks {tracks count middle} {
    if {[llength $tracks] < $count} {
        error "only [llength $tracks] free tracks near $middle um, $count needed"
    }
    set ranked {}
    foreach track $tracks {
        lappend ranked [list [expr {abs($track - $middle)}] $track]
    }
    set chosen {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend chosen [lindex $entry 1]
    }
    return [lsort -real $chosen]
}

# Port names that match each pattern in turn, each group in dictionary order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Pins along a south or north edge on a vertical layer, at least a pitch
# apart, each on the next free track
proc place_row {pins layer_name start pitch edge tracks} {
    set next $start
    foreach pin $pins {
        set x ""
        foreach track $tracks {
            if {$track >= $next - 1e-6} {
                set x $track
                break
            }
        }
        if {$x eq ""} {
            error "no free $layer_name track left for $pin"
        }
        place_pin -pin_name $pin -layer $layer_name -location [list $x $edge] -force_to_die_boundary
        set next [expr {$x + $pitch}]
    }
}
