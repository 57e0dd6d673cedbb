# ============================================================================
# pictures.tcl: placement and congestion pictures drawn from the database
# ============================================================================

# The flow has no display, so the pictures are drawn into a pixel canvas here
# and written as PNG with Tcl's own zlib.

# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

proc canvas_new {width height colour} {
    set ::canvas(width)  $width
    set ::canvas(height) $height
    set row [string repeat [binary format H6 $colour] $width]
    for {set y 0} {$y < $height} {incr y} {
        set ::canvas($y) $row
    }
}

# A filled rectangle in pixels, corners included, y counted from the bottom
proc canvas_box {x0 y0 x1 y1 colour} {
    set x0 [expr {max(0, min($x0, $::canvas(width) - 1))}]
    set x1 [expr {max(0, min($x1, $::canvas(width) - 1))}]
    set y0 [expr {max(0, min($y0, $::canvas(height) - 1))}]
    set y1 [expr {max(0, min($y1, $::canvas(height) - 1))}]
    set fill [string repeat [binary format H6 $colour] [expr {$x1 - $x0 + 1}]]
    for {set y $y0} {$y <= $y1} {incr y} {
        set ::canvas($y) [string replace $::canvas($y) [expr {3 * $x0}] [expr {3 * $x1 + 2}] $fill]
    }
}

proc canvas_frame {x0 y0 x1 y1 colour} {
    canvas_box $x0 $y0 $x1 $y0 $colour
    canvas_box $x0 $y1 $x1 $y1 $colour
    canvas_box $x0 $y0 $x0 $y1 $colour
    canvas_box $x1 $y0 $x1 $y1 $colour
}

proc canvas_write {path} {
    set raw ""
    for {set y [expr {$::canvas(height) - 1}]} {$y >= 0} {incr y -1} {
        append raw \x00 $::canvas($y)
    }
    set header [binary format IIccccc $::canvas(width) $::canvas(height) 8 2 0 0 0]
    set channel [open $path wb]
    puts -nonewline $channel [binary format H16 89504e470d0a1a0a]
    foreach {type data} [list IHDR $header IDAT [zlib compress $raw 9] IEND ""] {
        puts -nonewline $channel [binary format I [string length $data]]
        puts -nonewline $channel $type$data
        puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

# Macros dark, scan flops blue, port buffers orange, clock gates red, other
# cells grey, M6 straps as thin lines and pins as ticks on the die edge
proc draw_placement {path scale} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set unit  [expr {double($scale) / [$block getDbUnitsPerMicron]}]
    canvas_new [expr {int([$die dx] * $unit) + 1}] [expr {int([$die dy] * $unit) + 1}] ffffff

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            set colour 5a5a5a
        } elseif {[$inst findITerm SI] ne "NULL"} {
            set colour 3b6fd6
        } elseif {[string match ICG* $name]} {
            set colour d62d2d
        } elseif {[regexp {^(input|output)[0-9]} [$inst getName]]} {
            set colour f0932b
        } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
            continue
        } else {
            set colour a8a8a8
        }
        set box [$inst getBBox]
        canvas_box [expr {int([$box xMin] * $unit)}] [expr {int([$box yMin] * $unit)}] \
            [expr {int([$box xMax] * $unit) - 1}] [expr {int([$box yMax] * $unit) - 1}] $colour
        if {[$master isBlock]} {
            canvas_frame [expr {int([$box xMin] * $unit)}] [expr {int([$box yMin] * $unit)}] \
                [expr {int([$box xMax] * $unit) - 1}] [expr {int([$box yMax] * $unit) - 1}] 000000
        }
    }

    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
                    set y [expr {int(([$wire yMin] + [$wire yMax]) / 2 * $unit)}]
                    canvas_box [expr {int([$wire xMin] * $unit)}] $y [expr {int([$wire xMax] * $unit)}] $y c0504d
                }
            }
        }
    }

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                switch [[$box getTechLayer] getName] {
                    M4      { set colour 1a9e3f }
                    M6      { set colour 7b2fbe }
                    default { set colour 2a6fdb }
                }
                canvas_box [expr {int([$box xMin] * $unit)}] [expr {int([$box yMin] * $unit)}] \
                    [expr {int([$box xMax] * $unit)}] [expr {int([$box yMax] * $unit)}] $colour
            }
        }
    }
    canvas_frame 0 0 [expr {$::canvas(width) - 1}] [expr {$::canvas(height) - 1}] 000000
    canvas_write $path
}

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------

