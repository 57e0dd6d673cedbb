# ============================================================================
# flat_timing.tcl: flat timing and clock skew across the hierarchy
# ============================================================================

set home $::env(FLAT_HOME)
set step $::env(FLAT_STEP)
if {$step ni {parasitics timing skew ports}} {
    error "unknown FLAT_STEP $step"
}
file mkdir $home

# ----------------------------------------------------------------------------
# Flat parasitics
# ----------------------------------------------------------------------------

# OpenSTA reads a partition's SPEF with -path, but it never joins the two
# halves of a net that crosses a partition boundary. Only the driver's half
# is used, so every port net of a partition would lose the wire on its other
# side. The SPEFs are therefore joined here. Each boundary net becomes one
# net under its top-level name, with the partition pin as an internal node
# between the two halves.
#
# A partition's SPEF is first rewritten once into a template, with control
# characters where its copies differ: \x01 for the instance path, \x02 PORT
# \x03 for a partition pin, and \x04 NET \x05 INDEX \x03 for a node of a
# port net, which moves into the top-level net. Each copy is then a fast
# substitution of the template.

namespace eval stitch {
    variable names      {}
    variable instance   {}
    variable ports      {}
    variable port_nets  {}
    variable moved      {}
    variable junctions  {}
    variable capacitance_scale 1.0
    variable resistance_scale  1.0
}

proc stitch::unit_scale {value unit} {
    set factor [dict get {FF 1e-3 PF 1.0 OHM 1.0 KOHM 1e3} [string toupper $unit]]
    return [expr {$value * $factor}]
}

proc stitch::fields {line} {
    if {[string first "  " $line] < 0 && [string first "\t" $line] < 0} {
        return [split [string trim $line]]
    }
    return [regexp -all -inline {\S+} $line]
}

# Name map, units and port connections. In the top, a partition pin is
# known by its cell name.
proc stitch::scan {file partition_cells} {
    set channel [open $file]
    set names {}
    set design ""
    set flow ""
    set capacitance ""
    set resistance ""
    set ports {}
    set pins {}
    set net ""
    set in_map 0
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*D_NET *} {
                set in_map 0
                set net [lindex [fields $line] 1]
            }
            {\*P *} {
                dict lappend ports $net [lindex [fields $line] 1]
            }
            {\*I *} {
                set words [fields $line]
                set at [lsearch -exact $words *D]
                if {$at >= 0 && [lindex $words $at+1] in $partition_cells} {
                    dict lappend pins $net [list [lindex $words 1] [lindex $words $at+1]]
                }
            }
            {\*NAME_MAP*} {
                set in_map 1
            }
            {\*DESIGN *} {
                set design [string trim [lindex [fields $line] 1] \"]
            }
            {\*DESIGN_FLOW *} {
                set flow [string trim $line]
            }
            {\*C_UNIT *} {
                lassign [fields $line] - value unit
                set capacitance [unit_scale $value $unit]
            }
            {\*R_UNIT *} {
                lassign [fields $line] - value unit
                set resistance [unit_scale $value $unit]
            }
            {\*DIVIDER *} {
                if {[lindex [fields $line] 1] ne "/"} {
                    error "$file: divider is not /"
                }
            }
            {\*DELIMITER *} {
                if {[lindex [fields $line] 1] ne ":"} {
                    error "$file: delimiter is not :"
                }
            }
            {\*[0-9]*} {
                if {$in_map} {
                    set words [fields $line]
                    dict set names [lindex $words 0] [lindex $words 1]
                }
            }
        }
    }
    close $channel
    if {$design eq "" || $capacitance eq "" || $resistance eq ""} {
        error "$file: no SPEF header"
    }
    return [dict create names $names design $design flow $flow \
                capacitance $capacitance resistance $resistance ports $ports pins $pins]
}

# A name with its name-map index replaced
proc stitch::resolve {token} {
    variable names
    if {[string index $token 0] ne "*"} {
        return $token
    }
    set colon [string first : $token]
    if {$colon < 0} {
        return [dict get $names $token]
    }
    return [dict get $names [string range $token 0 $colon-1]][string range $token $colon end]
}

