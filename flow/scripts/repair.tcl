# Repair settings

# Return the slew margin and longest wire for repair_design. The placement
# and global-route estimates read the long nets up to a fifth faster than
# the extracted routes, so repair aims below the limit and splits long wires.
proc repair_design_args {} {
    set args {}
    if {[info exists ::env(REPAIR_SLEW_MARGIN)] && $::env(REPAIR_SLEW_MARGIN) ne ""} {
        lappend args -slew_margin $::env(REPAIR_SLEW_MARGIN)
    }
    if {[info exists ::env(REPAIR_MAX_WIRE_UM)] && $::env(REPAIR_MAX_WIRE_UM) ne ""} {
        lappend args -max_wire_length $::env(REPAIR_MAX_WIRE_UM)
    }
    return $args
}
