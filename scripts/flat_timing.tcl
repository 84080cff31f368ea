# Flat timing through the hierarchy

proc fail {reason} {
    puts "FAIL flat timing: $reason"
    exit 1
}

# Load the shared setup procs
source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

# Read the settings
foreach name {CORNER ENGINE_NETLIST ENGINE_SPEF GATHER_NETLIST GATHER_SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    fail "corner '$corner' is neither SS nor FF"
}
set modes {func shift bist}
if {[info exists ::env(MODES)]} {
    set modes $::env(MODES)
}
if {![llength $modes]} {
    fail "MODES names no mode"
}
foreach mode $modes {
    if {$mode ni {func shift bist}} {
        fail "mode '$mode' is none of func, shift and bist"
    }
}

# Find the inputs before moving to the checkout, which the constraints expect
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set inputs [input_files {ENGINE_NETLIST ENGINE_SPEF GATHER_NETLIST GATHER_SPEF}]
set report [file normalize $::env(REPORT)]
lassign [kit_folders $root] platform lib_dir
set sdc_dir [file join $root flow sdc]
if {[info exists ::env(ENGINE_SDC_DIR)]} {
    set sdc_dir [file normalize $::env(ENGINE_SDC_DIR)]
}
foreach mode $modes {
    foreach sdc [list $sdc_dir/dice_engine_$mode.sdc $root/flow/sdc/dice_gather_$mode.sdc] {
        if {![file isfile $sdc]} {
            fail "$sdc not found"
        }
    }
}
foreach json {design.json designs/dice_gather.json} {
    if {![file isfile $root/$json]} {
        fail "$root/$json not found"
    }
}
cd $root

# Time each mode in a session of its own
# OpenSTA cannot take back the constraints of a mode, so every mode is read
# into a fresh session, each under a time limit.
if {![info exists ::env(FLAT_MODE)]} {
    set threads 4
    if {[info exists ::env(THREADS)]} {
        set threads $::env(THREADS)
    }
    set limit 3600
    if {[info exists ::env(FLAT_TIMEOUT)]} {
        set limit $::env(FLAT_TIMEOUT)
    }
    file mkdir $report
    set summaries {}
    set reasons {}
    foreach mode $modes {
        set start [clock seconds]
        puts "flat: $corner $mode session"
        set ::env(FLAT_MODE) $mode
        if {[catch {open "|timeout $limit sta -no_init -threads $threads -exit $script 2>@1" r} session]} {
            fail "cannot start the $mode session: $session"
        }
        set verdict ""
        while {[gets $session line] >= 0} {
            puts "  $line"
            if {[regexp {^flat: summary (.*)$} $line -> text]} {
                lappend summaries $text
            }
            if {[regexp {^(PASS|FAIL) flat timing: (.*)$} $line -> verdict text] && $verdict eq "FAIL"} {
                lappend reasons $text
            }
        }
        set status 0
        if {[catch {close $session} message options]} {
            set code [dict get $options -errorcode]
            set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
        }
        puts "flat: $corner $mode session ended with status $status after [expr {[clock seconds] - $start}] s"
        if {$status == 124} {
            lappend reasons "$corner $mode timed out after $limit s"
        } elseif {$verdict eq ""} {
            lappend reasons "$corner $mode ended without a verdict (status $status)"
        } elseif {$verdict eq "PASS" && $status != 0} {
            lappend reasons "$corner $mode passed but ended with status $status"
        }
    }
    unset ::env(FLAT_MODE)
    foreach text $summaries {
        puts "flat: $text"
    }
    if {[llength $reasons]} {
        fail [join $reasons ", "]
    }
    puts "PASS flat timing: $corner [join $modes {, }], setup and hold slack at least 0 and skew within its limits"
    exit 0
}

set mode $::env(FLAT_MODE)
fconfigure stdout -buffering line
set out [file join $report ${corner}_$mode]
file mkdir $out
set start [clock seconds]
puts "flat: $corner $mode, reports in $out"

# Read the cells of the corner
# The kit's Liberty puts timing groups on output pins (STA-1212), which the
# platform also silences.
suppress_msg 1212
read_cell_views $lib_dir $corner

# Read the macros of both levels, from their typical views
set macros [read_macro_views $platform]
puts "flat: [llength [get_libs *]] timing views at $corner, macros [join $macros {, }]"

