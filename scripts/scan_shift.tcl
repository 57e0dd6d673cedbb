# ============================================================================
# scan_shift.tcl: netlist and shift testbench of one level
# ============================================================================

# The netlist and its testbench go to SCAN_HOME, where scan_shift.sh runs
# them. A partition of this level must have been traced into
# SCAN_HOME/MODULE by its own run of this script.
set home $::env(SCAN_HOME)
file mkdir $home

source scripts/read_database.tcl
set block [ord::get_db_block]
set top   [$block getName]
source flow/common/trace.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# A block with scan ports is a partition. Its chains are read back as
# chain, length, inversions, clock port and last flop.
set partitions [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set module [$master getName]
    if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} {
        continue
    }
    if {[dict exists $partitions $module]} {
        continue
    }
    if {![file exists $home/$module/chains] || ![file exists $home/$module/netlist.v]} {
        error "[$inst getName] is a $module, whose chains were not traced into $home/$module"
    }
    set file [open $home/$module/chains]
    set traced [dict create]
    foreach line [split [read -nonewline $file] "\n"] {
        dict set traced [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    dict set partitions $module $traced
    puts "scan: $module has [dict size $traced] traced chains"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Scan inputs and scan outputs behind a net, through buffers and inverters,
# each with the number of inverters on the way
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found [list $iterm $inversions]
        } elseif {[regexp {^(BUF|HB)} $master] && [$output getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$output getNet] $inversions]
        } elseif {[regexp {^INV} $master] && [$output getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$output getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# First stage of a sync_2ff, by the wrapper's register name
proc first_stage {name} {
    return [regexp {sync[./]stage1(?!\d)} $name]
}

set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend inputs [list $chain $bterm]
    }
}

set chains {}
set clocks {}
set seen [dict create]
foreach input [lsort -integer -index 0 $inputs] {
    lassign $input chain bterm
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] is open"
    }
    set length 0
    set inversions 0
    set domains {}
    set last ""
    set route {}
    while 1 {
        set loads [scan_loads $net $inversions]
        if {[llength $loads] != 1} {
            error "chain $chain splits or stops after $length flops"
        }
        lassign [lindex $loads 0] load inversions
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        set name [$inst getName]

        # Through a partition, from its scan_in[j] to its scan_out[j]
        if {[[$inst getMaster] isBlock]} {
            set module [[$inst getMaster] getName]
            set pin [[$load getMTerm] getName]
            if {![dict exists $partitions $module]} {
                error "chain $chain enters $name, a $module with no scan chains"
            }
            if {![regexp {\[(\d+)\]$} $pin -> inner] || ![dict exists $partitions $module $inner]} {
                error "chain $chain enters $name at $pin, which $module does not trace"
            }
            if {[dict exists $seen "$name $inner"]} {
                error "chain $chain enters $name at $pin a second time"
            }
            dict set seen "$name $inner" $chain
            lassign [dict get $partitions $module $inner] inner_length inner_inversions inner_clock inner_last
            set clock_pin [$inst findITerm $inner_clock]
            set clock [expr {$clock_pin eq "NULL" ? "" : [clock_root $clock_pin]}]
            if {$clock eq ""} {
                error "$name on chain $chain has no clock port behind its $inner_clock"
            }
            incr length $inner_length
            incr inversions $inner_inversions
            set last "$name/$inner_last"
            lappend route "chain $inner of $name"
            set output [$inst findITerm "scan_out\[$inner\]"]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                error "chain $chain stops at the open scan_out\[$inner\] of $name"
            }
            set net [$output getNet]
        } else {
            if {[dict exists $seen $name]} {
                error "chain $chain reaches $name a second time"
            }
            dict set seen $name $chain
            set clock [clock_root [$inst findITerm CLK]]
            if {$clock eq ""} {
                error "$name on chain $chain has no clock port"
            }
            incr length
            set last $name
            set output [$inst findITerm QN]
            if {$output ne "NULL"} {
                incr inversions
            } else {
                set output [$inst findITerm Q]
            }
            set net [$output getNet]
            if {$net eq "NULL"} {
                error "chain $chain stops at the open output of $name"
            }
        }

        if {$clock ni $domains} {
            lappend domains $clock
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }

    # One clock for each chain, and no synchronizer at its end
    if {[llength $domains] > 1} {
        error "chain $chain mixes the clocks [join $domains { and }]"
    }
    if {[first_stage $last]} {
        error "chain $chain ends on the synchronizer stage $last"
    }

    lappend chains [list $chain $length $inversions [lindex $domains 0] $last]
    set through [expr {[llength $route] ? " through [join $route {, }]" : ""}]
    puts "scan: chain $chain on [lindex $domains 0] holds $length flops$through,\
          [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}
if {![llength $chains]} {
    error "no scan_in ports on $top"
}

# Every scan flop and every partition chain on exactly one chain
set stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SI] ne "NULL"} {
        if {![dict exists $seen $name]} {
            error "scan flop $name is on no chain"
        }
        incr stages [first_stage $name]
    }
    set module [[$inst getMaster] getName]
    if {[dict exists $partitions $module]} {
        foreach inner [dict keys [dict get $partitions $module]] {
            if {![dict exists $seen "$name $inner"]} {
                error "chain $inner of $name is on no chain of $top"
            }
        }
    }
}
puts "scan: every scan flop on a chain, $stages synchronizer first stages, none at a chain end"

