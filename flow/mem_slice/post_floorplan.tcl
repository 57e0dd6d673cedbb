# ============================================================================
# post_floorplan.tcl: scan flops and placement regions of the slice
# ============================================================================

source [file join [file dirname [info script]] .. common scan_insert.tcl]

set block     [ord::get_db_block]
set die       [$block getDieArea]
set sequencer [$block findInst u_seq]

# ----------------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------------

# The spine register that feeds a tile and that tile's error return register
# stand in the channel right below it, with the inverters on their QN
# outputs. The rest of the top goes to the south band. The regions steer
# global placement only and are dropped after it.
set width  [$die xMax]
set bottom [[$sequencer getBBox] yMax]
set placed {}
set groups {}
for {set t 0} {$t < 4} {incr t} {
  set top    [[[$block findInst u_tile$t] getBBox] yMin]
  set region [odb::dbRegion_create $block channel$t]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region 0 $bottom $width $top
  set group [odb::dbGroup_create $region channel$t]
  foreach inst [$block getInsts] {
    if {![string match "u_spine$t.*" [$inst getName]]} {
      continue
    }
    set members [list $inst]
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      set cell [[$load getInst] getMaster]
      if {[$load isInputSignal] && [regexp {^(INV|BUF)} [$cell getName]]} {
        lappend members [$load getInst]
      }
    }
    foreach member $members {
      $group addInst $member
      dict set placed [$member getName] 1
    }
  }
  lappend groups $group
  set bottom [[[$block findInst u_tile$t] getBBox] yMax]
}

# The initialization's command select feeds all four copies, so it and its
# row counter stand at the root of the spine, in the channel above the
# sequencer's command pins, instead of in the south band. So does the logic
# in front of both, down to cells that also serve elsewhere, such as the
# synchronized reset.
set root [lindex $groups 0]
set pending {}
foreach inst [$block getInsts] {
  if {[string match "u_spine*.command*" [$inst getName]]} {
    lappend pending [[$inst findITerm D] getNet]
  }
  if {[string match "u_init.*" [$inst getName]]} {
    $root addInst $inst
    dict set placed [$inst getName] 1
    if {[$inst findITerm D] ne "NULL"} {
      lappend pending [[$inst findITerm D] getNet]
    }
  }
}
set added 1
while {$added} {
  set added 0
  foreach net [lsort -unique $pending] {
    set driver ""
    set served 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![dict exists $placed [[$iterm getInst] getName]]} {
        set served 0
      }
    }
    if {$driver eq "" || !$served || [dict exists $placed [$driver getName]]
        || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    $root addInst $driver
    dict set placed [$driver getName] 1
    set added 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# South band, beside and below the sequencer
set region [odb::dbRegion_create $block south_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 0 $width [[$sequencer getBBox] yMax]
set group [odb::dbGroup_create $region south_band]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $placed [$inst getName]]} {
    $group addInst $inst
  }
}
