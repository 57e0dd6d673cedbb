# ============================================================================
# eco.tcl: gather base adders on the routed tile
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. .. flow common eco_logic.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Port budgets count from the tree's mean arrival, known once the SPEF is read
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Row registers before the change
# ----------------------------------------------------------------------------

set pins [eco_find_pins $::env(ECO_PINS)]
set sta_pins [lmap iterm $pins {get_pins [eco_pin_name $iterm]}]

proc report_rows {label} {
  foreach corner {slow fast} {
    set setup [tcl::mathfunc::min {*}[lmap pin $::sta_pins {get_property $pin slack_max}]]
    set hold  [tcl::mathfunc::min {*}[lmap pin $::sta_pins {get_property $pin slack_min}]]
    puts [format "eco %-7s %-4s setup %7.1f ps, hold %7.1f ps, row registers setup %7.1f ps, hold %7.1f ps" \
            $label $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
            $setup $hold]
  }
}
report_rows before
report_checks -path_delay max -to $sta_pins -format end

# ----------------------------------------------------------------------------
# Cone swap
# ----------------------------------------------------------------------------

set before_nets   [eco_snapshot]
set before_places [eco_locations]
remove_fillers

set cells [eco_swap [eco_read_cone $::env(ECO_CONE)] $pins $::env(ECO_PREFIX)]
global_connect

# ----------------------------------------------------------------------------
# Placement beside the row registers
# ----------------------------------------------------------------------------

eco_place $cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Sizing of the new cells
# ----------------------------------------------------------------------------

# The new nets have no wires yet, so every net is estimated from placement
# here. Only the new cells may change, and only in size, so that the frozen
# placement keeps every buffer it had.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_rows placed

set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $cells {$inst getName}]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp
unset_dont_touch [get_cells *]
eco_place $cells
check_placement -verbose
estimate_parasitics -placement
report_rows sized
report_checks -path_delay max -to $sta_pins -fields {slew cap fanout}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

lassign [eco_changed_nets $before_nets $before_places] nets moved
set new {}
foreach inst $cells {
  dict set new [$inst getName] 1
}
set moved_old [lmap name $moved {expr {[dict exists $new $name] ? [continue] : $name}}]
puts "eco: [llength $cells] cells added, [llength $moved_old] of [llength [dict keys $before_places]]\
      instances moved, [llength $nets] nets to route again"

set file [open $::env(ECO_NETS) a]
puts $file [join $nets "\n"]
close $file
set file [open $::env(ECO_CELLS) a]
puts $file [join $moved "\n"]
close $file

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
