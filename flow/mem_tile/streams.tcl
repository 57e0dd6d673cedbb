# ============================================================================
# streams.tcl: stream registers and port buffers beside their slots
# ============================================================================

# The timing-driven placer spread the fabric registers across the whole
# width of their logic region, up to 94 um from their output pins, and the
# detailed routes of those nets ran about twice their placed length through
# the pin bands. Each fabric register is therefore placed at the edge where
# its stream leaves, in the row of its slot, beside its output buffer, so
# that the wire to the next tile is a few um long. The long wire of the hop
# moves to the input side, where it adds hold delay instead of output slew.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of a stream bit in order from the edge inward
proc row_place {cells edge x y} {
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$edge eq "west"} {
            $inst setLocation $x $y
            incr x $width
        } else {
            incr x -$width
            $inst setLocation $x $y
        }
        $inst setPlacementStatus PLACED
    }
}

# The only cell on a port's net, which must be its buffer
proc port_buffer {bterm} {
    set loads [[$bterm getNet] getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
        error "streams: [$bterm getName] has no port buffer of its own"
    }
    return $inst
}

# Buffers and inverters between a fabric register and its output buffer
proc output_chain {buffer} {
    set chain {}
    set inst $buffer
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            error "streams: [$inst getName] on the output path of [$buffer getName] is no buffer"
        }
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {[regexp {^u_fabric/fabric\\?\[[0-9]+\\?\]} [$driver getName]]} {
            return [list $driver $chain]
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "streams: no fabric register behind [$buffer getName]"
        }
        lappend chain $driver
        set inst $driver
    }
}

# The cell on a register's D input, if it drives nothing else
proc input_mux {register} {
    set net [[$register findITerm D] getNet]
    if {[llength [$net getITerms]] != 2} {
        return {}
    }
    return [list [[$net getFirstOutput] getInst]]
}

# ----------------------------------------------------------------------------
# Stream bits by slot
# ----------------------------------------------------------------------------

# Eastbound streams leave on the east edge (st_e_out) and westbound ones on
# the west edge (st_w_out). The input buffers stand at their own edge.
set buffers [dict create]
set cells   [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^st_([ew])_(in|out)\[([0-9]+)\]$} [$bterm getName] -> bound direction index]} {
        continue
    }
    set edge [expr {($bound eq "e") == ($direction eq "in") ? "west" : "east"}]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set row  [expr {([$box yCenter] - [$core yMin]) / $row_height}]
    set key  [list $edge $row]

    set buffer [port_buffer $bterm]
    dict lappend buffers $key $buffer
    if {$direction eq "out"} {
        lassign [output_chain $buffer] register chain
        dict lappend cells $key {*}$chain $register {*}[input_mux $register]
    }
}

# Port buffers first, so that they stand nearest their pins
set placed 0
dict for {key row_buffers} $buffers {
    lassign $key edge row
    set row_cells $row_buffers
    if {[dict exists $cells $key]} {
        lappend row_cells {*}[dict get $cells $key]
    }
    set x [expr {$edge eq "west" ? [$core xMin] : [$core xMax]}]
    row_place $row_cells $edge $x [expr {[$core yMin] + $row * $row_height}]
    incr placed [llength $row_cells]
}
puts "streams: $placed cells placed beside the slots of their stream bits, in [dict size $buffers] rows"