# Link the engine over the partition's gates
set netlists [list [dict get $inputs GATHER_NETLIST] [dict get $inputs ENGINE_NETLIST]]
lassign [link_engine $netlists] leaves expected
set copies {}
foreach copy [get_cells -filter "ref_name == dice_gather" *] {
    dict set copies [get_full_name $copy] $copy
}
puts "flat: $leaves leaf instances linked, partition copies [join $expected {, }]"

# Read the engine's parasitics first. A copy's port nets are added to the
# engine nets that they join, and a later read of the engine would replace them.
foreach {name level} {ENGINE_SPEF dice_engine GATHER_SPEF dice_gather} {
    set design [spef_design [dict get $inputs $name]]
    if {$design ne $level} {
        fail "$name [dict get $inputs $name] is the SPEF of $design, not $level"
    }
}
set bare [lindex [annotation] 0]
puts "flat: reading [dict get $inputs ENGINE_SPEF]"
if {[catch {read_spef [dict get $inputs ENGINE_SPEF]} message]} {
    fail "cannot read the engine's SPEF: $message"
}
set remaining [lindex [annotation] 0]
puts "flat: the engine's SPEF annotates [expr {$bare - $remaining}] drivers"
if {$remaining >= $bare} {
    fail "the engine's SPEF annotates no driver"
}

# Read the partition's parasitics into each copy
foreach copy $expected {
    set bare $remaining
    puts "flat: reading [dict get $inputs GATHER_SPEF] into $copy"
    if {[catch {read_spef -path $copy [dict get $inputs GATHER_SPEF]} message]} {
        fail "cannot read the partition's SPEF into $copy: $message"
    }
    set remaining [lindex [annotation] 0]
    puts "flat: the partition's SPEF annotates [expr {$bare - $remaining}] drivers in $copy"
    if {$remaining >= $bare} {
        fail "the partition's SPEF annotates no net of $copy"
    }
}

# Stop on a driver with loads and no parasitics
# Dummy clock loads and unused tie cells drive no net that reaches a load,
# so they are left out.
lassign [annotation 1] bare partial text
set missing {}
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "unannotated driver $name is not in the netlist"
    }
    if {[$pin net] eq "NULL"} {
        continue
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_leaf] && [$other is_load]} {
            incr loads
        }
    }
    $others finish
    if {$loads} {
        lappend missing $name
    }
}
puts "flat: $bare drivers without parasitics, [llength $missing] of them with loads, $partial partly annotated"
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]"
}
if {$partial} {
    fail "$partial drivers are partly annotated"
}

# Split a derate into its options, factor and objects
proc derate_words {words} {
    set index [lsearch -regexp $words {^[0-9.]+$}]
    if {$index < 0} {
        error "no derate factor in '$words'"
    }
    set options [lsort [lrange $words 0 [expr {$index - 1}]]]
    return [list $options [lindex $words $index] [lrange $words [expr {$index + 1}] end]]
}

# Keep the engine's global derates
set ::engine_derates {}
proc engine_derate {command operation} {
    lassign [derate_words [lrange $command 1 end]] options factor objects
    if {![llength $objects]} {
        dict set ::engine_derates $options $factor
    }
}

# Read the engine's constraints with propagated clocks
set engine_sdc $sdc_dir/dice_engine_$mode.sdc
puts "flat: reading $engine_sdc"
trace add execution ::sta::set_timing_derate enter engine_derate
read_constraints $engine_sdc
trace remove execution ::sta::set_timing_derate enter engine_derate
foreach {label pin} [array get ::clock_arrival::chosen] {
    puts "flat: port budgets of [lindex [split $label ,] 0] count from [lindex [split $label ,] 1]"
}

# Set aside the partition's port and clock constraints
# In flat timing the engine's clock reaches the partition's pins, and the
# engine's own cells drive and load them.
set ::set_aside {}
proc set_aside {command args} {
    if {![string match *partition-port:* $args] && ![string match *partition-clock:* $args]} {
        error "$command $args names neither a port nor a clock of the partition"
    }
    lappend ::set_aside "$command $args"
}

