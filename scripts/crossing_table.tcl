# Partition crossings, by view and flat

proc fail {reason} {
    puts "FAIL crossing table: $reason"
    exit 1
}

# Load the shared setup procs
source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

# Read the settings
foreach name {CORNER ENGINE_NETLIST ENGINE_SPEF GATHER_NETLIST GATHER_SPEF GATHER_VIEWS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
    fail "corner '$corner' is none of SS, TT and FF"
}
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift bist}} {
    fail "mode '$mode' is none of func, shift and bist"
}
set rows 10
if {[info exists ::env(ROWS)]} {
    set rows $::env(ROWS)
}
if {![string is integer -strict $rows] || $rows < 1} {
    fail "ROWS '$rows' is not a positive count"
}

# Find the inputs before moving to the checkout, which the constraints expect
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set inputs [input_files {ENGINE_NETLIST ENGINE_SPEF GATHER_NETLIST GATHER_SPEF}]

# Check that the view is the partition's, written for this corner
set view [file normalize [file join $::env(GATHER_VIEWS) dice_gather_$corner.lib]]
set library dice_gather_$corner
check_view $view $corner $library
set report [file normalize $::env(REPORT)]
lassign [kit_folders $root] platform lib_dir
set sdc [file join $root flow sdc dice_engine_$mode.sdc]
if {![file isfile $sdc]} {
    fail "$sdc not found"
}
cd $root
set prefix [file join $report ${corner}_$mode]

