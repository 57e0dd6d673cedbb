# ============================================================================
# handoff_check.tcl: hand-off SDC read back on the netlist
# ============================================================================

set design $::env(DESIGN_NAME)
set sdc    $::env(HANDOFF_CHECK_SDC)
set failed 0

# No sourced file
set source [open $sdc]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  if {[regexp {^\s*source\s} $line]} {
    puts "handoff-check: $sdc line $number sources a file: $line"
    set failed 1
  }
}
close $source

# Netlist with the slow views
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
if {[info exists ::env(HANDOFF_BLOCK_LIBS)] && $::env(HANDOFF_BLOCK_LIBS) ne ""} {
  set macros [string map {CORNER ss} $::env(HANDOFF_BLOCK_LIBS)]
} else {
  set macros $::env(ADDITIONAL_LIBS)
}
foreach library $macros {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# Every message of the read is caught, so that a name that matches nothing
# fails the check instead of passing with a warning.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$status} {
  puts "handoff-check: $sdc does not read: $message"
  set failed 1
}
set warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $report]
if {$warnings} {
  puts "handoff-check: $sdc gives $warnings warnings"
  set failed 1
}

if {$failed} {
  puts "handoff-check: FAIL $sdc"
  exit 1
}
puts "handoff-check: PASS $sdc ([llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs)"
