# ============================================================================
# eco_legalize.tcl: legalization of new and resized cells on a placed design
# ============================================================================

# Every ECO and every repair on a routed database legalizes its new and
# resized cells here, with every other cell locked. The legalizer takes the
# nearest free site, wherever it lies, and may so put a cell on the far side
# of a hardened block or a macro from the place it was meant for: below a
# block's edge for a load beside its side wall. Its net must then turn the
# block's corner through the block's margin, under the top's obstruction and
# its supply straps. Each such cell is legalized again on its target's side
# of the block, and the legalization fails if one is left.

# Boxes of the blocks and macros in the design, in DBU: {name x0 y0 x1 y1}
proc eco_block_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The block that a cell at point (x, y) lies across from its target (tx, ty),
# as {name x0 y0 x1 y1 side}, where side (e, w, n or s) is the block's side on
# which the target lies; empty if the rectangle between the two points
# misses every block's inside. A target inside a block, such as a pin on its
# edge, counts from the nearest point of the block's edge.
proc eco_crossed_block {tx ty x y boxes} {
    foreach entry $boxes {
        lassign $entry name x0 y0 x1 y1
        set px $tx
        set py $ty
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
            set edges [lsort -integer -index 0 [list [list [expr {$px - $x0}] w] [list [expr {$x1 - $px}] e] \
                                                     [list [expr {$py - $y0}] s] [list [expr {$y1 - $py}] n]]]
            switch [lindex $edges 0 1] {
                w {set px $x0}
                e {set px $x1}
                s {set py $y0}
                n {set py $y1}
            }
        }
        if {min($px, $x) < $x1 && max($px, $x) > $x0 && min($py, $y) < $y1 && max($py, $y) > $y0} {
            if {$px >= $x1} {
                set side e
            } elseif {$px <= $x0} {
                set side w
            } elseif {$py <= $y0} {
                set side s
            } else {
                set side n
            }
            return [list $name $x0 $y0 $x1 $y1 $side]
        }
    }
    return {}
}

# Cells of a targets dict (name -> {x y}) that lie across a block from their
# targets, as a dict: {block x0 y0 x1 y1 side} -> instances
proc eco_crossings {targets} {
    set block [ord::get_db_block]
    set boxes [eco_block_boxes]
    set crossings {}
    dict for {name target} $targets {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set crossed [eco_crossed_block {*}$target {*}[eco_center $inst] $boxes]
        if {$crossed ne ""} {
            dict lappend crossings $crossed $inst
        }
    }
    return $crossings
}

# Legalizes the instances named in the dict free, with every other one held
proc eco_legalize_free {free} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Legalizes the instances named in the dict free, each on its target's side
# of every block: the place that it has now
proc eco_legalize {free} {
    set block [ord::get_db_block]
    set targets {}
    foreach name [dict keys $free] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set targets $name [eco_center $inst]
        }
    }
    eco_legalize_free $free
    eco_keep_sides $targets
}

# Cells across a block from their targets are put back on their targets and
# legalized again, each group with a placement blockage over the half of the
# die beyond the block's side that faces their target. Fails if a cell is
# still across a block after the given number of rounds.
proc eco_keep_sides {targets {rounds 3}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 0} {$round < $rounds} {incr round} {
        set crossings [eco_crossings $targets]
        if {![dict size $crossings]} {
            return
        }
        dict for {crossed insts} $crossings {
            lassign $crossed name x0 y0 x1 y1 side
            lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] bx0 by0 bx1 by1
            switch $side {
                e {set bx1 $x1}
                w {set bx0 $x0}
                n {set by1 $y1}
                s {set by0 $y0}
            }
            set blockage [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
            set free {}
            foreach inst $insts {
                lassign [dict get $targets [$inst getName]] tx ty
                set box [$inst getBBox]
                $inst setLocation [expr {$tx - [$box getDX] / 2}] [expr {$ty - [$box getDY] / 2}]
                dict set free [$inst getName] 1
                puts [format "eco legalize: %s across %s from its target (%.2f, %.2f) um, placed again on side %s" \
                        [$inst getName] $name [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] $side]
            }
            eco_legalize_free $free
            odb::dbBlockage_destroy $blockage
        }
    }
    set crossings [eco_crossings $targets]
    if {[dict size $crossings]} {
        dict for {crossed insts} $crossings {
            foreach inst $insts {
                puts "eco legalize: [$inst getName] still across [lindex $crossed 0] from its target"
            }
        }
        utl::error FLW 964 "[llength [concat {*}[dict values $crossings]]] cells legalized across a block from their targets"
    }
}
