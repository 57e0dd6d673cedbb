# ============================================================================
# scan_shift.tcl: netlist and shift testbench of one level
# ============================================================================

# The netlist and its testbench go to SCAN_HOME, where scan_shift.sh runs
# them.
set home $::env(SCAN_HOME)
file mkdir $home

source scripts/read_database.tcl
set block [ord::get_db_block]
set top   [$block getName]
source flow/common/trace.tcl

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

set chains {}
set clocks {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] is open"
    }
    set length 0
    set inversions 0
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
        set flop [$load getInst]
        if {[[$flop getMaster] isBlock]} {
            error "chain $chain enters [$flop getName], and chains inside partitions are not followed"
        }
        set clock [clock_root [$flop findITerm CLK]]
        if {$clock eq ""} {
            error "[$flop getName] on chain $chain has no clock port"
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        incr length
        if {$length > 100000} {
            error "chain $chain loops through [$flop getName]"
        }
        set output [$flop findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$flop findITerm Q]
        }
        set net [$output getNet]
    }
    lappend chains [list $chain $length [expr {$inversions % 2}]]
    puts "scan: chain $chain holds $length flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}
if {![llength $chains]} {
    error "no scan_in ports on $top"
}
set chains [lsort -integer -index 0 $chains]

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

# Clocks of the chains at the shift period, scan_en and test_mode high,
# other inputs low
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
    lassign $entry chain length inverted
    puts $bench "    integer compared_$chain = 0;"
    puts $bench "    always @(negedge $first) begin"
    puts $bench "        if (cycle >= $length) begin"
    puts $bench "            compared_$chain = compared_$chain + 1;"
    puts $bench "            if (scan_out\[$chain\] !== (pattern($chain, cycle - $length) ^ 1'b$inverted)) begin"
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
    lassign $entry chain length inverted
    puts $bench "        \$display(\"scan: chain $chain, $length flops[expr {$inverted ? {, inverting} : {}}], %0d bits compared\", compared_$chain);"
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
