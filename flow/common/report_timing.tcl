# ============================================================================
# report_timing.tcl: setup and hold of a partition database per corner
# ============================================================================

# A committed mode SDC (TIMING_SDC, else the flow's) is read afresh on the
# database, with placement parasitics and ideal clocks before the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
    set sdc $::env(TIMING_SDC)
} else {
    set sdc $::env(PARTITION_SDC)
}
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set name   [file rootname [file tail $::env(FLOW_DATABASE)]]
set mode   [file rootname [file tail $sdc]]
set report [file join $::env(FLOW_REPORTS) ${name}_${mode}.rpt]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
foreach corner $::env(CORNERS) {
    lappend lines [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps" $corner \
                       [sta::worst_slack -corner $corner -max] \
                       [sta::total_negative_slack -corner $corner -max] \
                       [sta::worst_slack -corner $corner -min]]
}
foreach line $lines {
    puts "timing: $mode $line"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $report
puts "timing: paths in $report"
