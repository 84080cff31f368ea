# Engine design setup

set platform $::env(PLATFORM_DIR)
set out $::env(OUT)
set views $::env(VIEWS)

# Read the physical views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $views/dice_gather.lef

# Read the corners, each with the partition's own view of it
set corners SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
        set corner_args [list -corner $corner]
    }
    foreach vt $::env(REPAIR_VT) {
        foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}VT_${corner}_*.lib] {
            read_liberty {*}$corner_args $lib
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$corner_args $platform/lib/NLDM/$macro.lib
    }
    read_liberty {*}$corner_args $views/dice_gather_$corner.lib
}

# Read the netlist or the previous stage
if {[info exists ::env(STAGE_IN)]} {
    puts "open: $out/$::env(STAGE_IN).odb"
    read_db $out/$::env(STAGE_IN).odb
    if {[info exists ::env(PARTITION_MASTER_SYNC)] && $::env(PARTITION_MASTER_SYNC)} {
        source flow/dice_engine/partition_master.tcl
        sync_partition_master dice_gather $::env(TECH_LEF) $views/dice_gather.lef
    }
} else {
    puts "open: $out/1_synth.v"
    read_verilog $out/1_synth.v
    link_design $::env(TOP)
}

# Read the extracted wires ahead of the constraints where a stage asks for
# them (::open_spef), as sign-off does (flow/scripts/open.tcl)
if {[info exists ::open_spef]} {
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $::open_spef
        } else {
            read_spef $::open_spef
        }
    }
}
source $::env(SDC_FUNC)

# Set wire resistance and capacitance
source $platform/setRC.tcl

source flow/scripts/repair.tcl

# Keep the flow's own cell choices
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}

# Give M8 and M9 a resistance, because the platform leaves them at zero
# and the grid analysis stops on that (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