# Chains as this level's parent reads them
set file [open $home/chains w]
foreach entry $chains {
    puts $file $entry
}
close $file

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $home/netlist.v

# The partitions' own netlists join this one in the simulation
set file [open $home/sources w]
puts $file netlist.v
foreach module [dict keys $partitions] {
    puts $file $module/netlist.v
}
close $file

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Ports by name with their widths
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set index 0
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || [dict get $widths $name] <= $index} {
        dict set widths $name [expr {$index + 1}]
    }
    dict set directions $name [$bterm getIoType]
}

# Longest chain plus 256 bits, so that every chain passes at least 256
set longest 0
foreach entry $chains {
    set longest [expr {max($longest, [lindex $entry 1])}]
}
set cycles [expr {$longest + 256}]

set bench [open $home/scan_shift_tb.v w]
puts $bench "`timescale 1ns/1ps"
puts $bench ""
puts $bench "module scan_shift_tb;"
puts $bench ""
puts $bench "    integer cycle = 0;"
puts $bench "    integer errors = 0;"
puts $bench ""

# Every clock of the chains at the shift period and in phase, as in the
# shift constraints. scan_en and test_mode high, other inputs low.
set connections {}
dict for {name width} $widths {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {[dict get $directions $name] eq "OUTPUT"} {
        puts $bench "    wire $range$name;"
    } elseif {$name in $clocks} {
        puts $bench "    reg  $range$name = 1'b0;"
    } elseif {$name in {scan_en test_mode}} {
        puts $bench "    reg  $range$name = 1'b1;"
    } else {
        puts $bench "    reg  $range$name = 0;"
    }
    lappend connections "        .$name ($name)"
}
puts $bench ""
puts $bench "    $top dut ("
puts $bench [join $connections ",\n"]
puts $bench "    );"
puts $bench ""
puts $bench "    always #5 begin"
foreach clock $clocks {
    puts $bench "        $clock = ~$clock;"
}
puts $bench "    end"
puts $bench ""

# Bit of the pattern that enters a chain in a cycle
puts $bench "    function pattern(input integer chain, input integer position);"
puts $bench "        reg \[31:0\] hash;"
puts $bench "        begin"
puts $bench "            hash = position * 32'h9e3779b1 + chain * 32'h7f4a7c15;"
puts $bench "            pattern = ^hash\[31:20\];"
puts $bench "        end"
puts $bench "    endfunction"
puts $bench ""
set first [lindex $clocks 0]
puts $bench "    always @(posedge $first) begin"
puts $bench "        #1;"
puts $bench "        cycle = cycle + 1;"
foreach entry $chains {
    set chain [lindex $entry 0]
    puts $bench "        scan_in\[$chain\] = pattern($chain, cycle);"
}
puts $bench "    end"
puts $bench ""

# A bit driven in cycle c is at scan_out in cycle c + length
foreach entry $chains {
    lassign $entry chain length inversions
    set inverted [expr {$inversions % 2}]
    puts $bench "    integer compared_$chain = 0;"
    puts $bench "    integer mismatches_$chain = 0;"
    puts $bench "    always @(negedge $first) begin"
    puts $bench "        if (cycle >= $length) begin"
    puts $bench "            compared_$chain = compared_$chain + 1;"
    puts $bench "            if (scan_out\[$chain\] !== (pattern($chain, cycle - $length) ^ 1'b$inverted)) begin"
    puts $bench "                mismatches_$chain = mismatches_$chain + 1;"
    puts $bench "                errors = errors + 1;"
    puts $bench "                if (errors <= 10)"
    puts $bench "                    \$display(\"cycle %0d: scan_out\[$chain\] is %b, not %b\", cycle, scan_out\[$chain\],"
    puts $bench "                             pattern($chain, cycle - $length) ^ 1'b$inverted);"
    puts $bench "            end"
    puts $bench "        end"
    puts $bench "    end"
    puts $bench ""
}

puts $bench "    initial begin"
foreach entry $chains {
    set chain [lindex $entry 0]
    puts $bench "        scan_in\[$chain\] = pattern($chain, 0);"
}
puts $bench "        wait (cycle == $cycles);"
foreach entry $chains {
    lassign $entry chain length inversions
    set inverted [expr {$inversions % 2 ? {, inverting} : {}}]
    puts $bench "        \$display(\"scan: chain $chain, $length flops$inverted, %0d bits compared, %0d mismatches\","
    puts $bench "                 compared_$chain, mismatches_$chain);"
}
puts $bench "        \$display(\"scan: %0d cycles, %0d mismatches\", cycle, errors);"
puts $bench "        if (errors == 0)"
puts $bench "            \$display(\"SCAN PASS\");"
puts $bench "        else"
puts $bench "            \$display(\"SCAN FAIL\");"
puts $bench "        \$finish;"
puts $bench "    end"
puts $bench ""
puts $bench "endmodule"
close $bench

puts "scan: [llength $chains] chains, bench of $cycles cycles in $home"
