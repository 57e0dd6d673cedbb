# ============================================================================
# clock_arrival.tcl: clock arrival at the top's registers and partitions
# ============================================================================

# Clock arrival at a pin at one corner, midway between early and late, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Mean clock arrival over every register of the slice, as flat timing counts
# it: the partitions' registers from their pins and their own trees, the
# top's from this session
proc flat_mean {corner} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set design [[$inst getMaster] getName]
    if {$design ni {mem_tile mem_seq}} {
      continue
    }
    set partition [dict get $::partition_clock $design $corner]
    set registers [dict get $partition registers]
    set arrival [clock_arrival [$inst getName]/clk $corner]
    set sum [expr {$sum + $registers * ($arrival + [dict get $partition mean])}]
    incr count $registers
  }
  set own 0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      incr own
    }
  }
  set sum [expr {$sum + $own * [mean_clock_arrival clk $corner]}]
  return [expr {$sum / ($count + $own)}]
}

# The tiles' registers: their clk pins' arrival plus the mean inside a tile
proc tile_target {corner} {
  set sum 0.0
  foreach pin $::tile_clock_pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $::tile_clock_pins] + [dict get $::partition_clock mem_tile $corner mean]}]
}

# Register clock pins below a tap or a tree buffer, through buffers and clock
# gates; with gated, only those behind a clock gate (1) or not (0)
proc tap_registers {inst {gated ""}} {
  set found {}
  set queue [list [list [[[[ord::get_db_block] findInst $inst] findITerm Y] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net behind
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set gate [$load findITerm GCLK]
      if {$gate ne "NULL"} {
        lappend queue [list [$gate getNet] 1]
      } elseif {[[$load getMaster] isSequential]} {
        if {$gated eq "" || $gated == $behind} {
          lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {[$load findITerm Y] ne "NULL"} {
        lappend queue [list [[$load findITerm Y] getNet] $behind]
      }
    }
  }
  return $found
}

proc group_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The top's registers stand 40 ps after the tiles' at the fast corner.
# Against the tiles' mean, the 8,192 stream inputs, counted from the top's
# mean, missed hold at the fast corner by up to 30 ps under the timer's 5%
# variation on 500 ps of clock path on each side, while the stream outputs
# kept 80 ps of hold and the inputs 90 ps of setup to spare. The chains gain
# delay about 1.46 times as fast at the slow corner as at the fast one, the
# tiles' registers 1.39 times, so asking 40 ps at both corners gave 70 ps and
# 10 ps. Asked for 80 ps at the slow corner, the offset came out at 70 ps
# there once extracted, and the core skew at 115.7 ps against 100 ps, with
# the tiles' own spread of 64 ps. The offsets below keep the top's latest
# register within the skew limit of the tiles' earliest at the slow corner,
# and give the stream inputs 35 ps at the fast one.
set ::register_offset {slow 50 fast 35}

proc tap_error {pins corner} {
  return [expr {[tile_target $corner] + [dict get $::register_offset $corner] - [group_mean $pins $corner]}]
}

proc sequencer_error {corner} {
  return [expr {[tile_target $corner] - [clock_arrival $::sequencer_clock_pin $corner]
                - [dict get $::partition_clock mem_seq $corner mean]}]
}
