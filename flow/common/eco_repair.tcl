# ============================================================================
# eco_repair.tcl: timing repair on a routed database, one mode
# ============================================================================

# Runs once for each mode, each time in a session of its own, because a mode
# comes with its own SDC and the timer cannot drop one. The repaired cells
# and the nets whose pins changed are listed for eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] eco_legalize.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Port budgets count from the tree's mean arrival, which the SDC finds only
# once the tree is built and the parasitics are read
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Connections before the repair
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set before_nets  {}
set before_cells {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco %s %-6s %-4s setup %7.1f ps, hold %7.1f ps" $::env(ECO_MODE) $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

remove_fillers
report_slack before

if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  source $::env(ECO_PRE_REPAIR_TCL)
}

# Clock pins over the slew limit get a repeater halfway from their driver,
# on their own branch of the net. The tree builder had routed a few leaf
# nets across a pin band, where detailed routing took long detours.
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  set dbu [$block getDbUnitsPerMicron]
  set late {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend late [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
    }
  }
  set count 0
  dict for {name sinks} $late {
    set net    [[lindex $sinks 0] getNet]
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x0 y0
    set x1 0
    set y1 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      set x1 [expr {$x1 + $x / [llength $sinks]}]
      set y1 [expr {$y1 + $y / [llength $sinks]}]
    }
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_repeater_$count]
    set branch [odb::dbNet_create $block clock_repeater_${count}_net]
    $branch setSigType CLOCK
    foreach sink $sinks {
      $sink disconnect
      $sink connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $branch
    $inst setLocation [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]
    $inst setPlacementStatus PLACED
    puts "eco clock slew: [llength $sinks] pins of $name over $::env(ECO_CLOCK_SLEW) ps, repeater at\
          [format {%.1f %.1f} [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] um"
    incr count
  }
}

# Slew and capacitance where routing went longer than its estimate
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent 5
report_slack after

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

# Every other cell is locked, so that only the repair's own cells move, and
# each stays on the side of every block where the repair put it
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
eco_legalize $changed_cells
check_placement -verbose
puts "eco $::env(ECO_MODE): [dict size $changed_cells] cells new or resized"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net is routed again where its pins changed, or where a cell on it is new,
# resized or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend changed_nets $name
  }
}
set file [open $::env(ECO_NETS) a]
puts $file [join $changed_nets "\n"]
close $file
set file [open $::env(ECO_CELLS) a]
puts $file [join [dict keys $moved] "\n"]
close $file
puts "eco $::env(ECO_MODE): [llength $changed_nets] nets to route again"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
