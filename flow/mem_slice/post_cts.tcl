# ============================================================================
# post_cts.tcl: partition clock trunk, tree delays and repair
# ============================================================================

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set_propagated_clock [all_clocks]

# Register clock arrival inside each partition, written beside its views
foreach design {mem_tile mem_seq} {
  foreach corner {slow fast} {
    set file $::env(ABSTRACT_DIR)/${design}_$corner.clock
    if {![file exists $file]} {
      utl::error FLW 907 "No $file: the views must be written again by abstract.tcl"
    }
    source $file
  }
}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

# A buffer at (x, y) in um, fed from a net, with a clock net of its own
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters every reach um or less on the straight run from one point to
# another; returns the net at the far end
proc add_repeaters {name master from to reach input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(ceil($length / $reach)) - 1}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    set net [add_clock_buffer ${name}_$i $master \
               [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

# One more delay buffer right in front of the given pins, which share a net
proc add_delay_stage {name master pins x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set input [[lindex $pins 0] getNet]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}


# ----------------------------------------------------------------------------
# Partition clock trunk
# ----------------------------------------------------------------------------

# The partitions' clk pins left the tree in pre_cts.tcl. The tiles' pins sit
# on their south edges, about 167 um apart, so a trunk in the east side strip
# branches in two levels at the midpoints between them: every tile pin lies
# the same length of wire and the same number of buffers from the root. The
# last buffer of each branch stands in the strip at the channel below its
# tile. Repeaters keep each run under 90 um.
set trunk_master BUFx16f_ASAP7_75t_L
set reach        90.0

set tile_pins {}
foreach iterm $::macro_clock_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mem_tile"} {
    lappend tile_pins [list [[$inst getBBox] yMin] $iterm]
  } else {
    set sequencer_pin $iterm
  }
}
set tile_pins [lmap entry [lsort -integer -index 0 $tile_pins] {lindex $entry 1}]

set strip_x [expr {double([$die xMax] + [[[[lindex $tile_pins 0] getInst] getBBox] xMax]) / 2 / $dbu}]

