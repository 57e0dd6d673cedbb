# ============================================================================
# eco.tcl: uncorrectable flags and interrupt mask on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source /opt/signoff/sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] .. .. flow common eco_logic.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Port budgets count from the tree's mean arrival, known once the SPEF is read
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_design {label} {
  foreach corner {slow fast} {
    puts [format "eco %-7s %-4s setup %7.1f ps, hold %7.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
report_design before

set before_nets   [eco_snapshot]
set before_places [eco_locations]
remove_fillers
set cone [eco_read_cone $::env(ECO_CONE)]

# ----------------------------------------------------------------------------
# New flops on existing clock leaves and scan chains
# ----------------------------------------------------------------------------

# Each new flop takes the clock net, scan enable and chain position of a flop
# already on the leaf that it joins, and follows that flop in its chain: the
# flags the clear toggle's ungated clk leaf (chain 14), the clear select and
# mask the ctl_clk leaves of the clear select and the interrupt flag (chain 15).
set neighbours {
  {u_errors.uncorrectable_flags*  u_errors.toggle_seen*}
  {u_regs.clear_select*           u_regs.clear_select*}
  {u_regs.irq_mask*               u_regs.irq_flag*}
}

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  return NULL
}

# The next flop's scan input, also where hold buffers stand between the two
# A flop that ends its chain drives scan_out through the port buffer, so the
# new flop then goes in ahead of that buffer.
proc scan_successor {inst} {
  set queue [list [[$inst findITerm QN] getNet] {}]
  while {[llength $queue]} {
    set queue [lassign $queue net first]
    if {$first ne "" && [llength [$net getBTerms]]} {
      return $first
    }
    foreach load [eco_loads $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[eco_is_buffer [$load getInst]]} {
        lappend queue [[[$load getInst] findITerm Y] getNet] [expr {$first eq "" ? $load : $first}]
      }
    }
  }
  utl::error FLW 941 "eco: no scan successor after [$inst getName]"
}

set flops {}
set last {}
foreach entry [dict get $cone pin] {
  lassign $entry name pin net master_name
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  regsub {^DFFHQN} $master_name SDFH scan_name
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    utl::error FLW 942 "eco: no scan flop for $master_name"
  }
  set reference NULL
  foreach pair $neighbours {
    lassign $pair pattern neighbour
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set key $neighbour
      set reference [find_inst $neighbour]
      break
    }
  }
  if {$reference eq "NULL"} {
    utl::error FLW 943 "eco: no neighbour flop for $name"
  }
  if {[dict exists $last $key]} {
    set previous [dict get $last $key]
  } else {
    set previous $reference
  }

  set flop [odb::dbInst_create $block $master $name]
  $flop setLocation {*}[$reference getLocation]
  set output [odb::dbNet_create $block "$::env(ECO_PREFIX)flop_[llength $flops]"]
  [$flop findITerm QN]  connect $output
  [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
  [$flop findITerm SE]  connect [[$reference findITerm SE] getNet]

  set successor [scan_successor $previous]
  set chain [$successor getNet]
  $successor disconnect
  $successor connect $output
  [$flop findITerm SI] connect $chain
  dict set last $key $flop

  puts "eco: $name on [[[$reference findITerm CLK] getNet] getName] after [$previous getName]"
  lappend flops $flop
}

# ----------------------------------------------------------------------------
# Cone swap
# ----------------------------------------------------------------------------

set pins [lmap entry [dict get $cone pin] {
  lassign $entry name pin
  [$block findInst $name] findITerm $pin
}]
set cells [concat $flops [eco_swap $cone $pins $::env(ECO_PREFIX)]]
global_connect

# ----------------------------------------------------------------------------
# New loads on old nets behind a buffer of their own
# ----------------------------------------------------------------------------

# The read decode hangs new loads on nets that old gates drive. Their routed
# wire is not seen before routing, and in run 46 the inverter behind
# axi_araddr[3] then drove 9 pins at 196 ps of slew, so that read_buffer[9],
# outside the cone, missed setup at SS by 59.9 ps. Each such net keeps its
# old loads and gets one buffer, placed with the new cells, that drives the
# new loads alone, so that every old path sees one pin more and no more.
proc isolate_new_loads {cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx2_ASAP7_75t_R]
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set seen {}
  set buffers {}
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] ||
          [$net getSigType] eq "CLOCK" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $new [[$driver getInst] getName]]} {
        continue
      }
      set new_loads {}
      set old_loads 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[dict exists $new [[$load getInst] getName]]} {
          lappend new_loads $load
        } else {
          incr old_loads
        }
      }
      if {!$old_loads || ![llength $new_loads]} {
        continue
      }
      set name "$::env(ECO_PREFIX)isolate_[llength $buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $new_loads {
        $load disconnect
        $load connect $output
      }
      lassign [[lindex $new_loads 0] getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "eco: [llength $new_loads] new loads of [$net getName] behind $name, $old_loads old loads kept"
      lappend buffers $buffer
    }
  }
  return $buffers
}
set isolation [isolate_new_loads $cells]
set cells [concat $cells $isolation]
puts "eco: [llength $isolation] old nets give their new loads a buffer of their own"