# A partition name under the instance path. A divider inside a partition's
# own name (an escaped Verilog name such as u_fetch.u_queue/net534) must be
# escaped once it sits below the instance, or the name is looked up as a
# deeper hierarchy.
proc stitch::inside {name} {
    variable instance
    return $instance/[string map {/ \\/} [string map {\\/ /} $name]]
}

# A node of the flat net. In the top, a partition pin becomes its junction.
# In a partition template, ports and nodes of port nets become markers.
proc stitch::node {token} {
    variable instance
    variable ports
    variable port_nets
    variable junctions
    set token [resolve $token]
    if {$instance eq ""} {
        if {[dict exists $junctions $token]} {
            return [dict get $junctions $token]
        }
        return $token
    }
    if {[dict exists $ports $token]} {
        return \x02$token\x03
    }
    set colon [string last : $token]
    if {$colon > 0} {
        set index [string range $token $colon+1 end]
        set net   [string range $token 0 $colon-1]
        if {[string is digit -strict $index] && [dict exists $port_nets $net]} {
            if {$index >= 1000000} {
                error "node $token: index too large to move into a top-level net"
            }
            return \x04$net\x05$index\x03
        }
    }
    return [inside $token]
}

# One net, from its *D_NET line to *END: {name total connections grounds couplings resistors}
proc stitch::parse {lines} {
    variable capacitance_scale
    variable resistance_scale
    variable instance
    variable junctions
    set words [fields [lindex $lines 0]]
    set name [resolve [lindex $words 1]]
    set total [expr {[lindex $words 2] * $capacitance_scale}]
    set connections {}
    set grounds {}
    set couplings {}
    set resistors {}
    set section ""
    foreach line [lrange $lines 1 end] {
        set words [fields $line]
        switch -- [lindex $words 0] {
            *CONN - *CAP - *RES {
                set section [lindex $words 0]
                continue
            }
            *END - "" {
                continue
            }
            *P - *I {
                # Partition ports, and partition pins in the top, are
                # internal nodes now.
                set pin [resolve [lindex $words 1]]
                if {$instance eq ""} {
                    if {![dict exists $junctions $pin]} {
                        lappend connections [join [lreplace $words 1 1 $pin]]
                    }
                } elseif {[lindex $words 0] eq "*I"} {
                    lappend connections [join [lreplace $words 1 1 [inside $pin]]]
                }
                continue
            }
        }
        switch -- $section {
            *CAP {
                if {[llength $words] == 3} {
                    lappend grounds [node [lindex $words 1]] \
                        [expr {[lindex $words 2] * $capacitance_scale}]
                } else {
                    lappend couplings [list [node [lindex $words 1]] [node [lindex $words 2]] \
                                           [expr {[lindex $words 3] * $capacitance_scale}]]
                }
            }
            *RES {
                lappend resistors [list [node [lindex $words 1]] [node [lindex $words 2]] \
                                       [expr {[lindex $words 3] * $resistance_scale}]]
            }
            default {
                error "SPEF line not understood: $line"
            }
        }
    }
    return [list $name $total $connections $grounds $couplings $resistors]
}

proc stitch::write_net {channel name total connections grounds couplings resistors} {
    puts $channel "*D_NET $name $total"
    puts $channel "*CONN"
    foreach connection $connections {
        puts $channel $connection
    }
    puts $channel "*CAP"
    set count 0
    foreach {node value} $grounds {
        puts $channel "[incr count] $node $value"
    }
    foreach coupling $couplings {
        puts $channel "[incr count] [join $coupling]"
    }
    puts $channel "*RES"
    set count 0
    foreach resistor $resistors {
        puts $channel "[incr count] [join $resistor]"
    }
    puts $channel "*END\n"
}

# The next *D_NET of an open SPEF, as a list of its lines; empty at the end
proc stitch::next_net {channel} {
    set lines {}
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set lines [list $line]
        } elseif {[llength $lines]} {
            lappend lines $line
            if {[string match {\*END*} $line]} {
                return $lines
            }
        }
    }
    return {}
}