# Channel below each tile, by its middle height in um
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bottoms [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set bottoms [lsort -integer -index 0 $bottoms]
proc channel_below {tile_y} {
  upvar bottoms bottoms dbu dbu
  set below 0
  foreach span $bottoms {
    lassign $span low high
    if {$high <= $tile_y} {
      set below $high
    }
  }
  return [expr {double($below + $tile_y) / 2 / $dbu}]
}

proc branch {name pins input from} {
  upvar strip_x strip_x trunk_master trunk_master reach reach bottoms bottoms dbu dbu
  if {[llength $pins] == 1} {
    set pin   [lindex $pins 0]
    set y     [channel_below [[[$pin getInst] getBBox] yMin]]
    set input [add_repeaters ${name}_feed $trunk_master $from [list $strip_x $y] $reach $input]
    set net   [add_clock_buffer $name $trunk_master $strip_x $y $input]
    $pin connect $net
    return
  }
  set first [[[lindex $pins 0] getInst] getBBox]
  set last  [[[lindex $pins end] getInst] getBBox]
  set y     [expr {double([$first yMin] + [$last yMin]) / 2 / $dbu}]
  set input [add_repeaters ${name}_feed $trunk_master $from [list $strip_x $y] $reach $input]
  set net   [add_clock_buffer $name $trunk_master $strip_x $y $input]
  set half  [expr {[llength $pins] / 2}]
  branch ${name}_0 [lrange $pins 0 [expr {$half - 1}]] $net [list $strip_x $y]
  branch ${name}_1 [lrange $pins $half end] $net [list $strip_x $y]
}

set clock_net [[$block findBTerm clk] getNet]
set port_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x    [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set root_y    2.0
set root_net  [add_clock_buffer partition_clock_root $trunk_master $root_x $root_y $clock_net]
set corner_net [add_repeaters partition_clock_root_feed $trunk_master \
                  [list $root_x $root_y] [list $strip_x $root_y] $reach $root_net]
branch partition_clock $tile_pins $corner_net [list $strip_x $root_y]

# ----------------------------------------------------------------------------
# Delay target
# ----------------------------------------------------------------------------

# Every register of the slice should see the clock when the tiles' registers
# do: the tiles' pin arrival plus the mean arrival inside a tile. The tiles
# hold most of the registers, so their mean is the target at each corner.
set corners {slow fast}
set ::tile_clock_pins [lmap pin $tile_pins {string cat [[$pin getInst] getName] /clk}]



estimate_parasitics -placement
foreach corner $corners {
  puts [format "cts: %s: tile registers at %.1f ps" $corner [tile_target $corner]]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# A buffer chain gains delay about twice as fast at the slow corner as at the
# fast one, while the tiles' registers, behind 700 um of trunk and their own
# long leaf nets, see 1.4 times. A chain therefore mixes wire stages, each a
# trunk buffer with 60 um of wire, and plain buffer stages, in the ratio that
# matches both corners. Stages with 150 um of wire were up to 75% slower once
# extracted than the placement estimate, so the wires stay short. Wire
# stages turn about between two ends, and stages at one end stand a row
# apart.
set ::row_pitch  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set ::stage_wire 60.0

# Takes out the buffer behind a chain's head pin and joins its loads to the
# head's net; returns the new head
proc remove_delay_stage {head} {
  set inst   [$head getInst]
  set input  [$head getNet]
  set output [[$inst findITerm Y] getNet]
  set loads  [lmap iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set iterm
  }]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [lindex $loads 0]
}

# Wire stages from the loads back, turning about between the two ends, then
# buffer stages at the last end; returns the head pin
proc build_delay_chain {name pins ends wire_stages buffer_stages} {
  lassign $ends near far
  set head [lindex $pins 0]
  for {set i 1} {$i <= $wire_stages} {incr i} {
    lassign [expr {$i % 2 ? $near : $far}] x y
    set y [expr {$y + (($i - 1) / 2) * $::row_pitch}]
    set head [add_delay_stage ${name}_$i BUFx16f_ASAP7_75t_L $pins $x $y]
    set pins [list $head]
  }
  for {set i 1} {$i <= $buffer_stages} {incr i} {
    set y [expr {$y + $::row_pitch}]
    set head [add_delay_stage ${name}_[expr {$wire_stages + $i}] BUFx4_ASAP7_75t_R $pins $x $y]
    set pins [list $head]
  }
  return $head
}

# Sizes chains in front of some pins from the delay of a trial first stage,
# two more wire stages and a buffer stage, so that the larger of the two
# corners' errors is least. An odd number of wire stages keeps the head at
# the near end, next to the chain's source. Chains that don't time each
# other's pins are tried together, so that each trial costs one timing
# update: one update for each chain took 5 minutes a chain.
proc add_delay_chains {chains} {
  upvar corners corners
  foreach chain $chains {
    lassign $chain name pins ends measure
    foreach corner $corners {
      set error($name,0,$corner) [{*}$measure $corner]
    }
  }
  foreach trial {{1 0} {3 0} {3 1}} key {first each single} {
    set heads {}
    foreach chain $chains {
      lassign $chain name pins ends measure
      lappend heads [build_delay_chain ${name}_trial $pins $ends {*}$trial]
    }
    estimate_parasitics -placement
    foreach chain $chains head $heads {
      lassign $chain name pins ends measure
      foreach corner $corners {
        set error($name,$key,$corner) [{*}$measure $corner]
      }
      for {set i [tcl::mathop::+ {*}$trial]} {$i > 0} {incr i -1} {
        set head [remove_delay_stage $head]
      }
    }
  }

  set report {}
  foreach chain $chains {
    lassign $chain name pins ends measure
    foreach corner $corners {
      set zero                  $error($name,0,$corner)
      set delay(first,$corner)  [expr {$zero - $error($name,first,$corner)}]
      set delay(each,$corner)   [expr {($error($name,first,$corner) - $error($name,each,$corner)) / 2}]
      set delay(single,$corner) [expr {$error($name,each,$corner) - $error($name,single,$corner)}]
    }

    set best {0 0}
    set least ""
    for {set wire 0} {$wire <= 31} {incr wire} {
      for {set buffer 0} {$buffer <= 30} {incr buffer} {
        if {($wire == 0 && $buffer > 0) || ($wire > 0 && $wire % 2 == 0)} {
          continue
        }
        set worst 0.0
        foreach corner $corners {
          set left $error($name,0,$corner)
          if {$wire > 0} {
            set left [expr {$left - $delay(first,$corner) - ($wire - 1) * $delay(each,$corner)
                            - $buffer * $delay(single,$corner)}]
          }
          set worst [expr {max($worst, abs($left))}]
        }
        if {$least eq "" || $worst < $least} {
          set least $worst
          set best [list $wire $buffer]
        }
      }
    }
    build_delay_chain $name $pins $ends {*}$best
    lappend report [format "cts: %s: %d wire and %d buffer stages, %.1f ps off at worst, stages of %.1f and %.1f ps (slow), %.1f and %.1f ps (fast)"                       $name {*}$best $least $delay(each,slow) $delay(single,slow) $delay(each,fast) $delay(single,fast)]
  }
  estimate_parasitics -placement
  puts [join $report "\n"]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The tree builder builds each gated clock on its own, so under a tap the
# gated registers arrived 60 to 100 ps after the ungated ones. The branch of
# the ungated registers gets the difference as a chain at its root.
proc gate_error {gated ungated corner} {
  return [expr {[group_mean $gated $corner] - [group_mean $ungated $corner]}]
}
set gate_chains {}
foreach tap {clk_tap_south ctl_clk_tap_south} {
  set gated   [tap_registers $tap 1]
  set ungated [tap_registers $tap 0]
  if {![llength $gated] || ![llength $ungated]} {
    continue
  }
  set roots {}
  foreach iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [$load findITerm GCLK] ne "NULL"} {
      continue
    }
    if {[$load findITerm Y] eq "NULL" || ![llength [tap_registers [$load getName] 1]]} {
      lappend roots $iterm
    }
  }
  lassign [[lindex $roots 0] getAvgXY] found x y
  set here [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend gate_chains [list ${tap}_ungated_delay $roots [list $here $here] [list gate_error $gated $ungated]]
}
add_delay_chains $gate_chains

# ----------------------------------------------------------------------------
# South band and sequencer
# ----------------------------------------------------------------------------

# The south band's clk tap and the sequencer's pin hang on the trunk's branch
# to the lowest tile, so that their clock shares the trunk with the tiles'.
# The trunk's extracted delay then moves them with the tiles, and the
# timer's path pessimism drops on the paths between them. Their chains run
# in the south band east of the sequencer, and the ctl_clk tap's chain from
# its own port in the west strip.
set sequencer_box [[$sequencer_pin getInst] getBBox]
set chain_low     [expr {double([$sequencer_box yMin]) / $dbu + 1}]
set chain_high    [expr {$chain_low + $::stage_wire}]
set west_strip    [expr {double([$die xMin] + [$sequencer_box xMin]) / 2 / $dbu}]
set east_strip    [expr {double([$die xMax] + [$sequencer_box xMax]) / 2 / $dbu}]
proc strip_ends {x} {
  upvar chain_low low chain_high high
  return [list [list $x $low] [list $x $high]]
}


set lowest_leaf [[lindex $tile_pins 0] getNet]

set tap [$block findInst clk_tap_south]
[$tap findITerm A] disconnect
[$tap findITerm A] connect $lowest_leaf
set tap_chains {}
lappend tap_chains [list clk_tap_south_delay [list [$tap findITerm A]] [strip_ends [expr {$east_strip - 1.5}]] \
                      [list tap_error [tap_registers clk_tap_south]]]

set ::sequencer_clock_pin [[$sequencer_pin getInst] getName]/clk
$sequencer_pin disconnect
$sequencer_pin connect $lowest_leaf
lappend tap_chains [list sequencer_clock_delay [list $sequencer_pin] [strip_ends [expr {$east_strip - 0.2}]] \
                      sequencer_error]

set tap [$block findInst ctl_clk_tap_south]
lappend tap_chains [list ctl_clk_tap_south_delay [list [$tap findITerm A]] [strip_ends [expr {$west_strip - 0.6}]] \
                      [list tap_error [tap_registers ctl_clk_tap_south]]]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Each channel's tap hangs on the trunk's last buffer below the tile, through
# a chain that runs along the channel, so that the channel's registers share
# the trunk with their tile.
foreach pin $tile_pins {
  set tile  [$pin getInst]
  set leaf  [$pin getNet]
  set y     [channel_below [[$tile getBBox] yMin]]
  set tap   [$block findInst clk_tap_channel[lsearch $tile_pins $pin]]
  [$tap findITerm A] connect $leaf
  set ends  [list [list [expr {$strip_x - 8}] [expr {$y - 2 * $::row_pitch}]] \
                  [list [expr {$strip_x - 8 - $::stage_wire}] [expr {$y - 2 * $::row_pitch}]]]
  lappend tap_chains [list [$tap getName]_delay [list [$tap findITerm A]] $ends \
                        [list tap_error [tap_registers [$tap getName]]]]
}
add_delay_chains $tap_chains

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance report
# ----------------------------------------------------------------------------

foreach corner $corners {
  set line [format "cts: %-4s tile registers %6.1f ps, sequencer %6.1f, taps" \
              $corner [tile_target $corner] \
              [expr {[clock_arrival $::sequencer_clock_pin $corner] + [dict get $::partition_clock mem_seq $corner mean]}]]
  foreach inst [lsort [lmap inst [$block getInsts] {
    if {![regexp {^(clk|ctl_clk)_tap_[a-z0-9]+$} [$inst getName]]} continue
    $inst getName
  }]] {
    append line [format " %s %6.1f" $inst [group_mean [tap_registers $inst] $corner]]
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Timing repair on the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, which the SDC finds
# only once the tree is built. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Stream inputs stay as they are. Their hold at the fast corner rests on the
# clock offset above, and hold buffers on the 4,000 inputs under the margin
# filled the side strips until the port buffers could not be placed. The net
# from each port to its buffer and on to the tile is kept from repair, and
# what is left shows in sign-off.
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mem_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^st_[ew]_in\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    $net setDoNotTouch 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        [$input getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
}
puts "cts: $kept stream input nets kept from repair"

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_connect
