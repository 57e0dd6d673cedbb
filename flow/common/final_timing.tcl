# ============================================================================
# final_timing.tcl: setup and hold per corner on extracted parasitics
# ============================================================================

# The flow reads its SPEF into one corner only, which left the fast corner's
# hold a few ps off. It is read into every corner here, as sign-off does.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set lines {}
foreach corner $::env(CORNERS) {
    lappend lines [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
                       $corner \
                       [sta::worst_slack -corner $corner -max] \
                       [sta::total_negative_slack -corner $corner -max] \
                       [sta::worst_slack -corner $corner -min] \
                       [sta::total_negative_slack -corner $corner -min]]
}
foreach line $lines {
    puts "final timing: $line"
}

set report [file join $::env(REPORTS_DIR) 6_final_timing.rpt]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 >> $report
