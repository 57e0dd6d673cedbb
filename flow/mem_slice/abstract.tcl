# ============================================================================
# abstract.tcl: partition LEF and Liberty at one corner
# ============================================================================

set stem   $::env(ABSTRACT_STAGE)
set design $::env(DESIGN_NAME)
set output $::env(ABSTRACT_DIR)
file mkdir $output

utl::info FLW 906 "$design $::env(ABSTRACT_CORNER) view from $stem.odb"
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# Stage constraints without set_driving_cell. write_timing_model adds the
# input driver into every arc, which would shift the partition's views away
# from what flat timing sees.
set source [open $::env(RESULTS_DIR)/$stem.sdc]
set lines [split [read $source] "\n"]
close $source
set filtered [file join $output ${design}_$::env(ABSTRACT_CORNER).sdc]
set sink [open $filtered w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered

# Parasitics and clocks by stage
set stage [string index $stem 0]
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# A partition that is only placed has no signal wires yet, so its view would
# leave open some layers that it routes on later. Its layers up to M5 are
# obstructed over its core, as in the routed view.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Views
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) \
  $output/${design}_$::env(ABSTRACT_CORNER).lib

# The LEF comes with the slow view. OpenROAD's global router also closes the
# layer above a macro's highest obstruction, so a view that obstructed M6
# would leave no M7 over the partition. M6 leaves the view's obstructions,
# and the top level blocks M6 over each partition with a routing obstruction
# of its own.
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
  set file [open $output/$design.lef]
  set text [read $file]
  close $file
  regsub -all {\n    LAYER M6 ;\n(?:     RECT [^\n]*\n)+} $text "\n" text
  set file [open $output/$design.lef w]
  puts -nonewline $file $text
  close $file
}

# ----------------------------------------------------------------------------
# Register clock arrival
# ----------------------------------------------------------------------------

# The top balances its own registers and the partitions' clock pins against
# the partition's registers, which the Liberty view hides inside its arcs.
# Their mean, earliest and latest clock arrival from the clk pin, in ps and
# without OCV, go to a file beside the view. Taken after the views are
# written, so that the derates stay in them.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set file [open $output/${design}_$::env(ABSTRACT_CORNER).clock w]
puts $file [format "dict set ::partition_clock %s %s {mean %.1f early %.1f late %.1f registers %d}" \
  $design $::env(ABSTRACT_CORNER) \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
close $file