# ----------------------------------------------------------------------------
# Placement in the south band
# ----------------------------------------------------------------------------

eco_place $cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------------

# The new nets are estimated from their placement, and every other net keeps
# the parasitics of the routed base, so that both clock trees are timed as
# built. Without the estimate, hold repair strung up to 13 buffers on the
# read decode's nets, and once routed the read buffer missed setup at SS by
# 83.6 ps (run 44).
proc estimate_new_nets {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
estimate_new_nets
report_design placed

# ----------------------------------------------------------------------------
# Hold on the branches into the new read decode
# ----------------------------------------------------------------------------

# The ctl_clk tree reaches the read buffer about 155 ps after the clk tree
# reaches the error registers at FF, and 72 ps after the ctl_clk mean from
# which the AXI4-Lite inputs count. The new decode joins the registers and
# the address late in its paths. A hold buffer in front of the read buffer
# would also delay the address, which has little setup to spare at SS, and
# the repair stopped at -90.4 ps with RSZ-0064. The delay therefore goes on
# each register's or input's own branch into the first new cell, after any
# buffers of the base: a chain of delay cells as long as the worst hold
# path through that branch needs and the worst setup path through it allows.
# The chains are made of BUFx2, which gives 12 ps at FF and 28 ps at SS in
# a chain of its own (Liberty, before the 5% derate), where HB4xp67 gives
# 36 and 100 ps on a light load. BUFx2 thus costs less setup at SS for each
# ps of hold at FF, and its delay rises little with wire, while each HB4xp67
# of run 61's chains took up to 154 ps at SS once routed. The FF figure is
# the derated one, the SS figure leaves room for the routed wire.
set delay_cell BUFx2_ASAP7_75t_R
set delay_fast 11.4
set delay_slow 35.0
set new_names {}
foreach inst $cells {
  dict set new_names [$inst getName] 1
}

# The first new cell's input on a path that leaves a register or an input
# port and passes only buffers before it, or NULL
proc launch_load {pins new_names} {
  set iterms [lmap pin $pins {
    expr {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" ? "NULL" : $iterm}
  }]
  set launch -1
  foreach iterm $iterms index [lsearch -all $iterms *] {
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] &&
        ![[[$iterm getInst] getMaster] isBlock]} {
      set launch $index
      break
    }
  }
  if {$launch >= 0} {
    set register [[lindex $iterms $launch] getInst]
    set step [expr {[lindex $iterms $launch-1] ne "" && [lindex $iterms $launch-1] ne "NULL" &&
                    [[lindex $iterms $launch-1] getInst] ne $register ? -1 : 1}]
  } elseif {[lindex $iterms 0] eq "NULL"} {
    set launch 0
    set step 1
  } elseif {[lindex $iterms end] eq "NULL"} {
    set launch [expr {[llength $iterms] - 1}]
    set step -1
  } else {
    return NULL
  }
  for {set index [expr {$launch + $step}]} {$index >= 0 && $index < [llength $iterms]} {incr index $step} {
    set iterm [lindex $iterms $index]
    if {$iterm eq "NULL"} {
      return NULL
    }
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      return $iterm
    }
    if {![eco_is_buffer [$iterm getInst]]} {
      return NULL
    }
  }
  return NULL
}

