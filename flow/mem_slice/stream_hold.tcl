# ============================================================================
# stream_hold.tcl: delay cells on stream inputs from flat timing
# ============================================================================

# The top's sign-off counts port budgets from the mean clock arrival at its
# own registers, which stand 35 ps after the tiles' at the fast corner. Flat
# timing counts from the mean over every register of the slice, nearly all of
# them in the tiles, so there the stream inputs into the tiles' fabric
# registers miss hold at FF that the top's sign-off passes. Each stream input
# port buffer is therefore swapped, with the same footprint or one or two
# sites wider, for the smallest delay cell that brings its flat hold slack at
# FF to the target, while its flat setup slack at SS keeps the margin. The
# slacks come from tables that flat timing wrote on the routed top.
set stream_hold_target [expr {double($::env(STREAM_HOLD_TARGET))}]
set stream_setup_margin [expr {double($::env(STREAM_SETUP_MARGIN))}]

proc read_port_table {file column} {
  set values {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    dict set values [lindex $line 0] [lindex $line $column]
  }
  close $channel
  return $values
}

set hold_fast  [read_port_table $::env(STREAM_HOLD_FAST_TABLE) 1]
set setup_slow [read_port_table $::env(STREAM_HOLD_SLOW_TABLE) 2]
if {![dict size $hold_fast] || [dict size $hold_fast] != [dict size $setup_slow]} {
  utl::error FLW 950 "stream hold: the tables hold [dict size $hold_fast] and [dict size $setup_slow] ports"
}

# Delay added over BUFx2_ASAP7_75t_R with 2 fF of load, in ps (Liberty, FF
# early and SS late), before the 5% derates
set delay_cells {
  HB1xp67_ASAP7_75t_R  4.9   9.7
  HB2xp67_ASAP7_75t_R 12.4  31.8
  HB3xp67_ASAP7_75t_R 20.7  56.9
  HB4xp67_ASAP7_75t_R 29.8  84.1
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set counts {}
set short {}
set skipped {}
dict for {port hold} $hold_fast {
  if {$hold >= $stream_hold_target} {
    continue
  }
  set setup [dict get $setup_slow $port]
  set buffer NULL
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
    lappend skipped $port
    continue
  }
  set chosen ""
  set reached $hold
  foreach {cell fast slow} $delay_cells {
    if {$setup - 1.05 * $slow < $stream_setup_margin} {
      break
    }
    set chosen $cell
    set reached [expr {$hold + 0.95 * $fast}]
    if {$reached >= $stream_hold_target} {
      break
    }
  }
  if {$chosen eq ""} {
    lappend short [list $port $hold]
    continue
  }
  if {$reached < $stream_hold_target} {
    lappend short [list $port $reached]
  }
  $buffer swapMaster [$db findMaster $chosen]
  dict incr counts $chosen
}

dict for {cell count} $counts {
  puts [format "stream hold: %5d port buffers now %s" $count $cell]
}
puts "stream hold: [llength $skipped] ports without a single BUFx2_ASAP7_75t_R port buffer"
puts "stream hold: [llength $short] ports left short of $stream_hold_target ps at FF\
      (setup margin $stream_setup_margin ps at SS)"
foreach entry [lrange [lsort -real -index 1 $short] 0 9] {
  puts [format "stream hold:   %s %.1f ps" {*}$entry]
}
