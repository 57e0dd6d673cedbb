# ============================================================================
# post_global_route.tcl: clock leaf balance and repair on routed estimates
# ============================================================================

# The first routed tile missed what the flow had met at global route. Its
# SDC still referred the port budgets to a register chosen at the clock tree,
# 25 ps later than the routed mean, and the leaves of the tree had spread to
# 51 ps from the mean at the stream registers (review finding C3). Both show
# with global-route parasitics, so they are repaired here, where the router
# can still take the changed nets incrementally.
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Each leaf of the tree behind a clock gate whose registers arrive early at
# the slow corner gets delay buffers in front of its clock input, one for
# each 15 ps, rounded. The tap gate's leaves arrived 34 ps early. Delaying
# every early leaf, the stream registers' too, needed 523 hold buffers in the
# pin bands, and the route then overflowed by 850, so leaves that the root
# drives through buffers alone keep their timing, as do the macro clock pins.
proc behind_gate {inst} {
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
    }
}

set leaves {}
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set time [dict get $corners slow]
    lappend times $time
    if {$driver ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        dict lappend leaves [[$driver getInst] getName] $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set step 15e-12
set inserted 0
dict for {name arrivals} $leaves {
    set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set buffers [expr {int(floor($early / $step + 0.5))}]
    set leaf [$block findInst $name]
    if {$buffers < 1 || ![string match BUF* [[$leaf getMaster] getName]] || ![behind_gate $leaf]} {
        continue
    }
    set input [$leaf findITerm A]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "$name/[[$input getMTerm] getName]"] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name leaf_delay_buffer -net_name leaf_delay_net
    }
    puts [format "global route: %s, %d registers %.1f ps early, %d delay buffers" \
              $name [llength $arrivals] [expr {$early * 1e12}] $buffers]
    incr inserted $buffers
}
puts "global route: $inserted delay buffers ahead of early gated clock leaves"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The port budgets follow the new mean.
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Where the flow's own repair is skipped, slew and capacitance are repaired
# here
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
    repair_design_helper
}
# Hold was repaired at the clock tree with the margin of that stage. Here
# only the drift from global to detailed route is kept in hand.
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_HOLD_MARGIN]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_MARGIN)
}
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
source flow/common/connect_supplies.tcl
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
