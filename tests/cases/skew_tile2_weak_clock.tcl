# ============================================================================
# skew_tile2_weak_clock.tcl: weak driver on the clock pin of tile 2
# ============================================================================

# A bad input for check-skew. The top-level cell that drives the clock pin
# of u_tile2 is swapped for the weakest hold buffer, which holds back every
# register of the tile by far more than the skew budget. The net and its
# parasitics stay as they are.
set tile_clock [get_nets -of_objects [get_pins u_tile2/clk]]
set drivers {}
foreach pin [get_pins -of_objects $tile_clock] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
        lappend drivers $pin
    }
}
if {[llength $drivers] != 1} {
    error "skew_tile2_weak_clock.tcl: no single cell drives u_tile2/clk"
}
set weak_cell [get_cells -of_objects [lindex $drivers 0]]
replace_cell $weak_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
puts "skew case: [get_full_name $weak_cell] is now HB4xp67_ASAP7_75t_R"
