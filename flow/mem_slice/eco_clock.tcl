# ============================================================================
# eco_clock.tcl: later clock at the sequencer for its op port
# ============================================================================

# op_valid runs the longest input path inside the sequencer, and once the
# top was extracted it missed setup by 23 ps at SS. One buffer in front of
# u_seq/clk moves the sequencer's registers later. Candidates are tried from
# the fastest, and the first that gives the op port its setup margin is
# kept, as long as the op port's hold at FF and the sequencer's outputs keep
# their margins. None is added where the port already meets setup.
set margin $::env(ECO_SETUP_MARGIN)

proc worst_slack_through {pins corner min_max} {
  set worst 1e30
  foreach end [find_timing_paths -through $pins -path_delay $min_max -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

set op_pins     [get_pins {u_seq/op_valid u_seq/op_data[*]}]
set output_pins [get_pins {u_seq/cmd_* u_seq/op_ready}]

proc port_slacks {} {
  upvar op_pins op_pins output_pins output_pins
  list [worst_slack_through $op_pins slow max] [worst_slack_through $op_pins fast min] \
    [worst_slack_through $output_pins slow max]
}

lassign [port_slacks] setup hold output
puts [format "eco clock: op port setup %.1f ps, hold %.1f ps, outputs %.1f ps" $setup $hold $output]
if {$setup < $margin} {
  set block  [ord::get_db_block]
  set pin    [$block findITerm u_seq/clk]
  set input  [$pin getNet]
  set driver [[$input getFirstOutput] getInst]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] sequencer_clock_eco]
  set net    [odb::dbNet_create $block sequencer_clock_eco_net]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set kept ""
  foreach master {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R
                  BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lassign [port_slacks] setup hold output
    puts [format "eco clock: %-22s op port setup %.1f ps, hold %.1f ps, outputs %.1f ps" \
            $master $setup $hold $output]
    if {$hold < $margin || $output < $margin} {
      break
    }
    set kept $master
    if {$setup >= $margin} {
      break
    }
  }
  if {$kept eq ""} {
    $pin disconnect
    $pin connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    puts "eco clock: no buffer keeps the margins"
  } else {
    $inst swapMaster [[ord::get_db] findMaster $kept]
    puts "eco clock: $kept in front of u_seq/clk"
  }
}
