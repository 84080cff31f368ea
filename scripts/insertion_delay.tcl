# Engine clock insertion delay

proc fail {reason} {
    puts "FAIL insertion delay: $reason"
    exit 1
}

# Load the shared setup procs
source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

# Read the settings
foreach name {DELAY_ODB DELAY_SPEF DELAY_CORNER DELAY_VIEWS} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
set corner $::env(DELAY_CORNER)
if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is none of SS, TT and FF"
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set partition_view $::env(DELAY_VIEWS)/dice_gather_$corner.lib
foreach path [list $::env(DELAY_ODB) $::env(DELAY_SPEF) $partition_view] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

# Read the cells, the SRAMs' typical views and the partition's view of the corner
source $platform/liberty_suppressions.tcl
read_cell_views $lib_dir $corner
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $partition_view

# Read the clock tree paths that the partition's view adds behind its pin
# The view holds them as scalar min and max clock tree path arcs on core_clk.
set stream [open $partition_view]
set text [read $stream]
close $stream
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        fail "no ${kind}_clock_tree_path rise value in $partition_view"
    }
    set tree_path($kind) $value
}
puts [format "delay: the %s view adds %.1f to %.1f ps behind its core_clk pin" $corner $tree_path(min) $tree_path(max)]

# Read the database, its wires and the functional constraints
read_db $::env(DELAY_ODB)
if {[[ord::get_db_block] getName] ne "dice_engine"} {
    fail "$::env(DELAY_ODB) is not dice_engine"
}
source $platform/setRC.tcl
read_spef $::env(DELAY_SPEF)
set ::clock_tree_built 1
source flow/sdc/dice_engine_func.sdc
set_propagated_clock [all_clocks]

# Gather the early and late arrival at each pin of a group
# Each pin's arrivals come from the clock edge that reaches it first: a pin
# behind an odd number of clock inverters (the TAP's TDO stage) gets its
# rising transition from the clock's falling edge, half a period later.
proc arrivals {pins label} {
    set early {}
    set late {}
    set inverted 0
    foreach pin $pins {
        set transition rise
        if {[get_property $pin arrival_max_fall] < [get_property $pin arrival_max_rise]} {
            set transition fall
            incr inverted
        }
        set min [get_property $pin arrival_min_$transition]
        set max [get_property $pin arrival_max_$transition]
        if {![string is double -strict $min] || ![string is double -strict $max]} {
            fail "$label pin [get_full_name $pin] has no clock arrival"
        }
        lappend early $min
        lappend late $max
    }
    if {$inverted} {
        puts "delay: $label: $inverted pins behind an inverted clock"
    }
    if {![llength $early]} {
        fail "no $label pins"
    }
    return [list $early $late]
}

proc report_group {label pins} {
    lassign [arrivals $pins $label] early late
    set sum 0.0
    foreach min $early max $late {
        set sum [expr {$sum + ($min + $max) / 2.0}]
    }
    set mean [expr {$sum / [llength $early]}]
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    puts [format "delay: %s %s: %d pins, mean %.1f ps, %.1f to %.1f ps" $::corner $label [llength $early] $mean $first $last]
    return [list $first $last]
}

# Split each clock's register clock pins into flip-flops and SRAMs
foreach clock {core_clk tck} {
    set flops($clock) {}
    set srams($clock) {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
            lappend flops($clock) $pin
        } elseif {[string match fakeram* $cell]} {
            lappend srams($clock) $pin
        }
    }
}

# Report each group
report_group "core_clk at the engine's flip-flops" $flops(core_clk)
set partition_pins [get_pins g_gather*.u_gather/core_clk]
lassign [report_group "core_clk at the partitions' clock pins" $partition_pins] first last
puts [format "delay: %s core_clk at the partitions' registers, through their views: %.1f to %.1f ps" \
    $corner [expr {$first + $tree_path(min)}] [expr {$last + $tree_path(max)}]]
report_group "core_clk at the engine's SRAMs" $srams(core_clk)
report_group "tck at its flip-flops" $flops(tck)
puts "PASS insertion delay: $corner measured"
exit 0