# A template line made into one copy's line
proc stitch::copy {line} {
    variable instance
    variable moved
    variable junctions
    set line [string map [list \x01 $instance] $line]
    while {[regexp -indices {\x02([^\x03]*)\x03} $line whole port]} {
        set port [string range $line {*}$port]
        set line [string replace $line {*}$whole [dict get $junctions $instance:$port]]
    }
    while {[regexp -indices {\x04([^\x05]*)\x05([0-9]+)\x03} $line whole net index]} {
        lassign [dict get $moved [string range $line {*}$net]] flat offset
        set line [string replace $line {*}$whole $flat:[expr {[string range $line {*}$index] + $offset}]]
    }
    return $line
}

proc stitch::join_spefs {top_file partition_files output} {
    variable names
    variable instance
    variable ports
    variable port_nets
    variable moved
    variable junctions
    variable capacitance_scale
    variable resistance_scale

    # Partition designs and the top's pins on them
    set partitions {}
    foreach file $partition_files {
        set scan [scan $file {}]
        dict set scan file $file
        dict set partitions [dict get $scan design] $scan
    }
    set top [scan $top_file [dict keys $partitions]]
    set flows [list [dict get $top flow]]
    dict for {design scan} $partitions {
        lappend flows [dict get $scan flow]
    }
    if {[llength [lsort -unique $flows]] != 1} {
        error "SPEF design flows differ: [lsort -unique $flows]"
    }

    # Each partition pin on a top-level net becomes a junction node of that
    # net. Each partition half of the net moves in with an index offset of a
    # million.
    set names [dict get $top names]
    set instances {}
    set merged {}
    set shares {}
    set serial 999000000
    dict for {net pins} [dict get $top pins] {
        set flat [resolve $net]
        dict set merged $flat {}
        dict set shares $flat 0
        foreach pair $pins {
            lassign $pair pin design
            set pin [resolve $pin]
            dict set junctions $pin $flat:[incr serial]
            dict set instances [lindex [split $pin :] 0] $design
        }
    }
    dict for {design scan} $partitions {
        if {$design ni [dict values $instances]} {
            error "$top_file: no instance of $design"
        }
    }

    set channel [open $output w]
    puts $channel "*SPEF \"ieee 1481-1999\""
    puts $channel "*DESIGN \"[dict get $top design]\""
    puts $channel "*DATE \"\""
    puts $channel "*VENDOR \"\""
    puts $channel "*PROGRAM \"flat_timing.tcl\""
    puts $channel "*VERSION \"1\""
    puts $channel [dict get $top flow]
    puts $channel "*DIVIDER /"
    puts $channel "*DELIMITER :"
    puts $channel "*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS"
    puts $channel "*C_UNIT 1 PF"
    puts $channel "*R_UNIT 1 OHM"
    puts $channel "*L_UNIT 1 HENRY\n"

    # Top nets
    set instance {}
    set capacitance_scale [dict get $top capacitance]
    set resistance_scale  [dict get $top resistance]
    set nets 0
    set input [open $top_file]
    while {[llength [set lines [next_net $input]]]} {
        set parts [parse $lines]
        incr nets
        if {[dict exists $merged [lindex $parts 0]]} {
            dict set merged [lindex $parts 0] [lrange $parts 1 end]
        } else {
            write_net $channel {*}$parts
        }
    }
    close $input
    puts "parasitics: [dict get $top design] $nets nets, [dict size $merged] across a partition pin"

    # Partition templates. A port net's *D_NET line carries \x06 and its
    # name.
    dict for {design scan} $partitions {
        set names [dict get $scan names]
        set capacitance_scale [dict get $scan capacitance]
        set resistance_scale  [dict get $scan resistance]
        set instance \x01
        set ports {}
        set port_nets {}
        dict for {net net_ports} [dict get $scan ports] {
            dict set port_nets [resolve $net] [lmap port $net_ports {resolve $port}]
            foreach port $net_ports {
                dict set ports [resolve $port] 1
            }
        }
        set template $output.$design
        set copy [open $template w]
        set input [open [dict get $scan file]]
        set nets 0
        while {[llength [set lines [next_net $input]]]} {
            set parts [parse $lines]
            set name [lindex $parts 0]
            lset parts 0 [expr {[dict exists $port_nets $name] ? "\x06$name" : [inside $name]}]
            write_net $copy {*}$parts
            incr nets
        }
        close $input
        close $copy
        dict set partitions $design template $template
        dict set partitions $design port_nets $port_nets
        puts "parasitics: $design $nets nets"
    }

    # Partition copies
    dict for {instance design} $instances {
        set scan [dict get $partitions $design]
        set moved {}
        dict for {net net_ports} [dict get $scan port_nets] {
            set junction [lsearch -inline -glob [lmap port $net_ports {
                expr {[dict exists $junctions $instance:$port] ? [dict get $junctions $instance:$port] : ""}
            }] ?*]
            if {$junction ne ""} {
                set flat [string range $junction 0 [string last : $junction]-1]
                dict incr shares $flat
                dict set moved $net [list $flat [expr {[dict get $shares $flat] * 1000000}]]
            } else {
                set flat [inside $net]
                dict set moved $net [list $flat 0]
            }
            foreach port $net_ports {
                if {![dict exists $junctions $instance:$port]} {
                    dict set junctions $instance:$port $flat:[incr serial]
                }
            }
        }
        set input [open [dict get $scan template]]
        while {[llength [set lines [next_net $input]]]} {
            set header [lindex $lines 0]
            if {[string first \x06 $header] < 0} {
                foreach line $lines {
                    if {[string first \x02 $line] >= 0 || [string first \x04 $line] >= 0} {
                        puts $channel [copy $line]
                    } else {
                        puts $channel [string map [list \x01 $instance] $line]
                    }
                }
                continue
            }

            # A port net joins its top-level net
            regexp {\x06(\S+) (\S+)} $header -> net total
            set flat [lindex [dict get $moved $net] 0]
            set connections {}
            set grounds {}
            set couplings {}
            set resistors {}
            set section ""
            foreach line [lrange $lines 1 end] {
                set words [split [copy $line]]
                switch -- [lindex $words 0] {
                    *CONN - *CAP - *RES {
                        set section [lindex $words 0]
                    }
                    *I {
                        lappend connections [join $words]
                    }
                    *END - "" {
                    }
                    default {
                        switch -- $section {
                            *CAP {
                                if {[llength $words] == 3} {
                                    lappend grounds {*}[lrange $words 1 2]
                                } else {
                                    lappend couplings [lrange $words 1 3]
                                }
                            }
                            *RES {
                                lappend resistors [lrange $words 1 3]
                            }
                        }
                    }
                }
            }
            if {![dict exists $merged $flat]} {
                write_net $channel $flat $total $connections $grounds $couplings $resistors
                continue
            }
            lassign [dict get $merged $flat] top_total top_connections top_grounds top_couplings top_resistors
            dict set merged $flat [list [expr {$top_total + $total}] \
                                       [concat $top_connections $connections] \
                                       [concat $top_grounds $grounds] \
                                       [concat $top_couplings $couplings] \
                                       [concat $top_resistors $resistors]]
        }
        close $input
        puts "parasitics: $instance ($design) copied"
    }
    dict for {design scan} $partitions {
        file delete [dict get $scan template]
    }

    # Boundary nets, with the ground capacitance of each junction summed
    dict for {name parts} $merged {
        lassign $parts total connections grounds couplings resistors
        set summed {}
        foreach {node value} $grounds {
            dict set summed $node [expr {[dict exists $summed $node] ? [dict get $summed $node] + $value : $value}]
        }
        write_net $channel $name $total $connections $summed $couplings $resistors
    }
    close $channel
}

