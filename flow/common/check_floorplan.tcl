# ============================================================================
# check_floorplan.tcl: floorplan and scan targets on a placed partition
# ============================================================================

source flow/common/verdict.tcl
source flow/common/trace.tcl
source flow/$::env(DESIGN_NAME)/targets.tcl

# A DEF, such as an edited copy, is read with the flow's LEFs.
if {[file extension $::env(FLOW_DATABASE)] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(FLOW_DATABASE)
} else {
    read_db $::env(FLOW_DATABASE)
}

# Cells straight from global placement may still sit in a halo, so the
# database is legalized first, in this session only.
detailed_placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict utilization [expr {$utilization > $utilization_ceiling}] \
    [format "%.1f%% of %.0f um2 free core (ceiling %.0f%%), cells %.0f um2, macros %.0f um2" \
         $utilization [expr {$core_area - $macro_area}] $utilization_ceiling $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------

set counted 0
set super_low 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr counted
    if {[string match *_SL $name]} {
        incr super_low
    }
}
set share [expr {$counted ? 100.0 * $super_low / $counted : 0}]
verdict slvt-share [expr {$share > $slvt_ceiling}] \
    [format "%.1f%% of %d cells are SLVT (at most %.0f%%)" $share $counted $slvt_ceiling]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Inside the core, fixed, in an allowed orientation, signal pins on M4 tracks
if {![info exists macro_orientations]} {
    set macro_orientations {R0 MY}
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_offset m4_count m4_pitch
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend problems "[$inst getName] in [$inst getOrient]"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            break
        }
    }
    if {([[$iterm getBBox] yCenter] - $m4_offset) % $m4_pitch} {
        lappend problems "[$inst getName] off the M4 track grid"
    }
}
verdict macros [llength $problems] [expr {[llength $problems] ? [lrange $problems 0 4] : "[llength $macros] macros fixed in the core, [join $macro_orientations {, }], on the track grid"}]

# No two macros overlap, and no cell stands in a halo
set problems {}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} {
            continue
        }
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
    foreach inst $cells {
        set c [$inst getBBox]
        if {[$c xMin] < [$a xMax] + $halo_x && [$a xMin] - $halo_x < [$c xMax]
            && [$c yMin] < [$a yMax] + $halo_y && [$a yMin] - $halo_y < [$c yMax]} {
            lappend problems "[$inst getName] in the halo of [$first getName]"
        }
    }
}
verdict keep-outs [llength $problems] [expr {[llength $problems] ? [lrange $problems 0 4] : "no overlaps, halos of $::env(MACRO_ROWS_HALO_X) um clear"}]