# Worst setup slack at SS of the paths through a pin, in ps
proc setup_through {iterm} {
  set worst 1e6
  foreach path_end [find_timing_paths -through [get_pins [eco_pin_name $iterm]] -path_delay max \
                      -corner slow] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# A delay cell drives little wire well: routed at 16 to 19 fF a stage, the
# HB4xp67 of run 50's chains gave 466 ps of slew. Each chain is therefore
# kept at its load, where it was created, and the branch's own driver drives
# the wire up to it.
set chained {}
set chain_cells {}
set chain_loads {}
set chains 0
for {set round 0} {$round < 4} {incr round} {
  set needs {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
                      -endpoint_path_count 200 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set load [launch_load [[$path_end path] pins] $new_names]
    if {$load eq "NULL"} {
      continue
    }
    set need [expr {$::env(ECO_HOLD_MARGIN) - [$path_end slack] * 1e12}]
    set key [eco_pin_name $load]
    if {![dict exists $needs $key] || $need > [lindex [dict get $needs $key] 1]} {
      dict set needs $key [list $load $need]
    }
  }
  set added 0
  dict for {key entry} $needs {
    lassign $entry load need
    set room [expr {[setup_through $load] - $::env(ECO_SETUP_MARGIN)}]
    set count [expr {min(int(ceil($need / $delay_fast)), int(floor($room / $delay_slow)))}]
    if {$count < 1} {
      puts [format "eco hold: no setup room in front of %s for %.1f ps" $key $need]
      continue
    }
    set input [$load getNet]
    lassign [$load getAvgXY] found x y
    set master [$db findMaster $delay_cell]
    for {set index 0} {$index < $count} {incr index} {
      set name "$::env(ECO_PREFIX)hold_chain_${chains}_$index"
      set inst [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      dict set new_names $name 1
      dict set chained $name 1
      dict lappend chain_cells $chains $inst
      set input $output
    }
    dict set chain_loads $chains $load
    $load disconnect
    $load connect $input
    puts [format "eco hold: %d %s in front of %s for %.1f ps, %.1f ps of setup room" \
            $count $delay_cell $key $need $room]
    incr chains
    incr added
  }
  if {!$added} {
    report_checks -path_delay min -corner fast
    break
  }

  # Chains are legalized before they are timed. In run 50 a chain stacked on
  # its load's pin was timed as one point, then spread over 35 um of the
  # south band, and routed with up to 19 fF a stage (setup -428.7 ps at SS).
  eco_place $cells $chained
  estimate_new_nets
}
report_design branches

set new {}
foreach inst $cells {
  dict set new [$inst getName] 1
}

# The read decode hangs new loads on nets that old gates drive, and their
# slew cost the AXI4-Lite read buffer 26 ps of setup at SS (the input buffer
# of axi_araddr[5] drives 33 pins). Those drivers may change size in place,
# and take hold buffers on their own nets.
set drivers {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set owner [$driver getInst]
    if {![dict exists $new [$owner getName]] && ![[$owner getMaster] isSequential] &&
        ![[$owner getMaster] isBlock]} {
      dict set drivers [$owner getName] [list $owner [[$owner getMaster] getName]]
    }
  }
}
set repaired [eco_repair [concat $cells [lmap {name entry} $drivers {lindex $entry 0}]] \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
set cells [lmap inst $repaired {expr {[dict exists $drivers [$inst getName]] ? [continue] : $inst}}]

set resized {}
dict for {name entry} $drivers {
  lassign $entry inst master
  if {[[$inst getMaster] getName] ne $master} {
    dict set resized $name 1
  }
}
eco_legalize $resized
puts "eco: [dict size $drivers] old drivers of new loads, [dict size $resized] of them resized"

# ----------------------------------------------------------------------------
# Hold on old endpoints
# ----------------------------------------------------------------------------

# The new flops load existing clock leaves and the new loads slow old
# drivers, and the repair above touches only the new nets. Each old endpoint
# that the change brings under the hold margin takes hold buffers on the net
# into its own data pin, and on no other net.
proc repair_old_hold {cells hold_margin setup_margin} {
  set block [ord::get_db_block]
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set nets {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    if {[catch {sta::sta_to_db_pin [$path_end pin]} iterm] || $iterm eq "" || $iterm eq "NULL" ||
        [dict exists $new [[$iterm getInst] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
      puts [format "eco old hold: %s at %.1f ps" [eco_pin_name $iterm] [expr {[$path_end slack] * 1e12}]]
    }
  }
  if {![dict size $nets]} {
    return {}
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets [dict keys $nets]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp
  unset_dont_touch [get_nets *]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  puts "eco old hold: [llength $added] hold buffers on [dict size $nets] old nets"
  return $added
}
set cells [concat $cells [repair_old_hold $cells $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]]

eco_place $cells $chained

# Chains at their loads' final places
# A load that moved after its chain was made left the chain behind, and the
# legalizer can split a chain between two free spots. Routed, such a hop
# took 16.5 fF through one HB4xp67 (setup -276.2 ps at SS), so each chain is
# put on its load's pin again and legalized alone.
dict for {chain load} $chain_loads {
  lassign [$load getAvgXY] found x y
  foreach inst [dict get $chain_cells $chain] {
    $inst setLocation $x $y
  }
}
eco_legalize $chained
dict for {chain load} $chain_loads {
  set xs {}
  set ys {}
  foreach inst [concat [dict get $chain_cells $chain] [list [$load getInst]]] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
  puts [format "eco chain %d: %d cells within %.2f um of their load" $chain [llength [dict get $chain_cells $chain]] $span]
}

check_placement -verbose
estimate_new_nets
report_design repaired
set new_pins [get_pins -of_objects [get_cells [lmap inst $cells {$inst getName}]]]
report_checks -path_delay max -through $new_pins -fields {slew cap fanout}
report_checks -path_delay min -through $new_pins

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

lassign [eco_changed_nets $before_nets $before_places] nets moved
set new {}
foreach inst $cells {
  dict set new [$inst getName] 1
}
set moved_old [lmap name $moved {expr {[dict exists $new $name] ? [continue] : $name}}]
puts "eco: [llength $cells] cells added, [llength $flops] of them flops, [llength $moved_old] of\
      [llength [dict keys $before_places]] instances moved, [llength $nets] nets to route again"

set file [open $::env(ECO_NETS) a]
puts $file [join $nets "\n"]
close $file
set file [open $::env(ECO_CELLS) a]
puts $file [join $moved "\n"]
close $file

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
