# ============================================================================
# eco_logic.tcl: logic cones for functional ECOs
# ============================================================================

# A functional ECO replaces the input cone of a few register pins (D, or an
# enable of a clock gate) by the cone of the same pins in the patched RTL's
# netlist. A cone ends at registers, macros, clock gates and ports. Buffers
# and inverters right after such an end are not part of it: the signal there
# is named by its source pin and its polarity, so that each netlist can carry
# it on nets of its own.

proc eco_is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc eco_inverts {inst} {
    string match INV* [[$inst getMaster] getName]
}

# Registers, latches and clock gates all have a CLK pin
proc eco_is_source {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The source of a net through buffers and inverters: {kind name polarity},
# where kind is pin (a register, macro or gate output), port or none
proc eco_trace {net} {
    set polarity 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName] $polarity]
                }
            }
            return [list none [$net getName] $polarity]
        }
        set inst [$driver getInst]
        if {![eco_is_buffer $inst]} {
            return [list pin [eco_pin_name $driver] $polarity]
        }
        if {[eco_inverts $inst]} {
            set polarity [expr {1 - $polarity}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc eco_signal_ends {signal} {
    lassign $signal kind name
    if {$kind ne "pin"} {
        return 1
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    return [eco_is_source $inst]
}

# ----------------------------------------------------------------------------
# Cone of a set of pins
# ----------------------------------------------------------------------------

# Returns {cells signals}: the cone's cells, and a dict from each net that
# enters the cone from outside to its signal {kind name polarity}
proc eco_cone {pins} {
    set cells   {}
    set signals {}
    set nets    {}
    foreach iterm $pins {
        lappend nets [$iterm getNet]
    }
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set signal [eco_trace $net]
        set driver [eco_driver $net]
        if {[eco_signal_ends $signal] ||
            ($driver ne "NULL" && [eco_is_source [$driver getInst]])} {
            dict set signals [$net getName] $signal
            continue
        }
        set inst [$driver getInst]
        dict set cells [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [list $cells $signals]
}

# The part of a cone that feeds nothing else. A cell stays while any load of
# its output lies outside that part, and so does every cell before it.
proc eco_exclusive {cells pins} {
    set inside {}
    foreach iterm $pins {
        dict set inside [eco_pin_name $iterm] 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                set shared [llength [$net getBTerms]]
                foreach load [eco_loads $net] {
                    if {![dict exists $cells [[$load getInst] getName]] &&
                        ![dict exists $inside [eco_pin_name $load]]} {
                        set shared 1
                    }
                }
                if {$shared} {
                    dict unset cells $name
                    set changed 1
                    break
                }
            }
        }
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Nets that carry a signal
# ----------------------------------------------------------------------------

# Every net reached from a signal's source through buffers and inverters,
# as a dict from net to polarity
proc eco_carriers {signal} {
    lassign $signal kind name
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet]
    }
    set carriers [dict create $net 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net polarity]
        foreach load [eco_loads $net] {
            set inst [$load getInst]
            if {![eco_is_buffer $inst]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $carriers $output]} {
                continue
            }
            set next [expr {[eco_inverts $inst] ? 1 - $polarity : $polarity}]
            dict set carriers $output $next
            lappend queue $output $next
        }
    }
    return $carriers
}

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------

# One line a cell ({cell NAME MASTER {PIN NET ...}}), a signal
# ({signal NET KIND NAME POLARITY}) or a cone pin
# ({pin INSTANCE PIN NET MASTER}).
proc eco_write_cone {file_name pins} {
    lassign [eco_cone $pins] cells signals
    set file [open $file_name w]
    dict for {name inst} $cells {
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                lappend connections [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            }
        }
        puts $file [list cell $name [[$inst getMaster] getName] $connections]
    }
    dict for {net signal} $signals {
        puts $file [list signal $net {*}$signal]
    }
    foreach iterm $pins {
        set inst [$iterm getInst]
        puts $file [list pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] \
                      [[$inst getMaster] getName]]
    }
    close $file
    puts "eco cone: [dict size $cells] cells, [dict size $signals] signals, [llength $pins] pins"
}

proc eco_read_cone {file_name} {
    set cone [dict create cell {} signal {} pin {}]
    set file [open $file_name]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} {
            dict lappend cone [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $cone
}

# Register pins matched by instance name patterns, each {PATTERN PIN}. The
# database escapes the brackets of bus bits, and the patterns do not.
proc eco_find_pins {patterns} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach entry $patterns {
            lassign $entry pattern pin
            if {[string match $pattern $name]} {
                lappend pins [$inst findITerm $pin]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Swap of a cone
# ----------------------------------------------------------------------------

proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] {eco_pin_name $iterm}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Connections of every net, to find the nets that an ECO changed
proc eco_snapshot {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [eco_net_pins $net]
        }
    }
    return $nets
}

