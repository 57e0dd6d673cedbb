# ============================================================================
# input_hold.tcl: flat hold margin on top registers fed from ports
# ============================================================================

# In shift mode rst_n and scan_in[14] enter the top's own clk registers. The
# top's sign-off times them from its own registers' mean clock arrival, which
# stands 50 ps after the mean over the whole slice at SS, so flat timing
# missed their hold by 7.3 ps (run 39). In the repair these registers carry
# that difference as extra hold uncertainty.
#
# The same difference hides hold misses on the clk ports that reach a
# partition's input pin through buffers alone: flat timing of run 45 missed
# hold at FF in shift mode by 15.8 ps on scan_in[13] into the sequencer's
# first scan flop. Those ports get a second minimum input delay, smaller by
# the difference, so that the repair holds them as flat timing does. The
# stream inputs are left out: their delay cells are sized after the clock
# tree from the estimated flat hold (stream_inputs.tcl).
source [file join [file dirname [info script]] clock_arrival.tcl]
foreach design {mem_tile mem_seq} {
  foreach corner {slow fast} {
    source $::env(ABSTRACT_DIR)/${design}_$corner.clock
  }
}

set shift 0.0
foreach corner {slow fast} {
  set shift [expr {max($shift, [mean_clock_arrival clk $corner] - [flat_mean $corner])}]
}

# Registers whose data or scan input an input port reaches through buffers
# alone
set clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      if {![$master isSequential] || [[$iterm getMTerm] getName] ni {D SI}} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set clock_pin [get_pins [$inst getName]/[[$other getMTerm] getName]]
        if {"clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
          dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
}

# The SDC's 8 ps and the difference
set uncertainty [expr {8 + $shift}]
if {[dict size $clock_pins]} {
  set_clock_uncertainty -hold $uncertainty [dict values $clock_pins]
}
puts [format "input hold: %d clk registers fed from ports, hold uncertainty %.1f ps" \
        [dict size $clock_pins] $uncertainty]

# Ports of clk that reach a partition's input pin through buffers alone. The
# ports of ctl_clk (chain 15, AXI4-Lite, the control reset), the case-analysis
# constants of shift mode and the stream inputs are left out by name, as the
# constraints list them.
proc partition_fed_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
        || [regexp {^(st_|axi_|ctl_rst_n$|scan_in\[15\]$|scan_en$|test_mode$)} $name]} {
      continue
    }
    set queue [list $net]
    set found 0
    while {[llength $queue] && !$found} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$master isBlock]} {
          set found 1
          break
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$found} {
      lappend ports [get_ports $name]
    }
  }
  return $ports
}

set fed_ports [partition_fed_ports]
if {[llength $fed_ports]} {
  set_input_delay {*}[at_mean_arrival clk] -min -add_delay [expr {-$shift}] $fed_ports
}
puts [format "input hold: %d clk ports into partition pins, minimum input delay %.1f ps: %s" \
        [llength $fed_ports] [expr {-$shift}] [lmap port $fed_ports {get_name $port}]]
