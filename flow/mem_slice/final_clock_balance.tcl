# ============================================================================
# final_clock_balance.tcl: threshold swaps on the top's clock buffers
# ============================================================================

# The swaps are chosen in a session of their own (clock_balance.tcl) on the
# stage's input. Extraction there would otherwise strip the router's patches
# from the wires of the database that the final files are written from.
set ::env(CLOCK_BALANCE_SWAPS) [file join $::env(RESULTS_DIR) 6_1_balance.swaps]
exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] clock_balance.tcl] >@ stdout 2>@ stderr

set block [ord::get_db_block]
set count 0
set file [open $::env(CLOCK_BALANCE_SWAPS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $file
puts "final balance: $count clock buffers swapped"
