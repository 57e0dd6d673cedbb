# ============================================================================
# handoff_sdc.tcl: self-contained constraints of one mode
# ============================================================================

set design  $::env(DESIGN_NAME)
set results $::env(HANDOFF_RESULTS)
set output  $::env(HANDOFF_OUTPUT)
file mkdir [file dirname $output]

utl::info FLW 910 "$design $::env(HANDOFF_MODE) constraints from $::env(HANDOFF_SDC) on $results/6_final.odb"
read_db $results/6_final.odb
source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------------
# Corners and parasitics
# ----------------------------------------------------------------------------

# The three corners are loaded together, so that the port budgets count from
# the register nearest the mean clock arrival at every corner. The platform
# has one extraction rule set, so every corner reads the same SPEF.
define_corners ss tt ff
foreach {corner cells} {ss WC tt TC ff BC} {
  set libraries $::env(${cells}_NLDM_LIB_FILES)
  if {[info exists ::env(HANDOFF_BLOCK_LIBS)] && $::env(HANDOFF_BLOCK_LIBS) ne ""} {
    lappend libraries {*}[string map [list CORNER $corner] $::env(HANDOFF_BLOCK_LIBS)]
  } else {
    lappend libraries {*}$::env(ADDITIONAL_LIBS)
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's SDC sources the sign-off tool's clock arrival helper. On a built
# tree that helper turns each port budget into a delay against a reference
# pin, which write_sdc then records as a plain command.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set written $output.timer
write_sdc -no_timestamp $written

# Banner naming the source, ahead of the timer's text
set source [open $written]
set text [read $source]
close $source
file delete $written
set sink [open $output w]
puts $sink "# [string repeat = 76]"
puts $sink "# [file tail $output]: $::env(HANDOFF_MODE) mode, written by write_sdc"
puts $sink "# [string repeat = 76]"
puts $sink ""
puts $sink "# Written by flow/common/handoff_sdc.tcl from $::env(HANDOFF_SDC)"
puts $sink "# on the final database. The reason for each exception stands in that file."
puts $sink ""
puts -nonewline $sink $text
close $sink
