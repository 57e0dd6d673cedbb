# ============================================================================
# eco_cone.tcl: cone of register pins in a patched netlist
# ============================================================================

# Reads the patched RTL's synthesized netlist and writes the input cone of the
# pins that ECO_PINS names ({INSTANCE_PATTERN PIN} entries) to ECO_CONE, for
# the ECO script on the routed database. Linked flat, the netlist names every
# register as that database does.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_logic.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

set pins [eco_find_pins $::env(ECO_PINS)]
if {![llength $pins]} {
  utl::error FLW 931 "eco cone: no pin matches $::env(ECO_PINS)"
}
eco_write_cone $::env(ECO_CONE) $pins