if {$step eq "parasitics"} {
    set output $::env(FLAT_PARASITICS)
    foreach file [concat $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEFS)] {
        if {![file readable $file]} {
            error "no parasitics $file"
        }
    }
    stitch::join_spefs $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEFS) $output.partial
    file rename -force $output.partial $output
    puts "parasitics: $output"
    exit 0
}

source flow/common/verdict.tcl
set started [clock seconds]

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# The standard cells come first, so that the session's units are theirs (ps
# and fF, as in the SDCs). The SRAM views have a typical corner only, which
# serves both corners.
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF}} {
    error "unknown FLAT_CORNER $corner"
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
    SIMPLE_%s_%s_nldm_211120.lib.gz
}
foreach flavor {LVT RVT SLVT} {
    foreach family $families {
        read_liberty $library_dir/asap7sc7p5t_[format $family $flavor $corner]
    }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session's time unit is not 1 ps"
}
set srams {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach sram $srams {
    read_liberty $library_dir/$sram.lib
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design mem_slice

# Partitions, linked to their netlists rather than left as black boxes
set partitions {}
foreach design {mem_tile mem_seq} {
    set cells [get_cells -quiet -filter "ref_name == $design" *]
    if {![llength $cells]} {
        error "no instance of $design in mem_slice"
    }
    foreach cell $cells {
        if {![get_property $cell is_hierarchical]} {
            error "[get_full_name $cell] is not linked to a netlist of $design"
        }
        lappend partitions [get_full_name $cell]
    }
}
puts "flat: partitions [lsort $partitions]"

set parasitics $::env(FLAT_PARASITICS)
read_spef $parasitics
puts "flat: design and parasitics read after [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets of the SDC count from the mean clock arrival, which needs
# the parasitics. Its set_load comes after them, so the SPEF is read again.
# Every warning of the SDC fails the check.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
    foreach sdc $::env(FLAT_SDC) {
        read_sdc $sdc
    }
} message]
set sdc_output [sta::redirect_string_end]
puts -nonewline $sdc_output
if {$failed} {
    error "SDC: $message"
}
set_propagated_clock [all_clocks]
read_spef $parasitics
puts "flat: constraints read after [expr {[clock seconds] - $started}] s"
verdict sdc [regexp {Warning|Error} $sdc_output] \
    "[llength $::env(FLAT_SDC)] files, [llength [regexp -all -inline {Warning|Error} $sdc_output]] warnings or errors"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver whose net reaches no load needs no parasitics. Clock tree dummy
