# ============================================================================
# post_cts.tcl: macro clocks, SDC read again on the built tree, repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own, a copy of the leaf buffer nearest its
# clock pins and fed from the same net, so that it is clocked with its flops.
# Only leaves of the macro's own clock net qualify. A leaf behind a clock gate
# would clock the SRAM only while that gate is open.
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                lappend found $inst
                break
            }
        }
        lappend found {*}[leaf_buffers $output]
    }
    return $found
}

set macro_pins {}
foreach iterm $::macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}

set count 0
dict for {macro pins} $macro_pins {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }

    set nearest ""
    set best ""
    foreach leaf [leaf_buffers [$block findNet [dict get $::macro_clock_nets $macro]]] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf buffer found for the clock pins of $macro"
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer$count]
    set net [odb::dbNet_create $block macro_clock$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: $macro clocked by [$buffer getName], beside [$nearest getName]"
    incr count
}

# ----------------------------------------------------------------------------
# Registers on inner nets of the tree
# ----------------------------------------------------------------------------

# The tree builder can leave a register on an inner net of the tree, one that
# also drives the next level's buffers. In the tile such a net spans about
# 70 um across a pin band, and the register on it (u_fabric/fabric[634])
# saw 128.6 ps of clock slew at TT against 60 ps. Each such register is moved
# to the nearest leaf below that net, so that every register clock pin
# hangs on a leaf.
set moved_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            incr buffered
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend registers $iterm
        }
    }
    if {!$buffered || ![llength $registers]} {
        continue
    }
    set leaves [leaf_buffers $net]
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        if {$nearest eq ""} {
            continue
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts "cts: [[$iterm getInst] getName] moved from [$net getName] to the leaf [$nearest getName]"
        incr moved_registers
    }
}
puts "cts: $moved_registers registers moved from inner nets to leaves"

# ----------------------------------------------------------------------------
# Timing repair on the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, which the SDC finds
# only once the tree is built. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Every stream input needs hold buffers against the mean arrival, about 2,000
# more than the default cap of 20% of the instances.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_connect
