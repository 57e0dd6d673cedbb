# ============================================================================
# pdn.tcl: partition power grid with M6 straps as supply pins
# ============================================================================

source flow/common/grid.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Stripe offsets count from the core corner, and the strap centres from the
# die corner. The M6 straps of the two nets stand 3.968 um and 4.032 um apart,
# so each net gets its own stripe.
set m5_offset [expr {fmod($m5_strap_first - $core_x, $m5_strap_pitch)}]
set vdd_offset [expr {fmod($m6_strap_first - $core_y, $m6_strap_pitch)}]
set vss_offset [expr {fmod($m6_strap_second - $core_y, $m6_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -offset $vdd_offset -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -offset $vss_offset -nets VSS
# M6 straps 0.288 um wide take the kit's wide M5 to M6 via rule, whose cuts
# span the strap as the deck asks, so no cut pitch is set here. The top sets
# one where its M7 meets these straps.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run across each macro on M4 and meet the core grid's
# M5 straps above it.
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}

set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

# A partition whose macro draws more current than two M5 pairs carry asks for
# denser pairs over it (SRAM_M5_PITCH, in um). They replace the core grid's
# M5 over the macro body and join its M4 pins to the M6 straps.
if {[info exists ::env(SRAM_M5_PITCH)] && $::env(SRAM_M5_PITCH) ne ""} {
    add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $::env(SRAM_M5_PITCH) -offset 0.3 -snap_to_grid
    add_pdn_connect -grid sram -layers {M5 M6}
}