proc partition_derate {args} {
    lassign [derate_words $args] options factor objects
    if {[string match *partition-* $objects]} {
        error "set_timing_derate $args names a port or clock of the partition"
    }
    if {[llength $objects]} {
        set_timing_derate {*}$args
        puts "flat: partition derate $options $factor on [llength [concat {*}$objects]] library cells"
    } elseif {![dict exists $::engine_derates $options] || [dict get $::engine_derates $options] != $factor} {
        error "global derate $options $factor of the partition is not the engine's"
    }
}

# Skip the sign-off procedures for mean arrivals, since at_mean_arrival is answered here
proc partition_source {file} {
    if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
        return
    }
    partition eval [list partition_tcl_source $file]
}

# Read the partition's constraints of the mode in an interpreter of their own
# Every command that is not named here stops the check, so that no internal
# constraint of the partition is silently left out.
set gather_sdc $root/flow/sdc/dice_gather_$mode.sdc
puts "flat: reading the internal constraints of $gather_sdc"
interp create partition
partition eval {set ::clock_tree_built 1}
partition eval {rename source partition_tcl_source}
partition alias source partition_source
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
        set_driving_cell set_load set_case_analysis} {
    partition alias $command set_aside $command
}
partition alias get_ports apply {{args} {lmap name [concat {*}$args] {string cat partition-port: $name}}}
foreach command {all_inputs all_outputs} {
    partition alias $command list partition-port:$command
}
partition alias get_clocks apply {{args} {lmap name [concat {*}$args] {string cat partition-clock: $name}}}
partition alias all_clocks apply {{} {list partition-clock:all}}
partition alias at_mean_arrival apply {{clock} {list -clock partition-clock:$clock}}
partition alias get_lib_cells get_lib_cells
partition alias set_timing_derate partition_derate
if {[catch {partition eval [list partition_tcl_source $gather_sdc]} message]} {
    fail "partition constraint not taken into flat timing: $message"
}
interp delete partition
set file [open $out/constraints.txt w]
puts $file "Partition constraints set aside in flat timing\n"
puts $file [join $::set_aside \n]
close $file
puts "flat: [llength $::set_aside] port and clock constraints of the partition set aside, listed in $out/constraints.txt"

# Report setup and hold, the worst paths first
puts "flat: timing $corner $mode ([expr {[clock seconds] - $start}] s)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/hold.txt
report_worst_slack -max -digits 1 > $out/slack.txt
report_worst_slack -min -digits 1 >> $out/slack.txt
report_tns -max -digits 1 >> $out/slack.txt
report_tns -min -digits 1 >> $out/slack.txt
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Read back the slacks
set file [open $out/slack.txt]
set text [read $file]
close $file
foreach {key pattern} {setup {worst slack max (\S+)} hold {worst slack min (\S+)} setup_tns {tns max (\S+)} hold_tns {tns min (\S+)}} {
    if {![regexp -line "^$pattern\$" $text -> value] || ![string is double -strict $value]} {
        fail "unparsed line for $key in $out/slack.txt"
    }
    set figures($key) $value
}
puts [format "flat: setup %.1f ps, TNS %.1f ps, %d endpoints failing" $figures(setup) $figures(setup_tns) $setup_failing]
puts [format "flat: hold %.1f ps, TNS %.1f ps, %d endpoints failing" $figures(hold) $figures(hold_tns) $hold_failing]

# Collect the partitions' pins, without their clock
set inbound {}
set outbound {}
dict for {name copy} $copies {
    foreach pin [get_pins -of_objects $copy] {
        if {[$pin port_name] eq "core_clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inbound $pin
        } else {
            lappend outbound $pin
        }
    }
}
puts "flat: [llength $inbound] partition inputs and [llength $outbound] outputs"