# Global-route cells are taken in squares of span by span. Each square is
# coloured by its fullest layer, usage over capacity: blue under 50%, green to
# 70%, yellow to 90%, orange to 100% and magenta over. The router counts the
# layers that a macro blocks as full, so squares over macros are drawn grey.
proc draw_congestion {path span pixels layers} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set columns [expr {[llength $xs] / $span}]
    set rows    [expr {[llength $ys] / $span}]
    canvas_new [expr {$columns * $pixels}] [expr {$rows * $pixels}] ffffff

    set objects {}
    foreach name $layers {
        lappend objects [[ord::get_db_tech] findLayer $name]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set centre_x [lindex $xs [expr {int(($column + 0.5) * $span)}]]
            set centre_y [lindex $ys [expr {int(($row + 0.5) * $span)}]]
            set covered 0
            foreach box $macros {
                if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
                    set covered 1
                }
            }
            if {$covered} {
                canvas_box [expr {$column * $pixels}] [expr {$row * $pixels}] \
                    [expr {($column + 1) * $pixels - 1}] [expr {($row + 1) * $pixels - 1}] 5a5a5a
                continue
            }
            set fullest 0.0
            foreach layer $objects {
                set capacity 0.0
                set usage 0.0
                for {set x [expr {$column * $span}]} {$x < ($column + 1) * $span} {incr x} {
                    for {set y [expr {$row * $span}]} {$y < ($row + 1) * $span} {incr y} {
                        set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
                        set usage    [expr {$usage + [$grid getUsage $layer $x $y]}]
                    }
                }
                if {$capacity > 0} {
                    set fullest [expr {max($fullest, $usage / $capacity)}]
                }
            }
            if {$fullest > 1.0} {
                set colour c2185b
            } elseif {$fullest > 0.9} {
                set colour f57c00
            } elseif {$fullest > 0.7} {
                set colour fbc02d
            } elseif {$fullest > 0.5} {
                set colour 7cb342
            } else {
                set colour 90caf9
            }
            canvas_box [expr {$column * $pixels}] [expr {$row * $pixels}] \
                [expr {($column + 1) * $pixels - 1}] [expr {($row + 1) * $pixels - 1}] $colour
        }
    }

    set scale_x [expr {double($pixels) / $span / ([lindex $xs 1] - [lindex $xs 0])}]
    set scale_y [expr {double($pixels) / $span / ([lindex $ys 1] - [lindex $ys 0])}]
    foreach box $macros {
        canvas_frame [expr {int([$box xMin] * $scale_x)}] [expr {int([$box yMin] * $scale_y)}] \
            [expr {int([$box xMax] * $scale_x) - 1}] [expr {int([$box yMax] * $scale_y) - 1}] 000000
    }
    canvas_write $path
}

# ----------------------------------------------------------------------------
# IR drop picture
# ----------------------------------------------------------------------------

# Cells coloured by the worse of their two rails' drops, as a share of the
# supply: blue under 0.5%, green to 1%, yellow to 1.5%, orange to 3% and
# magenta over. Partitions are grey.
proc draw_ir_drop {path scale drops supply} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set unit  [expr {double($scale) / [$block getDbUnitsPerMicron]}]
    canvas_new [expr {int([$die dx] * $unit) + 1}] [expr {int([$die dy] * $unit) + 1}] ffffff

    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set colour 5a5a5a
        } elseif {![dict exists $drops [$inst getName]]} {
            continue
        } else {
            set share [expr {100.0 * [dict get $drops [$inst getName]] / $supply}]
            if {$share > 3.0} {
                set colour c2185b
            } elseif {$share > 1.5} {
                set colour f57c00
            } elseif {$share > 1.0} {
                set colour fbc02d
            } elseif {$share > 0.5} {
                set colour 7cb342
            } else {
                set colour 90caf9
            }
        }
        canvas_box [expr {int([$box xMin] * $unit)}] [expr {int([$box yMin] * $unit)}] \
            [expr {int([$box xMax] * $unit) - 1}] [expr {int([$box yMax] * $unit) - 1}] $colour
    }
    canvas_frame 0 0 [expr {$::canvas(width) - 1}] [expr {$::canvas(height) - 1}] 000000
    canvas_write $path
}