# Read one session's crossing list into a dict of pin -> {direction setup hold}
proc read_crossings {path session} {
    if {![file isfile $path]} {
        fail "no $session report $path"
    }
    if {[catch {open $path} file]} {
        fail "cannot read $path: $file"
    }
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set expected "# crossings, $session, $::corner $::mode"
    if {[lindex $lines 0] ne $expected} {
        fail "$path begins '[lindex $lines 0]', not '$expected'"
    }
    if {![regexp {^# end, (\d+) crossings$} [lindex $lines end] -> count]} {
        fail "$path has no end line, so it is cut short"
    }
    set found {}
    set number 1
    foreach line [lrange $lines 1 end-1] {
        incr number
        set number_pattern {-?[0-9]+(?:\.[0-9]+)?|none}
        if {![regexp "^(in|out)\t(\\S+)\t($number_pattern)\t($number_pattern)\$" $line -> direction pin setup hold]} {
            fail "unparsed line $number of $path: '$line'"
        }
        if {[dict exists $found $pin]} {
            fail "$pin appears twice in $path"
        }
        dict set found $pin [list $direction $setup $hold]
    }
    if {[dict size $found] != $count} {
        fail "$path lists [dict size $found] crossings, its end line $count"
    }
    if {!$count} {
        fail "$path lists no crossing"
    }
    return $found
}

# Run the view and flat sessions, then join their reports
# OpenSTA cannot hold the partition both as a view and as gates, so each
# analysis runs in a session of its own, each under a time limit.
if {![info exists ::env(CROSSING_SESSION)]} {
    file mkdir $report
    if {![info exists ::env(TABLE_ONLY)]} {
        set threads 2
        if {[info exists ::env(THREADS)]} {
            set threads $::env(THREADS)
        }
        set limit 3600
        if {[info exists ::env(CROSSING_TIMEOUT)]} {
            set limit $::env(CROSSING_TIMEOUT)
        }
        set banner {^(OpenSTA |License GPL|This is free software|under certain conditions|This program comes with|$)}
        foreach session {view flat} {
            set start [clock seconds]
            file delete $prefix.$session.tsv
            puts "crossing: $corner $mode $session session"
            set ::env(CROSSING_SESSION) $session
            if {[catch {open "|timeout $limit sta -no_init -threads $threads -exit $script 2>@1" r} channel]} {
                fail "cannot start the $session session: $channel"
            }
            set verdict ""
            set reason ""
            while {[gets $channel line] >= 0} {
                if {[string match "*STA-1212*" $line] || [regexp $banner $line]} {
                    continue
                }
                puts "  $line"
                if {[regexp {^FAIL crossing table: (.*)$} $line -> reason]} {
                    set verdict FAIL
                } elseif {[string match "crossing: $session done*" $line]} {
                    set verdict done
                }
            }
            set status 0
            if {[catch {close $channel} message options]} {
                set code [dict get $options -errorcode]
                set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
            }
            puts "crossing: $session session ended with status $status after [expr {[clock seconds] - $start}] s"
            if {$status == 124} {
                fail "$corner $mode $session session timed out after $limit s"
            }
            if {$verdict eq "FAIL"} {
                fail "$session session: $reason"
            }
            if {$verdict ne "done" || $status != 0} {
                fail "$corner $mode $session session ended without finishing (status $status)"
            }
        }
        unset ::env(CROSSING_SESSION)
    }

    set by_view [read_crossings $prefix.view.tsv view]
    set by_flat [read_crossings $prefix.flat.tsv flat]
    foreach {one other name} [list $by_view $by_flat flat $by_flat $by_view view] {
        foreach pin [dict keys $one] {
            if {![dict exists $other $pin]} {
                fail "$pin is missing from the $name report"
            }
        }
    }

    # Pair the slacks, leaving out crossings that neither analysis times
    set paired {}
    set one_sided {}
    dict for {pin entry} $by_flat {
        lassign $entry direction flat_setup flat_hold
        lassign [dict get $by_view $pin] view_direction view_setup view_hold
        if {$direction ne $view_direction} {
            fail "$pin is an $direction crossing in flat timing and an $view_direction crossing by the view"
        }
        foreach check {setup hold} {
            set flat [set flat_$check]
            set by_view_slack [set view_$check]
            if {$flat eq "none" && $by_view_slack eq "none"} {
                continue
            }
            if {$flat eq "none" || $by_view_slack eq "none"} {
                lappend one_sided "$pin $check (view $by_view_slack, flat $flat)"
                continue
            }
            dict lappend paired "$check $direction" [list $pin $by_view_slack $flat [expr {$flat - $by_view_slack}]]
        }
    }

    # Print and keep the tables
    set table $prefix.table.txt
    set file [open $table w]
    set titles {"setup in" "engine into the partitions, setup" "setup out" "partitions into the engine, setup"
        "hold in" "engine into the partitions, hold" "hold out" "partitions into the engine, hold"}
    foreach {key title} $titles {
        if {![dict exists $paired $key]} {
            fail "no timed crossing for $title"
        }
        set sorted [lsort -real -index 2 [lsort -index 0 [dict get $paired $key]]]
        set heading "$corner $mode, $title, [llength $sorted] crossings, the $rows worst in flat timing"
        set lines [list $heading [format "  %-40s %9s %9s %9s" Crossing View Flat Difference]]
        foreach row [lrange $sorted 0 [expr {$rows - 1}]] {
            lassign $row pin by_view_slack flat difference
            lappend lines [format "  %-40s %9.1f %9.1f %+9.1f" $pin $by_view_slack $flat $difference]
        }
        set differences [lsort -real [lmap row $sorted {lindex $row 3}]]
        set hidden 0
        foreach row $sorted {
            if {[lindex $row 1] >= 0 && [lindex $row 2] < 0} {
                incr hidden
            }
        }
        lappend lines [format "  worst view %.1f ps, worst flat %.1f ps, difference %+.1f to %+.1f ps, %d failing in flat timing only" \
            [tcl::mathfunc::min {*}[lmap row $sorted {lindex $row 1}]] [lindex $sorted 0 2] \
            [lindex $differences 0] [lindex $differences end] $hidden]
        foreach line $lines {
            puts "crossing: $line"
            puts $file $line
        }
        puts $file ""
    }
    if {[llength $one_sided]} {
        puts "crossing: [llength $one_sided] crossing checks timed in one analysis only, first [lindex $one_sided 0]"
        puts $file "Timed in one analysis only\n[join $one_sided \n]"
    }
    close $file
    puts "crossing table: $corner $mode written to $table"
    exit 0
}

# Single session: view or flat
set session $::env(CROSSING_SESSION)
if {$session ni {view flat}} {
    fail "session '$session' is neither view nor flat"
}
fconfigure stdout -buffering line
set start [clock seconds]

# Read the cells of the corner
# The kit's Liberty puts timing groups on output pins (STA-1212), which the
# platform also silences.
suppress_msg 1212
read_cell_views $lib_dir $corner

# Read the macros of both levels, from their typical views
read_macro_views $platform

# Link the engine over the partition's view or its gates
if {$session eq "view"} {
    read_view $view $library dice_gather
    set netlists [list [dict get $inputs ENGINE_NETLIST]]
} else {
    set netlists [list [dict get $inputs GATHER_NETLIST] [dict get $inputs ENGINE_NETLIST]]
}
set expected [lindex [link_engine $netlists] 1]
puts "crossing: $session, dice_engine linked, partition copies [join $expected {, }]"

# Read the engine's parasitics first. A copy's port nets are added to the
# engine nets that they join, and a later read of the engine would replace them.
set spefs [list ENGINE_SPEF dice_engine {}]
if {$session eq "flat"} {
    foreach copy $expected {
        lappend spefs GATHER_SPEF dice_gather $copy
    }
}
foreach {name level path} $spefs {
    set spef [dict get $inputs $name]
    read_parasitics $name $spef $level $path "crossing: $spef"
}

# Read the engine's constraints with propagated clocks
# In flat timing the partition's own constraints fall away, since they are
# its port budgets, its clock and the derates that the engine also sets.
read_constraints $sdc
puts "crossing: $session, constraints of $mode read ([expr {[clock seconds] - $start}] s)"

# Name the leaf pins that stand for each partition pin
# An input is judged at the view's own pin, or in flat timing at the loads
# inside the copy. An output is judged at its loads outside the copy.
proc leaf_pins {pin copy inside} {
    set found {}
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {![$other is_leaf] || ![$other is_load]} {
            continue
        }
        set within [expr {[string first $copy/ [get_full_name $other]] == 0}]
        if {$within == $inside} {
            lappend found $other
        }
    }
    $others finish
    return $found
}

proc worst {pins property} {
    set worst none
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value in {INF -INF}} {
            continue
        }
        if {![string is double -strict $value]} {
            fail "slack '$value' of [get_full_name $pin] is not a number"
        }
        if {$worst eq "none" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Collect the slack of every crossing
# The view declares the supply pins as plain inputs, so they are left out
# with the clock.
set crossings {}
foreach copy $expected {
    foreach pin [get_pins -of_objects [get_cells $copy]] {
        if {[$pin port_name] in {core_clk VDD VSS}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set direction in
            set leaves [expr {$session eq "view" ? [list $pin] : [leaf_pins $pin $copy 1]}]
        } else {
            set direction out
            set leaves [leaf_pins $pin $copy 0]
        }
        set setup [worst $leaves slack_max]
        set hold [worst $leaves slack_min]
        lappend crossings [list $direction [get_full_name $pin] $setup $hold]
    }
}
set timed [llength [lsearch -all -not -index 2 $crossings none]]
puts "crossing: $session, [llength $crossings] partition pins, $timed timed for setup ([expr {[clock seconds] - $start}] s)"
if {!$timed} {
    fail "no crossing is timed for setup in the $session session"
}

# Keep the worst paths of each direction for reading stage by stage
set paths $report/${corner}_$mode.$session.paths.txt
set file [open $paths w]
foreach direction {in out} {
    set sorted [lsort -real -index 2 [lsearch -all -inline -not -index 2 [lsearch -all -inline -index 0 $crossings $direction] none]]
    foreach row [lrange $sorted 0 2] {
        set pin [get_pins [lindex $row 1]]
        sta::redirect_string_begin
        report_checks -path_delay max -through $pin -format full_clock_expanded \
            -fields {slew capacitance fanout input_pins} -digits 1
        puts $file "Worst setup path through [lindex $row 1]\n\n[sta::redirect_string_end]"
    }
}
close $file

# Write the report, closed by a count so that a cut report is seen
set tsv [file join $report ${corner}_$mode.$session.tsv]
set file [open $tsv w]
puts $file "# crossings, $session, $corner $mode"
foreach row $crossings {
    lassign $row direction name setup hold
    set values [lmap value [list $setup $hold] {expr {$value eq "none" ? "none" : [format %.1f $value]}}]
    puts $file [join [concat $direction $name $values] \t]
}
puts $file "# end, [llength $crossings] crossings"
close $file
puts "crossing: $session done in [expr {[clock seconds] - $start}] s, $tsv"
exit 0
