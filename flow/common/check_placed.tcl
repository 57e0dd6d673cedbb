# ============================================================================
# check_placed.tcl: constraint and supply checks on a placed partition
# ============================================================================

source flow/common/verdict.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC stops on a port pattern that matches nothing. Any other warning
# while it is read, such as an unknown pin or cell, fails here.
utl::redirectStringBegin
set code [catch {read_sdc $::env(PARTITION_SDC)} message]
set log [utl::redirectStringEnd]
puts $log
set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
verdict sdc [expr {$code || $warnings}] \
    [expr {$code ? $message : "$::env(PARTITION_SDC) read with $warnings warnings"}]

# Every endpoint constrained, every register clocked, every input delayed
utl::redirectStringBegin
check_setup -verbose
set log [utl::redirectStringEnd]
puts $log
set lines [regexp -all -line {^\S.*$} $log]
verdict constrained [expr {$lines > 0}] \
    [expr {$lines ? [lindex [split [string trim $log] "\n"] 0] : "check_setup clean"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance on a net of its own kind
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply-pins [llength $open] \
    [expr {[llength $open] ? "[llength $open] open, first [lrange $open 0 4]" : "every supply pin on VDD or VSS"}]

# The grid is traced with every cell on a row, so a globally placed database
# is legalized first, in this session only.
detailed_placement
foreach net {VDD VSS} {
    set code [catch {check_power_grid -net $net} message]
    verdict grid-$net $code [expr {$code ? $message : "check_power_grid clean"}]
}

finish_checks "placement checks"
