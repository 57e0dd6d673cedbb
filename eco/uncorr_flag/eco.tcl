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
proc scan_successor {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [eco_loads $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[eco_is_buffer [$load getInst]]} {
        lappend queue [[[$load getInst] findITerm Y] getNet]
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
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_design placed

# The read decode hangs new loads on nets that old gates drive, and their
# slew cost the AXI4-Lite read buffer 26 ps of setup at SS (the input buffer
# of axi_araddr[5] drives 33 pins). Those drivers may change size in place,
# and take hold buffers on their own nets.
set new {}
foreach inst $cells {
  dict set new [$inst getName] 1
}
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

eco_place $cells
check_placement -verbose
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