# Report the paths that cross between the levels
# The worst slack of each report is the lowest of its paths, because every
# path group gets its own paths.
set crossings [file join $out crossings.txt]
close [open $crossings w]
foreach {key delay pins label} [list \
        setup_in max $inbound "engine to partition, setup" \
        setup_out max $outbound "partition to engine, setup" \
        hold_in min $inbound "engine to partition, hold" \
        hold_out min $outbound "partition to engine, hold"] {
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $pins -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1
    set text [sta::redirect_string_end]
    set file [open $crossings a]
    puts $file "Crossing paths, $label\n\n$text"
    close $file
    set slacks [lmap {line value} [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {set value}]
    if {![llength $slacks]} {
        fail "no slack found in the crossing report ($label) in $crossings"
    }
    set figures($key) [tcl::mathfunc::min {*}$slacks]
}
puts [format "flat: crossings setup %.1f ps in, %.1f ps out, hold %.1f ps in, %.1f ps out" \
    $figures(setup_in) $figures(setup_out) $figures(hold_in) $figures(hold_out)]

# Report the tool's skew between launch and capture
report_clock_skew -setup -digits 1 > $out/skew.txt
report_clock_skew -hold -digits 1 >> $out/skew.txt
foreach check {setup hold} {
    set value [sta::worst_clk_skew_cmd $check false]
    if {![string is double -strict $value]} {
        fail "no $check skew from report_clock_skew"
    }
    set ${check}_skew [expr {1e12 * $value}]
}

# Spread the arrivals over every core_clk register of both levels
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "register clock pin [get_full_name $pin] has no clock arrival"
    }
    set name [get_full_name $pin]
    set level engine
    foreach copy $expected {
        if {[string first $copy/ $name] == 0} {
            set level $copy
        }
    }
    dict lappend arrivals $level [list $arrival $name]
    dict lappend arrivals all [list $arrival $name]
}
if {![dict exists $arrivals all]} {
    fail "core_clk reaches no register"
}
set file [open $out/skew.txt a]
puts $file "\nSpread of clock arrivals at the core_clk registers (late, rising)\n"
puts $file [format "%-22s %6s %9s %9s %9s %9s" Level Sinks Earliest Median Latest Spread]
set engine_median 0.0
foreach level [concat engine $expected all] {
    if {![dict exists $arrivals $level]} {
        fail "no core_clk register in $level"
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $level]]
    set earliest [lindex $sorted 0 0]
    set latest [lindex $sorted end 0]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
    set spread($level) [expr {$latest - $earliest}]
    if {$level eq "engine"} {
        set engine_median $median
    }
    puts $file [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $level [llength $sorted] $earliest $median $latest $spread($level)]
    puts [format "flat: %s arrivals %.1f to %.1f ps, median %.1f ps (%+.1f ps from the engine's), spread %.1f ps over %d sinks" \
        $level $earliest $latest $median [expr {$median - $engine_median}] $spread($level) [llength $sorted]]
    if {$level eq "all"} {
        puts $file "\nEarliest [lindex $sorted 0 1]\nLatest [lindex $sorted end 1]"
        puts "flat: earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
    }
}
close $file

# Judge the mode against the specification's skew limits
set hierarchy_limit 100.0
set partition_limit 80.0
set reasons {}
set summary [format "%s %s setup %.1f ps (%d failing), hold %.1f ps (%d failing), crossings setup %.1f ps, hold %.1f ps, skew %.1f ps (report_clock_skew %.1f ps setup, %.1f ps hold)" \
    $corner $mode $figures(setup) $setup_failing $figures(hold) $hold_failing \
    [expr {min($figures(setup_in), $figures(setup_out))}] [expr {min($figures(hold_in), $figures(hold_out))}] \
    $spread(all) $setup_skew $hold_skew]
if {$figures(setup) < 0} {
    lappend reasons [format "%s %s setup %.1f ps" $corner $mode $figures(setup)]
}
if {$figures(hold) < 0} {
    lappend reasons [format "%s %s hold %.1f ps" $corner $mode $figures(hold)]
}
if {$spread(all) > $hierarchy_limit} {
    lappend reasons [format "%s %s skew %.1f ps through the hierarchy, limit %.0f ps" $corner $mode $spread(all) $hierarchy_limit]
}
foreach copy $expected {
    if {$spread($copy) > $partition_limit} {
        lappend reasons [format "%s %s skew %.1f ps inside %s, limit %.0f ps" $corner $mode $spread($copy) $copy $partition_limit]
    }
}
set file [open $out/summary.txt w]
puts $file $summary
puts $file [expr {[llength $reasons] ? "FAIL [join $reasons {, }]" : "PASS"}]
close $file
puts "flat: summary $summary"
puts "flat: $corner $mode done in [expr {[clock seconds] - $start}] s"
if {[llength $reasons]} {
    fail [join $reasons ", "]
}
puts "PASS flat timing: $corner $mode"
exit 0
