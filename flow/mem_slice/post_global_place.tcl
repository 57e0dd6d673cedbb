# ============================================================================
# post_global_place.tcl: scan chains, channel repeaters and region release
# ============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------

# A net that crosses a partition gets one repeater in every band it reaches
# or passes, so the spine, the error returns and the resets cross each tile
# in one M7 hop from channel to channel. Left to the repair, their buffers
# land over the tiles and are legalized into the side strips. The south band
# runs up beside the sequencer, and channel 0 above it is a band of its own,
# so that a net from the south band to the tiles gets its first repeater
# there and leaves the south band's loads behind.
set partitions [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getMaster] getName]
}]
set bands  {}
set bottom [[$block getCoreArea] yMin]
foreach span [lsort -integer -index 0 $partitions] {
  lassign $span low high master
  if {$master ne "mem_tile"} {
    set low $high
  }
  lappend bands [list $bottom $low]
  set bottom $high
}

# The band that a pin stands in or faces from a partition edge, or none for
# pins deep beside a partition, such as the stream buffers in the side strips
proc band_of {y} {
  upvar bands bands dbu dbu
  for {set index [expr {[llength $bands] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $bands $index] low high
    if {$y > $low - 2 * $dbu && $y < $high + 2 * $dbu} {
      return $index
    }
  }
  return ""
}

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set row_height      [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base        [[$block getCoreArea] yMin]

# Nets that cross a partition, by the band of each pin
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  set loads {}
  set inside 1
  foreach iterm [$net getITerms] {
    set box  [$iterm getBBox]
    set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$band eq ""} {
      set inside 0
      break
    }
    set entry [list $band [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    if {[$iterm isOutputSignal]} {
      set driver $entry
    } else {
      lappend loads $entry
    }
  }
  if {!$inside || $driver eq "" || [llength $loads] == 0} {
    continue
  }
  set home [lindex $driver 0]
  set far [lmap load $loads {
    if {[lindex $load 0] == $home} continue
    lindex $load 1
  }]
  if {[llength $far]} {
    set x [expr {[tcl::mathop::+ {*}$far] / double([llength $far])}]
    lappend crossings [list $x $net $driver $loads]
  }
}

# Each crossing net keeps one lane, the same x in every band, so it crosses
# each tile straight up on M7. The lanes keep the nets' order from west to
# east and stand 0.32 um (five M7 tracks) apart around their mean, so that
# the 170 or so crossings do not crowd the few M7 tracks above the tiles'
# command pins.
set crossings [lsort -real -index 0 $crossings]
set spacing [expr {round(0.32 * $dbu)}]
set count   [llength $crossings]
set centre  [expr {[tcl::mathop::+ {*}[lmap crossing $crossings {lindex $crossing 0}]] / max($count, 1)}]
set first   [expr {round($centre - ($count - 1) * $spacing / 2.0)}]

set repeaters 0
set lane 0
foreach crossing $crossings {
  lassign $crossing natural net driver loads
  set x [expr {$first + $lane * $spacing}]
  incr lane
  set home [lindex $driver 0]

  # Chains upward and downward, built from the far end toward the driver
  foreach direction {1 -1} {
    set far $home
    foreach load $loads {
      set band [lindex $load 0]
      if {($band - $far) * $direction > 0} {
        set far $band
      }
    }
    set next {}
    for {set band $far} {$band != $home} {incr band [expr {-$direction}]} {
      set pins [lmap load $loads {
        if {[lindex $load 0] != $band} continue
        lindex $load 2
      }]
      lassign [lindex $bands $band] low high
      set name "channel_repeater_$repeaters"
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$repeater findITerm Y] connect $output
      foreach pin [concat $pins $next] {
        $pin disconnect
        $pin connect $output
      }
      [$repeater findITerm A] connect $net
      set y [expr {$row_base + (($low + $high) / 2 - $row_base) / $row_height * $row_height}]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set next [list [$repeater findITerm A]]
      incr repeaters
    }
  }
}
utl::info FLW 905 "$repeaters channel repeaters on $count nets that cross partitions"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The legalizer keeps every cell that is not a group member out of a region,
# so repair buffers could not join the spine registers in their channel.
# Global placement has settled the members, and the later steps move cells
# only locally.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Port buffers were fixed for global placement only. Repair may resize them,
# so legalization must be free to shift them along their row.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

global_connect