# Plain channels: the gap on each side of a macro, up to the next macro or
# the core edge. A gap wider than half the macro's height is open floor, not
# a channel. The pins must face a gap of at least two halos.
set problems {}
set widest 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set pin_x 0.0
    set pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_x [expr {$pin_x + [[$mterm getBBox] xCenter]}]
        incr pins
    }
    set pins_west [expr {($pin_x / $pins < [$master getWidth] / 2) == ([$inst getOrient] in {R0 MX})}]
    set gap_west [expr {[$box xMin] - [$core xMin]}]
    set gap_east [expr {[$core xMax] - [$box xMax]}]
    foreach other $macros {
        set o [$other getBBox]
        if {$other eq $inst || [$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} {
            continue
        }
        if {[$o xMax] <= [$box xMin]} {
            set gap_west [expr {min($gap_west, [$box xMin] - [$o xMax])}]
        }
        if {[$o xMin] >= [$box xMax]} {
            set gap_east [expr {min($gap_east, [$o xMin] - [$box xMax])}]
        }
    }
    set facing [expr {$pins_west ? $gap_west : $gap_east}]
    if {[um $facing] < 2 * [um $halo_x]} {
        lappend problems "[$inst getName] faces [format %.2f [um $facing]] um"
    }
    foreach gap [list $gap_west $gap_east] {
        if {$gap > 0 && $gap < [$box getDY] / 2} {
            set widest [expr {max($widest, [um $gap])}]
        }
    }
}
if {$widest > $max_channel} {
    lappend problems [format "a channel of %.2f um" $widest]
}
verdict channels [llength $problems] [expr {[llength $problems] ? $problems : [format "pins face channels, widest %.2f um (at most %.0f)" $widest $max_channel]}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of a pin box on the die boundary
proc pin_side {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    if {![llength $boxes]} {
        dict set pins [$bterm getName] [list none none 0 0]
        continue
    }
    set box [lindex $boxes 0]
    dict set pins [$bterm getName] [list [pin_side $box] [[$box getTechLayer] getName] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}] \
                                        [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set problems {}
dict for {name pin} $pins {
    set side [lindex $pin 0]
    set expected ""
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    if {$expected eq ""} {
        lappend problems "$name has no side in the targets"
    } elseif {$side ne $expected} {
        lappend problems "$name on $side, not $expected"
    }
}
verdict pin-sides [llength $problems] [expr {[llength $problems] ? [lrange $problems 0 4] : "[dict size $pins] pins on their edges"}]

# Lane order: bit b of stream s on M4 (eastbound) and M6 (westbound) inside
# slot b, streams in order from south to north, equal heights on both edges,
# and no M6 pin within reach of an M6 strap. The slots come in the groups of
# slot_groups, each {base height count}, from south to north.
if {$lane_order} {
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
                    lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }
    }
    set clearance [expr {round((0.072 + 0.016) * $dbu)}]
    set slots {}
    foreach group $slot_groups {
        lassign $group base height count
        for {set index 0} {$index < $count} {incr index} {
            lappend slots [list [expr {round(($base + $height * $index) * $dbu)}] [expr {round($height * $dbu)}]]
        }
    }
    set problems {}
    if {[llength $slots] != $slot_count} {
        lappend problems "[llength $slots] slots in the groups, $slot_count expected"
        set slots [lrange [concat $slots [lrepeat $slot_count {0 0}]] 0 [expr {$slot_count - 1}]]
    }
    for {set bit 0} {$bit < $slot_count} {incr bit} {
        lassign [lindex $slots $bit] low height
        set high [expr {$low + $height}]
        foreach {in out layer} {st_e_in st_e_out M4 st_w_out st_w_in M6} {
            set previous -1
            for {set stream 0} {$stream < 4} {incr stream} {
                set index [expr {256 * $stream + $bit}]
                lassign [dict get $pins "$in\[$index\]"]  west_side west_layer west_y west_x
                lassign [dict get $pins "$out\[$index\]"] east_side east_layer east_y east_x
                if {$west_layer ne $layer || $east_layer ne $layer} {
                    lappend problems "$in\[$index\] on $west_layer and $east_layer"
                }
                if {$west_y != $east_y} {
                    lappend problems "$in\[$index\] at [um $west_y], $out\[$index\] at [um $east_y]"
                }
                if {$west_y < $low || $west_y >= $high} {
                    lappend problems "$in\[$index\] at [um $west_y] outside slot $bit"
                }
                if {$west_y <= $previous} {
                    lappend problems "$in\[$index\] below stream [expr {$stream - 1}]"
                }
                set previous $west_y
                if {$layer eq "M6"} {
                    # A strap counts only where it reaches the pin, whose
                    # box spans twice its centre from the die edge.
                    foreach strap $straps {
                        lassign $strap left bottom right top
                        if {$west_y + $clearance > $bottom && $west_y - $clearance < $top
                            && ($left < 2 * $west_x + $clearance || $right > 2 * $east_x - [$die xMax] - $clearance)} {
                            lappend problems "$in\[$index\] within reach of the strap at [um $bottom]"
                        }
                    }
                }
            }
        }
    }
    verdict lane-order [llength $problems] [expr {[llength $problems] ? [lrange $problems 0 4] : "4096 stream pins in slot order, eastbound on M4 and westbound on M6, clear of [llength $straps] M6 straps"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


# Scan inputs and scan outputs that a net reaches through buffers and
# inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

set flops {}
set plain {}
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}

set problems {}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain splits or stops after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} {
            lappend problems "[$inst getName] on two chains or in a loop"
            break
        }
        dict set seen [$inst getName] $chain
        dict set roots [clock_root [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict size $roots] > 1} {
        lappend problems "chain $chain mixes clocks [dict keys $roots]"
    }
    lappend lengths $length
}
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} {
    lappend problems "more scan inputs than $scan_chains chains"
}
set missing [expr {[llength $flops] - [dict size $seen]}]
if {$missing} {
    lappend problems "$missing scan flops on no chain"
}
if {[llength $plain]} {
    lappend problems "[llength $plain] flops without scan: [lrange $plain 0 2]"
}
verdict scan-chains [llength $problems] [expr {[llength $problems] ? [lrange $problems 0 4] : "$scan_chains chains of [join $lengths {, }] flops, one clock each, all [llength $flops] flops"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
dict for {name pin} $pins {
    set layer [[ord::get_db_tech] findLayer [lindex $pin 1]]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "$name on [lindex $pin 1]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] strap on [[$wire getTechLayer] getName]"
                break
            }
        }
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
            lappend problems "[$net getName] routed on [[$guide getLayer] getName]"
            break
        }
    }
}
verdict layers [llength $problems] [expr {[llength $problems] ? [lrange $problems 0 4] : "pins, straps and route guides on $top_layer and below"}]

finish_checks "floorplan and scan checks"
