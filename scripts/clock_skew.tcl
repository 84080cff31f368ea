# Clock skew inside a level

proc fail {reason} {
    puts "FAIL clock skew: $reason"
    exit 1
}

# Load the shared setup procs
source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

# Read the settings
foreach name {SKEW_ODB SKEW_CORNER} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
set corner $::env(SKEW_CORNER)
if {$corner ni {SS FF}} {
    fail "corner '$corner' is neither SS nor FF"
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
if {![file exists $::env(SKEW_ODB)]} {
    fail "$::env(SKEW_ODB) not found"
}

# Read the cells of the corner before the database, so that it links
source $platform/liberty_suppressions.tcl
set views [read_cell_views $lib_dir $corner]
puts "skew: $views cell views at $corner"

# Read the macros' views: the kit's typical view for the SRAMs, and the
# partition's own view of this corner inside the engine
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SKEW_ODB)
set masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend masters [$master getName]
        }
    }
}
odb::dbDatabase_destroy $db
foreach master $masters {
    if {$master eq "dice_gather"} {
        if {![info exists ::env(SKEW_VIEWS)]} {
            fail "set SKEW_VIEWS to the folder of the partition's timing views"
        }
        set view $::env(SKEW_VIEWS)/dice_gather_$corner.lib
    } else {
        set view $platform/lib/NLDM/$master.lib
    }
    if {![file exists $view]} {
        fail "no timing view $view for $master"
    }
    read_liberty $view
}

puts "skew: reading $::env(SKEW_ODB)"
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {dice_gather dice_engine}} {
    fail "block $level is neither dice_gather nor dice_engine"
}
set limit [expr {$level eq "dice_gather" ? 80.0 : 100.0}]
if {[info exists ::env(SKEW_LIMIT_PS)]} {
    set limit $::env(SKEW_LIMIT_PS)
}

# Walk the clock network from its port, through buffers, inverters and gates
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on the core_clk port"
}
set nets [list [$port getNet]]
set seen {}
# Hardened blocks' clock pins are not sinks: their registers sit behind the
# pin, and flat timing judges the skew through the hierarchy
set hardened {}
if {[info exists ::env(SKEW_HARDENED)]} {
    set hardened $::env(SKEW_HARDENED)
}
set block_pins 0
set sinks {}
set buffers 0
set gates 0
set dummies 0
set widest 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs [lmap term [$inst getITerms] {
            expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
        }]
        if {[lsearch -exact $hardened [$master getName]] >= 0} {
            incr block_pins
        } elseif {[$master isBlock] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]])} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {![regexp {^(BUF|CKINV|INV|HB|ICG)} [$master getName]]} {
            fail "core_clk reaches [$inst getName] ([$master getName]), neither a sink nor a tree cell"
        } elseif {$outputs eq ""} {
            incr dummies
        } else {
            if {[string match ICG* [$master getName]]} {
                incr gates
            } else {
                incr buffers
            }
            lappend nets {*}$outputs
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "skew: core_clk reaches [llength $sinks] sinks through $buffers buffers and $gates clock gates, $dummies dummy loads, widest net $widest loads"
if {$block_pins > 0} {
    puts "skew: $block_pins clock pins of hardened blocks ($hardened) left to flat timing"
}

# Stop on a database without a tree
# Before the tree is built one net carries the whole clock, and its
# propagated arrival would be read as skew.
if {[llength $sinks] == 0} {
    fail "core_clk reaches no sink"
}
if {$widest > 64 || $buffers == 0} {
    fail "no clock tree in $::env(SKEW_ODB): a clock net drives $widest loads and the network holds $buffers buffers"
}

# Read the functional constraints with propagated clocks
set sdc [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "flow/sdc/${level}_func.sdc"}]
if {![file exists $sdc]} {
    fail "$sdc not found"
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Estimate the parasitics, with clock wires on M5 where the tree is routed
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
} elseif {[info exists ::env(SKEW_GLOBAL_ROUTES)] && $::env(SKEW_GLOBAL_ROUTES)} {
    # Judge a stage before detailed routing on its saved global routes
    if {![grt::have_routes]} {
        fail "no global routes saved in $::env(SKEW_ODB)"
    }
    estimate_parasitics -global_routing
    puts "skew: wires estimated from the saved global routes"
} else {
    estimate_parasitics -placement
}

# Report the tool's skew between launch and capture
# It counts the uncertainty, CRPR and the clock gates' enable checks, so the
# spread of the sinks below is the figure that is judged.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set setup_skew [expr {1e12 * [sta::worst_clk_skew_cmd setup false]}]
set hold_skew [expr {1e12 * [sta::worst_clk_skew_cmd hold false]}]

# Spread the sinks' arrival times
set arrivals {}
foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "sink $name is not in the timing graph"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "sink $name has no clock arrival"
    }
    lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_sink
lassign [lindex $arrivals end] latest latest_sink
set spread [expr {$latest - $earliest}]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
puts [format "skew: %s arrivals %.1f to %.1f ps, median %.1f ps, over %d sinks" $corner $earliest $latest $median [llength $arrivals]]
puts [format "skew: earliest %s, latest %s" $earliest_sink $latest_sink]

# Judge the spread, which bounds the skew of every pair of sinks
set line [format "%s spread %.1f ps over %d sinks, limit %.0f ps (report_clock_skew %.1f ps setup, %.1f ps hold)" \
    $corner $spread [llength $arrivals] $limit $setup_skew $hold_skew]
if {$spread > $limit} {
    fail $line
}
puts "PASS clock skew: $line"
exit 0
