# ============================================================================
# eco_reserve.tcl: gather base adder inputs, slack and free area
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design  $::env(ECO_DESIGN)
set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]
set micron  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Row registers and adder inputs
# ----------------------------------------------------------------------------

set read_rows  [get_pins -quiet u_row.read_row*/D]
set write_rows [get_pins -quiet u_row.write_row*/D]
if {[llength $read_rows] != 8 || [llength $write_rows] != 8} {
    error "eco_reserve: expected 8 + 8 row registers, found [llength $read_rows] + [llength $write_rows]"
}
set row_pins [concat $read_rows $write_rows]

# Byte 0 of stream s is fabric bits 256s to 256s + 7.
set byte0 {}
foreach register [get_cells -quiet u_fabric/fabric*] {
    if {[regexp {fabric\[(\d+)\]} [get_full_name $register] -> bit] && $bit % 256 < 8} {
        lappend byte0 $register
    }
}
if {[llength $byte0] != 64} {
    error "eco_reserve: expected 64 byte 0 registers, found [llength $byte0]"
}

# The address select reaches the adder through the byte 0 mux, so it is
# judged with the byte 0 input.
set select      [get_ports {cmd_rd_gather cmd_rd_addr* cmd_wr_scatter cmd_wr_addr*}]
set read_field  [get_ports cmd_rd_row*]
set write_field [get_ports cmd_wr_row*]

# ----------------------------------------------------------------------------
# Worst setup slack at the slow corner
# ----------------------------------------------------------------------------

set report [file join $reports eco_reserve_${design}.rpt]
close [open $report w]
set figures {}

proc measure {name from to} {
    global design report figures
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow]
    if {![llength $paths]} {
        error "eco_reserve: no timed path for $name"
    }
    dict set figures $name [get_property [lindex $paths 0] slack]
    puts [format "eco_reserve: %-8s %-13s %7.1f ps" $design $name [dict get $figures $name]]
    report_checks -from $from -to $to -corner slow -path_delay max \
        -fields {slew cap fanout} -digits 1 >> $report
}

measure byte0_data   $byte0       $row_pins
measure byte0_select $select      $row_pins
measure cmd_rd_row   $read_field  $read_rows
measure cmd_wr_row   $write_field $write_rows

# Every path into a row register passes the adder once it is in, so a
# startpoint outside the groups above would show here.
measure any_input    [all_inputs]                $row_pins
measure any_register [all_registers -clock_pins] $row_pins

dict set figures byte0_input [expr {min([dict get $figures byte0_data], [dict get $figures byte0_select])}]
dict set figures row_input   [expr {min([dict get $figures cmd_rd_row], [dict get $figures cmd_wr_row])}]
dict set figures all_paths   [expr {min([dict get $figures any_input], [dict get $figures any_register])}]
dict set figures tile        [sta::worst_slack -corner slow -max]

# ----------------------------------------------------------------------------
# Free area beside the row registers
# ----------------------------------------------------------------------------

