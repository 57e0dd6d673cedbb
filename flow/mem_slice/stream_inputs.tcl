# ============================================================================
# stream_inputs.tcl: stream input delay cells after the clock tree
# ============================================================================

# The stream input port buffers are sized here, before any wire is routed,
# because swapping them on the routed top put most of the side strips' nets
# into the router again, which did not finish clean (run 43)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] stream_hold.tcl]

# The wider delay cells are legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $swapped [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
