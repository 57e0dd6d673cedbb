# ============================================================================
# global_route.tcl: first global route of a partition, congestion kept
# ============================================================================

# The flow's own global route stops at the first congested incremental pass,
# before it writes anything. This one keeps the congested result after ten
# rounds of rip-up, so that overflow and pictures can be read from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source flow/common/pre_global_route.tcl

pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file [file join $::env(FLOW_REPORTS) congestion.rpt]
write_db $::env(FLOW_DATABASE)
