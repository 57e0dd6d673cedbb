# ============================================================================
# ir_estimate.tcl: static IR drop of a placed top for grid studies
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_DATABASE)
source flow/common/pictures.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set out    $::env(IR_OUT)
set supply 0.7
file mkdir $out

# ----------------------------------------------------------------------------
# Grid under study
# ----------------------------------------------------------------------------

if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
  pdngen -ripup
  source $::env(IR_PDN)
  pdngen
  write_db $out/grid.odb
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The stream ports and the tiles' stream outputs carry random data in the
# bench's workload, which gives each port buffer about 0.74 uW as sign-off
# measured it on the routed top (run 28). The partitions draw the power that
# sign-off measured with them in place (IR_TILE_MW, IR_SEQ_MW).
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity 0.2
set_power_activity -input_ports [get_ports st_*] -activity 0.67
set_power_activity -pins [get_pins -of_objects [get_cells u_tile*] -filter "direction == output"] -activity 0.67
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mem_tile { psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_TILE_MW) * 1e-3}] }
    mem_seq  { psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(IR_SEQ_MW) * 1e-3}] }
  }
}
report_power > $out/power.rpt
report_power -instances [get_cells {input* output*}] > $out/power_ports.rpt

# ----------------------------------------------------------------------------
# Drop by rail and region
# ----------------------------------------------------------------------------

# The grid is fed over the full length of its M7 straps. pdngen also leaves
# pins where M6 straps meet the die edge, which would feed the west side
# strip from outside, so the net's pins become one pin on the M7 straps.
set m7 [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        odb::dbBox_create $bpin $m7 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

set drops {}
foreach {net rail} {VDD 1 VSS 0} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$supply * $rail}]
  analyze_power_grid -net $net -voltage_file $out/$net.csv
  set channel [open $out/$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set name [string map {\\ {}} $name]
    set drop [expr {abs($supply * $rail - $volts)}]
    if {![dict exists $drops $name] || [dict get $drops $name] < $drop} {
      dict set drops $name $drop
    }
    dict set place $name [list $x $y]
  }
  close $channel
}

# Regions by query: side strips beside each partition, split into the tile's
# pin bands and its macro band, the channels below each tile, and the band
# with the sequencer
set regions {}
set partitions [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$inst getName] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}]]
set below 0.0
foreach partition $partitions {
  lassign $partition name low high west east
  if {[string match u_tile* $name]} {
    lappend regions [list "channel below $name" 0 $below 1e9 $low]
    set third [expr {($high - $low) * 36.0 / 158.76}]
    foreach {side x0 x1} [list west 0 $west east $east 1e9] {
      lappend regions [list "$name $side south pins" $x0 $low $x1 [expr {$low + $third}]]
      lappend regions [list "$name $side macros" $x0 [expr {$low + $third}] $x1 [expr {$high - $third}]]
      lappend regions [list "$name $side north pins" $x0 [expr {$high - $third}] $x1 $high]
    }
  } else {
    lappend regions [list "south band and $name" 0 0 1e9 $high]
  }
  set below $high
}
lappend regions [list "above the tiles" 0 $below 1e9 1e9]

set report [open $out/drop.rpt w]
puts $report [format "%-28s %8s %8s" region cells "worst %"]
set worst 0.0
foreach region $regions {
  lassign $region label x0 y0 x1 y1
  set cells 0
  set most  0.0
  dict for {name drop} $drops {
    lassign [dict get $place $name] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr cells
      set most [expr {max($most, $drop)}]
    }
  }
  set worst [expr {max($worst, $most)}]
  puts $report [format "%-28s %8d %8.2f" $label $cells [expr {100 * $most / $supply}]]
}
puts $report [format "%-28s %8s %8.2f" worst "" [expr {100 * $worst / $supply}]]
close $report
puts [exec cat $out/drop.rpt]
draw_ir_drop $out/drop.png 1 $drops $supply
