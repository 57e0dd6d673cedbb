# ============================================================================
# verdict.tcl: pass and fail lines of the flow's own checks
# ============================================================================

set ::failures {}

proc verdict {name failed detail} {
    if {$failed} {
        lappend ::failures $name
        puts "check: FAIL $name: $detail"
    } else {
        puts "check: pass $name: $detail"
    }
}

proc finish_checks {what} {
    if {[llength $::failures]} {
        error "$what failed: $::failures"
    }
    puts "check: all $what passed"
}
