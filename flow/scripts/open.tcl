# Design session

set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach vt $::env(REPAIR_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Read the corners, cells first so that the session works in ps and fF. The
# bank macro has one typical view, which serves every corner with its derate.
set corners SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
source $platform/liberty_suppressions.tcl
foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
        set corner_args [list -corner $corner]
    }
    foreach vt $::env(REPAIR_VT) {
        foreach group $::env(LIB_GROUPS) {
            read_liberty {*}$corner_args [lindex [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_${corner}_*.lib] 0]
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$corner_args $platform/lib/NLDM/$macro.lib
    }
}

# Load the netlist or the previous stage
if {[info exists ::env(STAGE_IN)]} {
    read_db $out/$::env(STAGE_IN).odb
} else {
    read_verilog $out/1_synth.v
    link_design $design
}

# Read the extracted wires ahead of the constraints where a stage asks for
# them (::open_spef), as sign-off does: the port budgets count from the
# register nearest the mean clock arrival, which the constraints pick when
# they are read, and a pick without wires read resp_ready 11 to 40 ps worse
# than sign-off (wire-2)
if {[info exists ::open_spef]} {
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $::open_spef
        } else {
            read_spef $::open_spef
        }
    }
}

# Read the functional constraints and the wire model
source $::env(SDC_FUNC)
source $platform/setRC.tcl

source flow/scripts/repair.tcl

# Keep the flow's own cell choices
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}
