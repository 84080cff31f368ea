# Buffers on ports that switch and meet logic without one
#
# buffer_ports skips inputs under case analysis (scan_in, scan_en,
# test_mode) and outputs whose driver is constant under it (the scan_out
# gates), and scan stitching connects the scan_out ports after it has run.
# Sign-off wants a buffer at every port that switches, so each such port
# gets one here, beside its pin. A port counts as buffered when its net has
# one buffer and nothing else on the inside. Clock ports are left to the tree
# builder, whose root buffer serves them.

proc port_is_buffered {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        return 0
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    return [string match "BUF*" [$master getName]]
}

proc buffer_unbuffered_ports {block buffer_cell skip_ports} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set buffered 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
        set name [$bterm getName]
        if {$name in $skip_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        if {[port_is_buffered $bterm]} continue
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            error "port_buffers: port $name has no pin"
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        # Keep the buffer inside the core; detailed placement legalizes it
        set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
        set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
        set safe [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location [list $x $y] \
            -buffer_name port_buf_$safe -net_name port_net_$safe
        if {![port_is_buffered $bterm]} {
            error "port_buffers: port $name is still unbuffered after insert_buffer"
        }
        incr buffered
    }
    return $buffered
}
