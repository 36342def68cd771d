# Design loading for a layout stage

# Read the technology and libraries, at the slow corner unless the stage
# names its corners
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $env(CELL_LIBS_$corner) $env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $env(CELL_LIBS) $env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
set_dont_use $env(DONT_USE)
unset_dont_use $env(SIZED_FLOPS)

# Read the stage before, or the synthesized netlist
if {[info exists input_db]} {
    puts "load: $input_db"
    read_db $input_db
} else {
    puts "load: $input_netlist"
    read_verilog $input_netlist
    link_design $env(DESIGN)
}
read_sdc $env(SDC_FILE)

# Set wire values, and the layers once the floorplan has tracks
source $env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $env(LOAD_HOOK)
if {[info exists input_db]} {
    set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