# loads, unused SRAM outputs and ignored address bits are of this kind.
proc pin_loads {pin} {
    set vertex [lindex [$pin vertices] end]
    set edges [$vertex out_edge_iterator]
    set loads 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    return $loads
}

set annotation [file join $home annotation_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set section ""
set unloaded 0
set missing {}
while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
        set section [expr {$partially eq "" ? "none" : "part"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "part"} {
        lappend missing $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq "" || [pin_loads $pin]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
close $channel
set detail "[llength $missing] drivers with loads not fully annotated, $unloaded without loads left out"
if {[llength $missing]} {
    append detail " ([join [lrange $missing 0 4] {, }])"
}
verdict parasitics [llength $missing] $detail

# The arrival in ps of the path from one edge of a clock at a pin, taken
# from the pin's transition that this edge reaches; empty if none does.
proc clock_arrival {pin clock edge min_max} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] end] $transition $min_max]
        if {$path ne "NULL" && [string first " $clock $mark (clock prop)" [$path tag]] >= 0} {
            return [get_property $path arrival]
        }
    }
    return ""
}

# The top-level instance that holds a pin, or top
proc owner {name} {
    global partitions
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $partitions} {
        return [string range $name 0 $slash-1]
    }
    return top
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

if {$step eq "timing"} {
    set mode $::env(FLAT_MODE)
    set report [file join $home timing_${mode}_$corner.rpt]

    set figures {}
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {$worst > 1e20} {
            error "no $check check in mode $mode"
        }
        dict set figures $check [list $worst $total]
    }
    set summary [format "flat timing: %-5s %s  setup WNS %8.1f ps TNS %10.1f ps  hold WNS %8.1f ps TNS %10.1f ps" \
                     $mode $corner {*}[dict get $figures setup] {*}[dict get $figures hold]]

    set channel [open $report w]
    puts $channel $summary
    puts $channel "netlists:    $::env(FLAT_NETLISTS)"
    puts $channel "parasitics:  $parasitics"
    puts $channel "constraints: $::env(FLAT_SDC)\n"
    close $channel
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    check_setup -verbose >> $report

    puts $summary
    puts "flat: timed and reported after [expr {[clock seconds] - $started}] s"

    # Crossings each way between clk and ctl_clk
    # Their slack bounds the offset between the two clocks' edges at the
    # pins that the slice tolerates, since the chip's trees set that offset.
    if {$mode eq "func"} {
        foreach {launch capture} {clk ctl_clk ctl_clk clk} {
            set line [format "crossing: %-5s %s  %-7s to %-7s" $mode $corner $launch $capture]
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                               -path_delay $side -group_path_count 1]
                if {[llength $paths] == 0} {
                    error "no $check path from $launch to $capture"
                }
                append line [format "  %s %8.1f ps" $check [get_property [lindex $paths 0] slack]]
            }
            puts $line
        }
    }
    foreach check {setup hold} {
        lassign [dict get $figures $check] worst total
        verdict $check-$mode-$corner [expr {$worst < 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
    }

    # The SRAM views are typical only, and sign-off asks for 10% each way on
    # them. Whether the SDC gives them that is measured on one instance of
    # each: its clock-to-output delay as timed, against the underated delay
    # of the same arc in the timing graph.
    foreach sram $srams {
        set measured ""
        foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $sram" *] {
            set clock_pin ""
            set output_pin ""
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property $pin is_clock] && $clock_pin eq ""} {
                    set clock_pin $pin
                }
                if {[get_property $pin direction] eq "output" && $output_pin eq "" && [pin_loads $pin]} {
                    set output_pin $pin
                }
            }
            if {$clock_pin eq "" || $output_pin eq ""} {
                continue
            }
            set arc [get_timing_edges -from $clock_pin -to $output_pin]
            set ratios {}
            foreach side {min max} {
                set start [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] end] rise $side]
                set end   [sta::vertex_worst_arrival_path_rf [lindex [$output_pin vertices] end] rise $side]
                if {$arc eq "" || $start eq "NULL" || $end eq "NULL"} {
                    break
                }
                set timed [expr {[get_property $end arrival] - [get_property $start arrival]}]
                dict set ratios $side [expr {$timed / [get_property $arc delay_${side}_rise]}]
            }
            if {[dict size $ratios] == 2} {
                set measured [format "%s %s to %s: early %.3f, late %.3f of the underated delay (0.90 and 1.10 wanted)" \
                                  [get_full_name $instance] [get_name $clock_pin] [get_name $output_pin] \
                                  [dict get $ratios min] [dict get $ratios max]]
                break
            }
        }
        if {$measured eq ""} {
            verdict sram-derate-$sram 1 "no instance with a rising clock and a timed output in mode $mode"
            continue
        }
        verdict sram-derate-$sram [expr {[dict get $ratios min] > 0.905 || [dict get $ratios max] < 1.095}] $measured
    }

    finish_checks "flat timing checks, $mode at $corner"
}

