# ============================================================================
# read_database.tcl: open the odb, DEF or netlist named by FLOW_DATABASE
# ============================================================================

# A DEF or a netlist is read with the flow's LEFs and every threshold flavor
# of the cell library, whatever ASAP7_USE_VT offers at the moment, so that
# final netlists and small test layouts can stand in for a database.
set database $::env(FLOW_DATABASE)
if {![file exists $database]} {
    error "no database $database"
}
if {[file extension $database] in {.def .v}} {
    set lefs [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        if {[file normalize $lef] ni [lmap known $lefs {file normalize $known}]} {
            lappend lefs $lef
        }
    }
    read_lef $::env(TECH_LEF)
    foreach lef $lefs {
        read_lef $lef
    }
}
switch [file extension $database] {
    .def {
        read_def $database
    }
    .v {
        read_verilog $database
        link_design $::env(DESIGN_NAME)
    }
    default {
        read_db $database
    }
}