proc eco_locations {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# The net of the database that carries a signal of the patched netlist. The
# nets that fed the old cone come first, then any other buffered copy of the
# same polarity, then an inverter on a copy of the other one. Among equals,
# the copy driven nearest to the cone's registers is taken.
proc eco_signal_net {signal old_signals prefix target} {
    lassign $signal kind name polarity
    lassign $target tx ty
    set same  {}
    set other {}
    dict for {net found} [eco_carriers $signal] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set rank [expr {[dict exists $old_signals [$net getName]] ? 0 : 1}]
        set distance 0
        set driver [eco_driver $net]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        }
        set entry [list $rank $distance [$net getName] $net]
        if {$found == $polarity} {
            lappend same $entry
        } else {
            lappend other $entry
        }
    }
    if {[llength $same]} {
        return [lindex [lsort -index 0 -integer [lsort -index 1 -integer $same]] 0 end]
    }
    if {![llength $other]} {
        utl::error FLW 932 "eco: no net carries $name"
    }
    set source [lindex [lsort -index 0 -integer [lsort -index 1 -integer $other]] 0 end]
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] ${prefix}inverter_$count]
    set net [odb::dbNet_create $block ${prefix}inverted_$count]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $net
    lappend ::eco_inverters $inverter
    return $net
}

# Removes the old cone of the pins, builds the patched one from the cone file
# and returns the new cells. Buffers and inverters that fed only the old cone
# go too.
set ::eco_inverters {}
proc eco_swap {cone pins prefix} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    lassign [eco_cone $pins] old_cells old_signals
    set removed [eco_exclusive $old_cells $pins]
    puts "eco: old cone of [llength $pins] pins has [dict size $old_cells] cells,\
          [dict size $removed] of them feed nothing else"

    # Signals of the patched cone on nets of the database
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set target [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
    set nets {}
    foreach entry [dict get $cone signal] {
        lassign $entry name kind source polarity
        dict set nets $name [eco_signal_net [list $kind $source $polarity] $old_signals $prefix $target]
    }
    set reused [llength [lmap net [dict values $nets] {expr {[dict exists $old_signals [$net getName]] ? 1 : [continue]}}]]
    puts "eco: [dict size $nets] signals, $reused on nets that fed the old cone, [llength $::eco_inverters] through a new inverter"

    # Old cone
    set emptied {}
    dict for {name inst} $removed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set emptied [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} {
            dict set emptied [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
        }
    }

    # Patched cone
    set created {}
    set count 0
    foreach entry [dict get $cone cell] {
        lassign $entry name master_name connections
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 933 "eco: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}cell_$count]
        incr count
        foreach {pin net_name} $connections {
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block ${prefix}net_[dict size $nets]]
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        lappend created $inst
    }
    foreach entry [dict get $cone pin] {
        lassign $entry inst_name pin net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![dict exists $nets $net_name]} {
            utl::error FLW 934 "eco: pin $inst_name/$pin or its net $net_name is missing"
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }

    # Nets left without loads, and the buffers that drove only them
    set dead 0
    set queue [concat [dict keys $emptied] [dict keys $old_signals]]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [eco_loads $net]]} {
            continue
        }

        # An input port that nothing reads any more keeps its net, since a
        # port without a net stops the router. The route script takes the
        # net's wire off.
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                puts "eco: port [$bterm getName] is no longer read"
            }
            continue
        }
        set driver [eco_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {![eco_is_buffer $inst]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr dead
            if {$input ne "NULL"} {
                lappend queue [$input getName]
            }
        }
        odb::dbNet_destroy $net
    }
    set created [concat $created $::eco_inverters]
    puts "eco: [dict size $removed] cells of the old cone and $dead buffers removed, [llength $created] cells added"
    return $created
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_legalize.tcl]

# Each new cell starts at the mean place of the cells on its nets, repeated
# so that chains of new cells settle between their ends, and is then
# legalized with every other cell locked. Nets of more than 30 pins, such as
# clocks and scan enables, say little about where a cell belongs. Cells
# named in held keep the place given them and are only legalized.
proc eco_place {cells {held {}}} {
    set new {}
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            if {[dict exists $held [$inst getName]]} {
                continue
            }
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || ($round == 0 && [dict exists $new [$peer getName]])} {
                        continue
                    }
                    lassign [$peer getLocation] px py
                    set x [expr {$x + $px}]
                    set y [expr {$y + $py}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
            }
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
    eco_legalize $new
}

# Nets whose pins changed, or that touch a new or moved cell, unless one pin
# is all that they have left
proc eco_changed_nets {before_nets before_places} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before_places $name] ||
            [dict get $before_places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            dict set moved $name 1
        }
    }
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {$touched && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend changed $name
        }
    }
    return [list $changed [dict keys $moved]]
}

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# Only new cells may change, and only in size, for setup. Hold buffers may
# go on the nets that new cells drive and on nothing else, because no size of
# a gate gives the delay that a path between the two clock trees lacks.
# Returns the new cells with the hold buffers added.
proc eco_repair {cells setup_margin hold_margin} {
    set block [ord::get_db_block]
    set names [lmap inst $cells {$inst getName}]
    set driven {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend driven [[$iterm getNet] getName]
            }
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $names]
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_pin_swap -skip_buffer_removal -skip_last_gasp
    unset_dont_touch [get_cells *]

    # Hold repair needs the loads free, so it is held to the new nets instead
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $driven]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
      -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp
    unset_dont_touch [get_nets *]

    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    puts "eco repair: [llength $added] hold buffers"
    return [concat $cells $added]
}