# ----------------------------------------------------------------------------
# Clock arrival and skew
# ----------------------------------------------------------------------------

# Each register's insertion delay is the mean of its early and late clock
# arrival, which takes out the SDC's symmetric OCV derate. The late minus
# early spread is reported beside it.
if {$step eq "skew"} {
    set skew_limit 100.0
    set report [file join $home skew_$corner.rpt]
    set channel [open $report w]
    sta::find_timing

    foreach clock {clk ctl_clk} {
        set period [get_property [get_clocks $clock] period]
        set arrivals {}
        set spread {}
        foreach edge {rise fall} {
            foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
                set early [clock_arrival $pin $clock $edge min]
                set late  [clock_arrival $pin $clock $edge max]
                if {$early eq "" || $late eq ""} {
                    error "no $edge arrival of $clock at [get_full_name $pin]"
                }
                set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
                set name [get_full_name $pin]
                dict lappend arrivals [owner $name] [expr {($early + $late) / 2.0 - $offset}]
                dict lappend spread [owner $name] [expr {$early - $offset}] [expr {$late - $offset}]
            }
        }
        if {![dict size $arrivals]} {
            error "no register clocked by $clock"
        }

        # Macro clock pins, by their Liberty clock flag
        set macros {}
        foreach sram $srams {
            foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $sram" *] {
                foreach pin [get_pins -of_objects $instance] {
                    if {![get_property $pin is_clock]} {
                        continue
                    }
                    set early [clock_arrival $pin $clock rise min]
                    set late  [clock_arrival $pin $clock rise max]
                    if {$early ne "" && $late ne ""} {
                        dict lappend macros [owner [get_full_name $pin]] [expr {($early + $late) / 2.0}]
                    }
                }
            }
        }

        set lines [list "$clock at $corner: insertion delay from the $clock port (ps), mean of early and late arrival" \
                       [format "%-22s %8s %8s %8s %8s %8s" group pins min mean max skew]]
        set all {}
        foreach {kind table} [list registers $arrivals "macro clock pins" $macros] {
            foreach group [lsort [dict keys $table]] {
                set values [dict get $table $group]
                if {$kind eq "registers"} {
                    lappend all {*}$values
                }
                set low  [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                lappend lines [format "%-22s %8d %8.1f %8.1f %8.1f %8.1f" \
                                   [expr {$kind eq "registers" ? $group : "$group macros"}] \
                                   [llength $values] $low $mean $high [expr {$high - $low}]]
            }
        }
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        lappend lines [format "%-22s %8d %8.1f %8.1f %8.1f %8.1f" "all registers" \
                           [llength $all] $low $mean $high [expr {$high - $low}]]
        set extremes [concat {*}[dict values $spread]]
        lappend lines [format "late minus early over all registers: %.1f ps" \
                           [expr {[tcl::mathfunc::max {*}$extremes] - [tcl::mathfunc::min {*}$extremes]}]]
        foreach line $lines {
            puts $line
            puts $channel $line
        }
        puts $channel ""
        puts ""

        set skew [expr {$high - $low}]
        set summary [format "skew: %-7s %s  registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps" \
                         $clock $corner [llength $all] $low $mean $high $skew]
        puts $summary
        puts $channel $summary
        if {$clock eq "clk"} {
            verdict core-skew-$corner [expr {$skew > $skew_limit}] \
                [format "%.1f ps over %d registers (at most %.0f ps)" $skew [llength $all] $skew_limit]
        }
    }
    close $channel
    puts "flat: skew measured after [expr {[clock seconds] - $started}] s"
    finish_checks "clock skew checks at $corner"
}

