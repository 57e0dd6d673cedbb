# ============================================================================
# clock_balance.tcl: threshold swaps that balance the top's extracted clock
# ============================================================================

# Extracted, the routed top differed from every estimate that its tree was
# balanced on: the trunk reached tile 3 43 ps before tile 1, and the
# control clock's chain ran late enough for hold to fail from the error
# counters to the AXI4-Lite read buffer. The trunk's branch buffers and the
# delay chains are therefore balanced once more on the extracted layout, by
# swapping them between LVT, RVT and SLVT. The variants share one layout,
# so no wire changes. This session only chooses the swaps and writes them
# to a file, which final_clock_balance.tcl applies.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set corners {slow fast}
set ::swaps {}

foreach design {mem_tile mem_seq} {
  foreach corner $corners {
    source $::env(ABSTRACT_DIR)/${design}_$corner.clock
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_1_balance.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set tiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mem_tile { lappend tiles [list [[$inst getBBox] yMin] $inst] }
    mem_seq  { set ::sequencer_clock_pin [$inst getName]/clk }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set ::tile_clock_pins [lmap inst $tiles {string cat [$inst getName] /clk}]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# The same cell at a slower (RVT) or faster (SLVT) threshold than LVT
proc variant {master direction} {
  regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavor
  set order {SL L R}
  set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc worst {errors} {
  return [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
}

# Swaps candidates one at a time while both corners ask for the same way and
# the larger error falls; measure gives the error at each corner in ps,
# positive where more delay is wanted
proc balance {name candidates measure} {
  upvar corners corners db db block block
  set errors {}
  foreach corner $corners {
    dict set errors $corner [{*}$measure $corner]
  }
  set start $errors
  set swapped 0
  foreach candidate $candidates {
    set slow [dict get $errors slow]
    set fast [dict get $errors fast]
    if {[worst $errors] < 4.0 || $slow * $fast < 0} {
      break
    }
    set inst   [$block findInst $candidate]
    set before [[$inst getMaster] getName]
    set after  [variant $before [expr {$slow > 0 ? "slower" : "faster"}]]
    if {$after eq ""} {
      continue
    }
    $inst swapMaster [$db findMaster $after]
    set trial {}
    foreach corner $corners {
      dict set trial $corner [{*}$measure $corner]
    }
    if {[worst $trial] >= [worst $errors]} {
      $inst swapMaster [$db findMaster $before]
      break
    }
    set errors $trial
    incr swapped
    lappend ::swaps [list $candidate $after]
  }
  puts [format "final balance: %-28s %6.1f / %6.1f ps short before, %6.1f / %6.1f after, %d swapped" \
          $name [dict get $start slow] [dict get $start fast] \
          [dict get $errors slow] [dict get $errors fast] $swapped]
}

# Buffers on the clock path from the clk port to a pin, the pin's driver first
proc clock_path {iterm} {
  set path {}
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path [$inst getName]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $path
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk is balanced from its root down: the two halves of the strip
# first, then the two tiles of each half. The earlier side's own buffers
# are made slower, then the later side's own buffers faster. A buffer is a
# side's own when no tile of the other side is behind it.
set paths {}
foreach tile $tiles pin $::tile_clock_pins {
  dict set paths $pin [clock_path [$tile findITerm clk]]
}
proc own_buffers {pins} {
  upvar paths paths
  set own [dict create]
  dict for {pin path} $paths {
    if {$pin ni $pins} {
      continue
    }
    foreach inst $path {
      set shared 0
      dict for {other others} $paths {
        if {$other ni $pins && $inst in $others} {
          set shared 1
        }
      }
      if {!$shared && $inst ni [dict keys $own]} {
        dict set own $inst [llength [lmap other $pins {
          if {$inst ni [dict get $paths $other]} continue
          set other
        }]]
      }
    }
  }

  # Buffers that more of the side's tiles share come first
  return [lmap entry [lsort -integer -decreasing -index 1 [lmap {inst count} $own {list $inst $count}]] {
    lindex $entry 0
  }]
}
proc side_error {early late corner} {
  set sum 0.0
  foreach pin $late {
    set sum [expr {$sum + [clock_arrival $pin $corner] / [llength $late]}]
  }
  foreach pin $early {
    set sum [expr {$sum - [clock_arrival $pin $corner] / [llength $early]}]
  }
  return $sum
}
set sides [list [lrange $::tile_clock_pins 0 1] [lrange $::tile_clock_pins 2 3]]
foreach {first second} [concat $sides [lindex $sides 0] [lindex $sides 1]] {
  if {[side_error $first $second slow] < 0} {
    lassign [list $second $first] first second
  }
  balance "[join $first +] slower" [own_buffers $first] [list side_error $first $second]
  balance "[join $second +] faster" [own_buffers $second] [list side_error $second $first]
}

# ----------------------------------------------------------------------------
# Taps and sequencer
# ----------------------------------------------------------------------------

# Each chain's stages, from its head, against the same targets as at the
# clock tree
proc chain {name} {
  set stages {}
  for {set index 1} {[[ord::get_db_block] findInst ${name}_$index] ne "NULL"} {incr index} {
    set stages [linsert $stages 0 ${name}_$index]
  }
  return $stages
}
foreach inst [lsort [lmap inst [$block getInsts] {
  if {![regexp {^(clk|ctl_clk)_tap_[a-z0-9]+$} [$inst getName]]} continue
  $inst getName
}]] {
  balance $inst [chain ${inst}_delay] [list tap_error [tap_registers $inst]]
}
balance sequencer [chain sequencer_clock_delay] sequencer_error

file delete $spef

set file [open $::env(CLOCK_BALANCE_SWAPS) w]
foreach swap $::swaps {
  puts $file $swap
}
close $file
