# ============================================================================
# scan_insert.tcl: swap every flop for its scan twin
# ============================================================================

# ASAP7's SDFH has only QN, like DFFHQN, so the swap keeps the logic and the
# chains invert from flop to flop. scan_replace crashes on this platform, so
# the swap is done on the database. SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        if {![string match ICG* $master_name] && ![string match SDFH* $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $refused]} {
    error "scan: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "scan: $swapped flops swapped for SDFH"
