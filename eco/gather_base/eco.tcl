# ============================================================================
# eco.tcl: gather base adders on the routed tile
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source /opt/signoff/sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)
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
# Repair of the new cells
# ----------------------------------------------------------------------------

# The new nets have no parasitics until they are routed, and every other net
# keeps those of the routed base, so that both clock trees are timed as built.
report_rows placed

set cells [eco_repair $cells $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
eco_place $cells
check_placement -verbose
report_rows repaired
report_checks -path_delay max -to $sta_pins -fields {slew cap fanout}
report_checks -path_delay min -to $sta_pins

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
