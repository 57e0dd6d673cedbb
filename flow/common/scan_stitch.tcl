# ============================================================================
# scan_stitch.tcl: stitch scan chains by location
# ============================================================================

# SCAN_CHAINS maps each clock port to the scan_in and scan_out indices of its
# chains, for example "clk {0 1 2}". Every scan flop joins a chain of its own
# clock, and the chains of a clock split its flops into vertical strips, each
# walked in rows from south to north.
source flow/common/trace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_height [expr {5 * $dbu}]

# The net on an output pin, made if the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The net that a scan_in port feeds, past its port buffer
proc chain_head {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [net_of [$buffer findITerm Y] "[$port getName]_buffered"]
        }
    }
    return $net
}

# Drive a scan_out port from the last flop through a port buffer
proc chain_tail {port net} {
    set block [ord::get_db_block]
    set old [$port getNet]
    set driver ""
    if {$old ne "NULL"} {
        foreach candidate [$old getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # Synthesis leaves no buffer on a tied output, so the port gets one here
        set tied $old
        set name [string map {[ _ ] {}} [$port getName]]
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set output [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $port disconnect
        $port connect $output

        set core [$block getCoreArea]
        set pin  [$port getBBox]
        set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    # A tie cell left without loads goes too
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        set ties {}
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

dict for {root flops} $domains {
    if {![dict exists $::env(SCAN_CHAINS) $root]} {
        error "scan: [llength $flops] flops on clock '$root', which has no chains"
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {root chains} $::env(SCAN_CHAINS) {
    set flops [lsort -integer -index 0 [dict get $domains $root]]
    set count [llength $chains]
    set total [llength $flops]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $chains $chain]
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]

        # Rows of one band run west to east, then east to west
        set ordered {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop x y inst
            set band [expr {$y / $band_height}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend ordered [list $band $key $inst]
        }
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lsort -integer -index 0 $ordered]

        set net [chain_head [$block findBTerm "scan_in\[$index\]"]]
        foreach entry $ordered {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }
        chain_tail [$block findBTerm "scan_out\[$index\]"] $net

        puts $report "chain $index clock $root flops [llength $ordered]"
        puts "scan: chain $index on $root holds [llength $ordered] flops"
    }
}
close $report