# ----------------------------------------------------------------------------
# Stream input slack by port
# ----------------------------------------------------------------------------

# The worst hold and setup slack of the paths from each stream input port,
# one line a port, for the top's stream input delay swaps
if {$step eq "ports"} {
    set mode $::env(FLAT_MODE)
    set table [file join $home ports_${mode}_$corner.txt]
    set ports [get_ports {st_e_in[*] st_w_in[*]}]
    set worst {}
    # Each stream input reaches its own fabric register and, for setup, the
    # tap's write register, which all streams of a tile share
    foreach {side count} {min 1 max 16} {
        set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 100000 \
                       -endpoint_path_count $count -unique_paths_to_endpoint]
        foreach path $paths {
            set key [list [get_full_name [get_property $path startpoint]] $side]
            set slack [get_property $path slack]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
    set channel [open $table.partial w]
    puts $channel "# port hold_ps setup_ps ($mode at $corner)"
    set missing 0
    foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
        if {![dict exists $worst [list $port min]] || ![dict exists $worst [list $port max]]} {
            incr missing
            continue
        }
        puts $channel [format "%s %.1f %.1f" $port [dict get $worst [list $port min]] [dict get $worst [list $port max]]]
    }
    close $channel
    file rename -force $table.partial $table
    verdict ports-$mode-$corner [expr {$missing > 0}] \
        "[llength $ports] stream inputs, $missing without a timed path, table $table"
    finish_checks "stream input slack, $mode at $corner"
}
