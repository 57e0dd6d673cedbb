# ============================================================================
# grid.tcl: supply strap grid shared by the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# M6 straps
# ----------------------------------------------------------------------------

# The pitch of 8 um is the least common multiple of the 0.5 um stream slot and
# the 0.064 um M6 track, so every slot meets the straps in the same phase and
# the pins can keep clear of them. Centres are in die coordinates.
set m6_strap_width   0.288
set m6_strap_pitch   8.000
set m6_strap_first   3.984
set m6_strap_second  8.016

# ----------------------------------------------------------------------------
# M5 straps
# ----------------------------------------------------------------------------

# The first pair stands 2.7 um inside the west edge, clear of the pin escapes.
set m5_strap_width   0.120
set m5_strap_spacing 0.072
set m5_strap_pitch   5.400
set m5_strap_first   2.700

# ----------------------------------------------------------------------------
# Keep-out around a strap for pins of the same layer
# ----------------------------------------------------------------------------

# Half the strap, the wide-wire spacing of 0.072 um and half a minimum pin.
set m6_pin_clearance [expr {$m6_strap_width / 2 + 0.072 + 0.016}]
set m5_pin_clearance [expr {$m5_strap_width / 2 + 0.072 + 0.012}]