# Overlap of two boxes {xlo ylo xhi yhi} in um2
proc overlap {first second} {
    lassign $first  xlo ylo xhi yhi
    lassign $second left bottom right top
    set width  [expr {min($xhi, $right) - max($xlo, $left)}]
    set height [expr {min($yhi, $top) - max($ylo, $bottom)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {$width * $height}]
}

# An odb box in um
proc box_of {rect} {
    global micron
    return [list [expr {[$rect xMin] / double($micron)}] [expr {[$rect yMin] / double($micron)}] \
                 [expr {[$rect xMax] / double($micron)}] [expr {[$rect yMax] / double($micron)}]]
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[regexp {^u_row\.(read|write)_row} [$inst getName]]} {
        lassign [box_of [$inst getBBox]] xlo ylo xhi yhi
        lappend xs $xlo $xhi
        lappend ys $ylo $yhi
    }
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# A box of 20 x 20 um on the registers, moved inside the core where it
# would cross the core edge
lassign [box_of [$block getCoreArea]] core_xlo core_ylo core_xhi core_yhi
set xlo [expr {min(max($centre_x - 10.0, $core_xlo), $core_xhi - 20.0)}]
set ylo [expr {min(max($centre_y - 10.0, $core_ylo), $core_yhi - 20.0)}]
set window [list $xlo $ylo [expr {$xlo + 20.0}] [expr {$ylo + 20.0}]]

set site_area 0.0
foreach row [$block getRows] {
    set site_area [expr {$site_area + [overlap $window [box_of [$row getBBox]]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [overlap $window [box_of [$inst getBBox]]]}]
}
dict set figures site_area $site_area
dict set figures cell_area $cell_area
dict set figures free_area [expr {$site_area - $cell_area}]

# Logic between the startpoints and the row registers. The fan-in holds the
# top cell too, which has no instance.
set registers {}
foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
}
set cone_area 0.0
foreach cell [get_fanin -to $row_pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $registers [get_full_name $cell]]} continue
    set master [$inst getMaster]
    set cone_area [expr {$cone_area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
}
dict set figures cone_area $cone_area

set density [expr {100.0 * $cell_area / $site_area}]
puts [format "eco_reserve: %-8s box %.1f %.1f %.1f %.1f um" $design {*}$window]
puts [format "eco_reserve: %-8s rows %.1f um2, cells %.1f um2, free %.1f um2, density %.0f%%" \
          $design $site_area $cell_area [dict get $figures free_area] $density]
puts [format "eco_reserve: %-8s row logic %.1f um2" $design $cone_area]

set channel [open [file join $reports eco_reserve_${design}.dict] w]
puts $channel $figures
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The base must keep 300 ps on both adder inputs, and the patched tile must
# still meet setup through them.
if {$design eq "patched"} {
    set channel [open [file join $reports eco_reserve_base.dict]]
    set base [read $channel]
    close $channel

    set lines {}
    lappend lines [format "%-14s %10s %10s" input base patched]
    foreach name {byte0_data byte0_select cmd_rd_row cmd_wr_row all_paths tile} {
        lappend lines [format "%-14s %7.1f ps %7.1f ps" $name [dict get $base $name] [dict get $figures $name]]
    }
    lappend lines [format "%-14s %6.1f um2 %6.1f um2" free_area [dict get $base free_area] [dict get $figures free_area]]
    lappend lines [format "%-14s %6.1f um2 %6.1f um2" row_logic [dict get $base cone_area] [dict get $figures cone_area]]

    set failures {}
    foreach name {byte0_input row_input} {
        if {[dict get $base $name] < 300.0} {
            lappend failures "base $name [format %.1f [dict get $base $name]] ps under 300 ps"
        }
        if {[dict get $figures $name] < 0.0} {
            lappend failures "patched $name [format %.1f [dict get $figures $name]] ps under 0 ps"
        }
    }
    foreach measured [list $base $figures] {
        set inputs [expr {min([dict get $measured byte0_input], [dict get $measured row_input])}]
        if {[dict get $measured all_paths] < $inputs} {
            lappend failures "a path into the row registers from outside the input groups"
        }
    }
    if {[dict get $base free_area] <= [dict get $figures cone_area] - [dict get $base cone_area]} {
        lappend failures "free area beside the row registers below the adder's"
    }

    set channel [open [file join $reports eco_reserve.txt] w]
    foreach line $lines {
        puts "eco_reserve: $line"
        puts $channel $line
    }
    foreach failure $failures {
        puts "eco_reserve: FAIL $failure"
        puts $channel "FAIL $failure"
    }
    if {![llength $failures]} {
        puts "eco_reserve: PASS"
        puts $channel PASS
    }
    close $channel

    if {[llength $failures]} {
        error "eco_reserve: [llength $failures] failure(s)"
    }
}
