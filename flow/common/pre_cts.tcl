# ============================================================================
# pre_cts.tcl: clock wire model and macro clock pins for the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um. The tree runs on M4 to M6, so
# M5 (19 ohm/um) is nearer, and the long leaf nets along the tile's margins
# no longer look 140 ps slow.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder balances macro clock pins on a tree of their own, which
# clocks an SRAM far from its flops. The pins leave the clock net here, and
# post_cts.tcl hangs them on the register tree.
set ::macro_clock_pins {}
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || ![get_property $pin is_clock]} {
            continue
        }
        lappend ::macro_clock_pins $iterm
        dict set ::macro_clock_nets [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins left out of the tree"
