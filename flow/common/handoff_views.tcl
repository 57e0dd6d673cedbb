# ============================================================================
# handoff_views.tcl: hand-off Liberty at one corner, and the LEF
# ============================================================================

set design  $::env(DESIGN_NAME)
set results $::env(HANDOFF_RESULTS)
set corner  $::env(HANDOFF_CORNER)
set output  $::env(HANDOFF_DIR)

utl::info FLW 911 "$design $corner view from $results/6_final.odb"
read_db $results/6_final.odb
source $::env(PLATFORM_TCL)

# One corner a session. With several loaded, the fast view got the slow
# corner's clock-to-output.
set cells [dict get {ss WC tt TC ff BC} $corner]
set libraries $::env(${cells}_NLDM_LIB_FILES)
if {[info exists ::env(HANDOFF_BLOCK_LIBS)] && $::env(HANDOFF_BLOCK_LIBS) ne ""} {
  lappend libraries {*}[string map [list CORNER $corner] $::env(HANDOFF_BLOCK_LIBS)]
} else {
  lappend libraries {*}$::env(ADDITIONAL_LIBS)
}
foreach library $libraries {
  read_liberty $library
}

read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional constraints as handed off, without set_driving_cell and
# set_case_analysis. write_timing_model adds the input driver into every arc,
# and case analysis on scan_en would remove the scan arcs that shift mode
# times at the next level.
set source [open $::env(HANDOFF_FUNC_SDC)]
set lines [split [read $source] "\n"]
close $source
set filtered $::env(HANDOFF_WORK)/${design}_$corner.sdc
file mkdir [file dirname $filtered]
set sink [open $filtered w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line] && ![string match "set_case_analysis *" $line]} {
    puts $sink $line
  }
}
close $sink
read_sdc $filtered

# The model counts from the clock pin, so no source latency goes into it
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib

# Supply pins and layers do not change with the corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
