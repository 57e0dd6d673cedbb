# ============================================================================
# stream_hold.tcl: delay cells on stream inputs from flat slack
# ============================================================================

# The top's sign-off counts port budgets from the mean clock arrival at its
# own registers, which stand 35 ps after the tiles' at the fast corner. Flat
# timing counts from the mean over every register of the slice, nearly all of
# them in the tiles, so there the stream inputs into the tiles' fabric
# registers miss hold at FF that the top's sign-off passes. Each stream input
# port buffer is therefore swapped, with the same footprint or one or two
# sites wider, for the smallest delay cell that brings its flat hold slack at
# FF to the target, while its flat setup slack at SS keeps the margin.
set stream_hold_target [expr {double($::env(STREAM_HOLD_TARGET))}]
set stream_setup_margin [expr {double($::env(STREAM_SETUP_MARGIN))}]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flat slack of each stream input
# ----------------------------------------------------------------------------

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

# Worst slack of the paths from each port at one corner, in ps
proc port_slack {ports side corner} {
  set worst {}
  foreach path [find_timing_paths -from $ports -path_delay $side -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port  [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
      dict set worst $port $slack
    }
  }
  return $worst
}

# From the tables that flat timing wrote on the routed top, or else from
# this session's timing on the partitions' views, moved from the top's
# reference to the flat one. Setup also keeps its margin in the top's own
# timing, which sign-off judges, and where the reference stands later.
set ports [get_ports {st_e_in[*] st_w_in[*]}]
set setup_view [port_slack $ports max slow]
if {[env_var_exists_and_non_empty STREAM_HOLD_FAST_TABLE]} {
  set hold_fast  [read_port_table $::env(STREAM_HOLD_FAST_TABLE) 1]
  set setup_slow [read_port_table $::env(STREAM_HOLD_SLOW_TABLE) 2]
} else {
  source [file join [file dirname [info script]] clock_arrival.tcl]
  foreach design {mem_tile mem_seq} {
    foreach corner {slow fast} {
      source $::env(ABSTRACT_DIR)/${design}_$corner.clock
    }
  }
  set shift {}
  foreach corner {slow fast} {
    dict set shift $corner [expr {[mean_clock_arrival clk $corner] - [flat_mean $corner]}]
  }
  set hold_fast [dict map {port slack} [port_slack $ports min fast] {
    expr {$slack - [dict get $shift fast]}
  }]
  set setup_slow [dict map {port slack} $setup_view {
    expr {$slack + [dict get $shift slow]}
  }]
  puts [format "stream hold: top reference %.1f ps (SS) and %.1f ps (FF) after the flat mean" \
          [dict get $shift slow] [dict get $shift fast]]
  if {[info exists ::env(STREAM_HOLD_ESTIMATE)]} {
    set channel [open $::env(STREAM_HOLD_ESTIMATE) w]
    puts $channel "# port hold_ps setup_ps (estimated flat slack, func at FF and SS)"
    foreach port [lsort -dictionary [dict keys $hold_fast]] {
      puts $channel [format "%s %.1f %.1f" $port [dict get $hold_fast $port] [dict get $setup_slow $port]]
    }
    close $channel
  }
}
if {![dict size $hold_fast] || [dict size $hold_fast] != [dict size $setup_slow]} {
  utl::error FLW 950 "stream hold: slack of [dict size $hold_fast] and [dict size $setup_slow] ports"
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Delay added over BUFx2_ASAP7_75t_R with 2 fF of load, in ps (Liberty, FF
# early and SS late), before the 5% derates
set delay_cells {
  HB1xp67_ASAP7_75t_R  4.9   9.7
  HB2xp67_ASAP7_75t_R 12.4  31.8
  HB3xp67_ASAP7_75t_R 20.7  56.9
  HB4xp67_ASAP7_75t_R 29.8  84.1
}

set counts {}
set short {}
set skipped {}
set swapped {}
dict for {port hold} $hold_fast {
  if {$hold >= $stream_hold_target} {
    continue
  }
  set setup [expr {min([dict get $setup_slow $port], [dict get $setup_view $port])}]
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
  dict set swapped [$buffer getName] 1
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
