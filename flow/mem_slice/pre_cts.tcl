# ============================================================================
# pre_cts.tcl: register groups of the top under clock taps
# ============================================================================

source [file join [file dirname [info script]] .. common pre_cts.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The south band and each channel hold a group of the top's registers. The
# south band runs up beside the sequencer. A register in a side strip belongs
# to the band nearest to it.
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getMaster] getName]
}]]
set bands {}
set bottom [[$block getCoreArea] yMin]
foreach span $partitions {
  lassign $span low high master
  if {$master ne "mem_tile"} {
    set low $high
  }
  lappend bands [list $bottom $low]
  set bottom $high
}

proc nearest_band {y} {
  upvar bands bands
  set best 0
  set distance ""
  set index 0
  foreach band $bands {
    lassign $band low high
    set gap [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
      set best $index
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock taps
# ----------------------------------------------------------------------------

# The tree builder would spread one tree over the whole strip, which clocked
# the channels up to 220 ps apart. Each band's registers and clock gates get a
# tap buffer of their own instead, at their centre, and the tree builder
# builds one small tree under each tap. post_cts.tcl feeds the taps.
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_nets {}
foreach port {clk ctl_clk} {
  set net [[$block findBTerm $port] getNet]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [nearest_band $y] [list $iterm $x $y]
  }
  dict for {band members} $groups {
    set name [expr {$band == 0 ? "${port}_tap_south" : "${port}_tap_channel[expr {$band - 1}]"}]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / double([llength $members])}]
      set y [expr {$y + [lindex $member 2] / double([llength $members])}]
    }
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [expr {round($x)}] [expr {round($y)}]
    $tap setPlacementStatus PLACED
    lappend tap_nets ${name}_net
    puts "cts: $name drives [llength $members] clock pins"
  }
}

# Gated clocks get trees of their own
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tap_nets [[$gated getNet] getName]
  }
}

detailed_placement

# The list replaces the flow's own arguments, which it reads after this hook
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                       -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
                       -clk_nets $tap_nets]
