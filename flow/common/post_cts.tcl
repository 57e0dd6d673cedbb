# ============================================================================
# post_cts.tcl: read the SDC again on the built tree, then repair
# ============================================================================

# Port budgets count from the mean arrival of the tree, which the SDC finds
# only once the tree is built. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# Every stream input needs hold buffers against the mean arrival, about 2,000
# more than the default cap of 20% of the instances.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_connect
