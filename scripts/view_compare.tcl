# Engine view against flat timing at the ports

proc fail {reason} {
    if {[info exists ::running]} {
        dict for {channel name} $::running {
            catch {exec kill {*}[pid $channel]}
        }
    }
    puts "FAIL view compare: $reason"
    exit 1
}

# Load the shared setup procs
source [file join [file dirname [file normalize [info script]]] timing_setup.tcl]

# Read the settings
foreach name {ENGINE_NETLIST ENGINE_SPEF GATHER_NETLIST GATHER_SPEF ENGINE_VIEWS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
set corners {SS FF}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
if {$corners ni {SS {SS FF}}} {
    fail "CORNERS '$corners' is neither 'SS' nor 'SS FF'"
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

# Check that each view is the engine's, written for its corner
set views {}
foreach corner $corners {
    set view [file normalize [file join $::env(ENGINE_VIEWS) dice_engine_$corner.lib]]
    check_view $view $corner dice_engine_$corner
    dict set views $corner $view
}
set report [file normalize $::env(REPORT)]
lassign [kit_folders $root] platform lib_dir
set sdc [file join $root flow sdc dice_engine_func.sdc]
if {![file isfile $sdc]} {
    fail "$sdc not found"
}
cd $root

# Read one session's report of ports and reference registers
proc read_ports {path session corner} {
    if {![file isfile $path]} {
        fail "no $session report $path"
    }
    if {[catch {open $path} file]} {
        fail "cannot read $path: $file"
    }
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set expected "# ports, $session, $corner func"
    if {[lindex $lines 0] ne $expected} {
        fail "$path begins '[lindex $lines 0]', not '$expected'"
    }
    if {![regexp {^# end, (\d+) ports$} [lindex $lines end] -> count]} {
        fail "$path has no end line, so it is cut short"
    }
    set number_pattern {-?[0-9]+\.[0-9]+|none}
    set found {}
    set references {}
    set number 1
    foreach line [lrange $lines 1 end-1] {
        incr number
        if {[regexp "^reference\t(\\S+)\t(\\S+)\t(-?\[0-9.\]+)\t(-?\[0-9.\]+)\$" $line -> clock pin late early]} {
            dict set references $clock [list $pin $late $early]
            continue
        }
        if {![regexp "^(in|out)\t(\\S+)\t(\[-01\])\t($number_pattern)\t($number_pattern)\t(\\S+)\t(\\S+)\$" $line \
                -> direction port constant setup hold setup_register hold_register]} {
            fail "unparsed line $number of $path: '$line'"
        }
        if {[dict exists $found $port]} {
            fail "$port appears twice in $path"
        }
        dict set found $port [list $direction $constant $setup $hold $setup_register $hold_register]
    }
    if {[dict size $found] != $count} {
        fail "$path lists [dict size $found] ports, its end line $count"
    }
    if {!$count} {
        fail "$path lists no port"
    }
    return [list $found $references]
}

# Sort the timed ports of one direction, worst first and then by name
proc ranked {ports direction column} {
    set timed {}
    dict for {port entry} $ports {
        set slack [lindex $entry $column]
        if {[lindex $entry 0] eq $direction && [lindex $entry 1] eq "-" && $slack ne "none"} {
            lappend timed [list $port $slack]
        }
    }
    return [lsort -real -index 1 [lsort -index 0 $timed]]
}

# Run the sessions, then join their reports
# OpenSTA cannot hold the engine both as a view and as gates, and every
# corner is read into a fresh session, each under a time limit.
if {![info exists ::env(COMPARE_SESSION)]} {
    file mkdir $report
    set sessions {flat view}
    if {[info exists ::env(SESSIONS)]} {
        set sessions $::env(SESSIONS)
    }
    foreach session $sessions {
        if {$session ni {flat view}} {
            fail "session '$session' is neither flat nor view"
        }
    }
    set threads 2
    if {[info exists ::env(THREADS)]} {
        set threads $::env(THREADS)
    }
    set limit 3600
    if {[info exists ::env(COMPARE_TIMEOUT)]} {
        set limit $::env(COMPARE_TIMEOUT)
    }
    set ::banner {^(OpenSTA |License GPL|This is free software|under certain conditions|This program comes with|$)}
    set ::running {}

    # Start a session of one corner
    proc start_session {corner session threads limit} {
        file delete $::report/${corner}_func.$session.tsv
        puts "compare: $corner $session session started"
        set ::env(COMPARE_SESSION) $session
        set ::env(CORNER) $corner
        if {[catch {open "|timeout $limit sta -no_init -threads $threads -exit $::script 2>@1" r} channel]} {
            fail "cannot start the $corner $session session: $channel"
        }
        dict set ::running $channel [list $corner $session [clock seconds]]
        return $channel
    }

    # Read a session to its end and check its verdict
    proc finish_session {channel limit} {
        lassign [dict get $::running $channel] corner session start
        set verdict ""
        set reason ""
        while {[gets $channel line] >= 0} {
            if {[string match "*STA-1212*" $line] || [regexp $::banner $line]} {
                continue
            }
            puts "  $line"
            if {[regexp {^FAIL view compare: (.*)$} $line -> reason]} {
                set verdict FAIL
            } elseif {[string match "compare: $corner $session done*" $line]} {
                set verdict done
            }
        }
        set status 0
        if {[catch {close $channel} message options]} {
            set code [dict get $options -errorcode]
            set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
        }
        dict unset ::running $channel
        puts "compare: $corner $session session ended with status $status after [expr {[clock seconds] - $start}] s"
        if {$status == 124} {
            fail "$corner $session session timed out after $limit s"
        }
        if {$verdict eq "FAIL"} {
            fail "$corner $session session: $reason"
        }
        if {$verdict ne "done" || $status != 0} {
            fail "$corner $session session ended without finishing (status $status)"
        }
    }

    # Run the flat sessions of both corners at once, then the views
    # A session's lines are printed when the sessions before it have ended.
    foreach session $sessions {
        set channels [lmap corner $corners {start_session $corner $session $threads $limit}]
        foreach channel $channels {
            finish_session $channel $limit
        }
    }
    unset -nocomplain ::env(COMPARE_SESSION)

    # Pair the slacks of every port that func does not hold constant
    set table [open $report/table.txt w]
    set summaries {}
    foreach corner $corners {
        lassign [read_ports $report/${corner}_func.flat.tsv flat $corner] flat references
        lassign [read_ports $report/${corner}_func.view.tsv view $corner] by_view
        foreach {one other name} [list $flat $by_view view $by_view $flat flat] {
            foreach port [dict keys $one] {
                if {![dict exists $other $port]} {
                    fail "$corner: port $port is missing from the $name analysis"
                }
            }
        }
        set constant {}
        set view_only {}
        dict for {port entry} $flat {
            lassign $entry direction held setup hold
            lassign [dict get $by_view $port] view_direction view_held view_setup view_hold
            if {$direction ne $view_direction} {
                fail "$corner: $port is an $direction port in flat timing and an $view_direction port of the view"
            }
            if {$held ne "-"} {
                lappend constant $port
                if {$view_held eq "-" && ($view_setup ne "none" || $view_hold ne "none")} {
                    lappend view_only $port
                }
                continue
            }
            if {$setup eq "none"} {
                fail "$corner: the flat setup slack of $port cannot be read"
            }
            if {$view_held ne "-" || $view_setup eq "none"} {
                fail "$corner: the view's setup slack of $port cannot be read"
            }
            if {($hold eq "none") != ($view_hold eq "none")} {
                fail "$corner: $port has a hold slack in one analysis only (flat $hold, view $view_hold)"
            }
        }
        puts "compare: $corner, [dict size $flat] ports, [llength $constant] held constant in func and left out, [llength $view_only] of them timed by the view"
        dict for {clock reference} $references {
            lassign $reference pin late early
            puts "compare: $corner, budgets of $clock count from $pin at $late ps late and $early ps early"
        }

        # Print and keep the tables, setup at SS and hold at FF
        foreach direction {in out} label {inputs outputs} {
            foreach check {setup hold} column {2 3} {
                set sorted [ranked $flat $direction $column]
                if {![llength $sorted]} {
                    fail "$corner: no $label timed for $check"
                }
                set differences {}
                set view_worst {}
                foreach row $sorted {
                    set view_slack [lindex [dict get $by_view [lindex $row 0]] $column]
                    lappend differences [expr {$view_slack - [lindex $row 1]}]
                    lappend view_worst $view_slack
                }
                set differences [lsort -real $differences]
                set summary [format "%s %s, %s, %d ports, worst flat %.1f ps, worst view %.1f ps, view less flat %+.1f to %+.1f ps" \
                    $corner $check $label [llength $sorted] [lindex $sorted 0 1] [tcl::mathfunc::min {*}$view_worst] \
                    [lindex $differences 0] [lindex $differences end]]
                puts "compare: $summary"
                if {($corner eq "SS") != ($check eq "setup")} {
                    continue
                }
                lappend summaries $summary
                set register_column [expr {$column + 2}]
                set role [expr {$direction eq "in" ? "Capturing register" : "Launching register"}]
                set lines [list "$corner func $check, $label, the $rows worst in flat timing" \
                    [format "  %-16s %-58s %9s %9s %9s" Port $role Flat View Difference]]
                foreach row [lrange $sorted 0 [expr {$rows - 1}]] {
                    lassign $row port flat_slack
                    set entry [dict get $flat $port]
                    set register [lindex $entry $register_column]
                    if {$register eq "-"} {
                        fail "$corner: no $check register recorded for $port"
                    }
                    set view_slack [lindex [dict get $by_view $port] $column]
                    lappend lines [format "  %-16s %-58s %9.1f %9.1f %+9.1f" $port $register $flat_slack $view_slack \
                        [expr {$view_slack - $flat_slack}]]
                }
                foreach line $lines {
                    puts "compare: $line"
                    puts $table $line
                }
                puts $table ""
            }
        }
        if {[llength $view_only]} {
            puts $table "$corner, held constant in func and timed by the view only: [join $view_only {, }]\n"
        }
    }
    close $table
    puts "compare: tables written to $report/table.txt"
    puts "PASS view compare: [join $summaries {; }]"
    exit 0
}

# Single session: flat or view, one corner
set session $::env(COMPARE_SESSION)
set corner $::env(CORNER)
if {$session ni {flat view}} {
    fail "session '$session' is neither flat nor view"
}
fconfigure stdout -buffering line
set start [clock seconds]
set tsv $report/${corner}_func.$session.tsv

# Read the cells of the corner
# The kit's Liberty puts timing groups on output pins (STA-1212), which the
# platform also silences.
suppress_msg 1212

# The clock crossings are bounded by set_max_delay, so a path search that
# meets both clocks warns that core_clk and tck have no common period
# (STA-1010) and is still right
suppress_msg 1010
read_cell_views $lib_dir $corner

# Read the macros of both levels, from their typical views
read_macro_views $platform

if {$session eq "flat"} {
    # Link the engine over the partition's gates
    set netlists [list [dict get $inputs GATHER_NETLIST] [dict get $inputs ENGINE_NETLIST]]
    set expected [lindex [link_engine $netlists] 1]
    puts "compare: $corner flat, dice_engine linked, partition copies [join $expected {, }]"

    # Read the engine's parasitics first. A copy's port nets are added to the
    # engine nets that they join, and a later read of the engine would replace them.
    set spefs [list ENGINE_SPEF dice_engine {}]
    foreach copy $expected {
        lappend spefs GATHER_SPEF dice_gather $copy
    }
    foreach {name level path} $spefs {
        set spef [dict get $inputs $name]
        read_parasitics $name $spef $level $path "compare: $corner flat, $name" "$name $spef"
    }
} else {
    # Read the reference registers of the budgets in flat timing
    lassign [read_ports $report/${corner}_func.flat.tsv flat $corner] flat_ports ::references
    foreach clock {core_clk tck} {
        if {![dict exists $::references $clock]} {
            fail "no reference register of $clock in the flat report"
        }
    }

    # Wrap the view in a top of its own, with the view's signal pins as ports
    set view [dict get $views $corner]
    set cell [read_view $view dice_engine_$corner dice_engine]
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [get_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            fail "view pin $name is $direction"
        }
        set range ""
        if {[$port is_bus]} {
            if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} {
                fail "view bus [$port bus_name] has no range"
            }
            set range "\[$from:$to\] "
        }
        lappend names $name
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    $ports finish
    set wrapper $report/${corner}_func.wrapper.v
    set file [open $wrapper w]
    puts $file "module dice_engine_view ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "    dice_engine u_engine (\n[join $connections ",\n"]\n    );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    if {[catch {link_design dice_engine_view} message]} {
        fail "the view's wrapper does not link: $message"
    }
    puts "compare: $corner view, [llength $declarations] signal pins of $view wrapped in $wrapper"

    # Check the view's pins against the ports of the flat design
    foreach name [dict keys $flat_ports] {
        if {[get_ports -quiet $name] eq ""} {
            fail "port $name of the flat design is missing from the view"
        }
    }

    # Count each budget from the flat reference register's clock arrival,
    # since the view holds no register for at_mean_arrival to choose. A
    # maximum delay takes the late arrival and a minimum the early one, as
    # OpenSTA does with a reference pin.
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    set ::shifted 0
    set ::dropped {}
    proc shifted_delay {command sign arguments} {
        set reference [lsearch -exact $arguments -reference_pin]
        if {$reference >= 0} {
            set pin [get_full_name [lindex $arguments $reference+1]]
            if {![dict exists $::dropped $pin]} {
                puts "compare: [set ::corner] view, reference pin $pin of the constraints set aside"
            }
            dict set ::dropped $pin 1
            set arguments [lreplace $arguments $reference $reference+1]
        }
        set clock_index [lsearch -exact $arguments -clock]
        set clock [lindex $arguments $clock_index+1]
        set bounds [lmap word $arguments {expr {$word in {-max -min} ? $word : [continue]}}]
        set index [lsearch -regexp $arguments {^-?[0-9]+(\.[0-9]+)?$}]
        if {$clock_index < 0 || [llength $bounds] != 1 || $index < 0} {
            error "$command [lrange $arguments 0 end-1] gives no clock, no single -max or -min, or no delay"
        }
        if {![dict exists $::references $clock]} {
            error "no reference register of $clock in the flat report"
        }
        lassign [dict get $::references $clock] pin late early
        set arrival [expr {$bounds eq "-max" ? $late : $early}]
        set delay [expr {[lindex $arguments $index] + $sign * $arrival}]
        incr ::shifted
        $command {*}[lreplace $arguments $index $index $delay]
    }
    proc set_input_delay {args} {
        shifted_delay sdc_set_input_delay 1 $args
    }
    proc set_output_delay {args} {
        shifted_delay sdc_set_output_delay -1 $args
    }
}

# Read the engine's constraints with propagated clocks
read_constraints $sdc
if {$session eq "view"} {
    puts "compare: $corner view, $::shifted port budgets counted from the flat reference registers"
}
puts "compare: $corner $session, constraints of func read ([expr {[clock seconds] - $start}] s)"

# Collect the setup and hold slack of every port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set records {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set constant [sta::pin_sim_logic_value [sta::find_pin $name]]
    if {$constant ni {0 1}} {
        set constant -
    }
    # A port held constant keeps no slack, since OpenSTA still reports one
    # from its delay
    set slacks {}
    foreach property {slack_max slack_min} {
        set value [get_property $port $property]
        if {$constant ne "-" || [string match -nocase *inf* $value]} {
            set value none
        } elseif {[string is double -strict $value]} {
            set value [format %.1f $value]
        } else {
            fail "$property '$value' of port $name is not a number"
        }
        lappend slacks $value
    }
    dict set records $name [concat $direction $constant $slacks - -]
}
set timed [llength [lmap entry [dict values $records] {expr {[lindex $entry 2] eq "none" ? [continue] : 1}}]]
puts "compare: $corner $session, [dict size $records] ports, $timed timed for setup ([expr {[clock seconds] - $start}] s)"

# Keep the paths of the worst flat port of each kind for reading stage by stage
set ranking [expr {$session eq "flat" ? $records : $flat_ports}]
set paths [open $report/${corner}_func.$session.paths.txt w]
foreach direction {in out} {
    foreach check {setup hold} column {2 3} delay {max min} {
        set sorted [ranked $ranking $direction $column]
        if {![llength $sorted]} {
            continue
        }
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        sta::redirect_string_begin
        report_checks -path_delay $delay $side [get_ports [lindex $sorted 0 0]] \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
        puts $paths "Worst $check path, [lindex $sorted 0 0]\n\n[sta::redirect_string_end]"

        # Name the register behind each of the worst ports in flat timing
        if {$session ne "flat"} {
            continue
        }
        foreach row [lrange $sorted 0 [expr {$rows - 1}]] {
            set name [lindex $row 0]
            set path [lindex [find_timing_paths -path_delay $delay $side [get_ports $name]] 0]
            if {$path eq ""} {
                fail "no $check path through port $name"
            }
            set pin [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
            set register [expr {[get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]]}]
            dict set records $name [lreplace [dict get $records $name] $column+2 $column+2 $register]
        }
    }
}
close $paths

if {$session eq "flat"} {
    # Keep the reference registers of the budgets with their clock arrivals
    set references {}
    foreach {label pin} [array get ::clock_arrival::chosen] {
        lassign [split $label ,] clock name
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "no clock arrival at the reference pin $name"
        }
        lappend references [join [list reference $clock $name [format %.3f $late] [format %.3f $early]] \t]
        puts [format "compare: %s flat, budgets of %s count from %s, clocked %.1f ps late and %.1f ps early" $corner $clock $name $late $early]
    }
    if {![llength $references]} {
        fail "no reference register chosen by the constraints"
    }
}

# Write the report, closed by a count so that a cut report is seen
set file [open $tsv w]
puts $file "# ports, $session, $corner func"
if {$session eq "flat"} {
    puts $file [join $references \n]
}
dict for {name entry} $records {
    puts $file [join [concat [lindex $entry 0] $name [lrange $entry 1 end]] \t]
}
puts $file "# end, [dict size $records] ports"
close $file

# Note the session's peak memory
set status [open /proc/[pid]/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts [format "compare: %s %s done in %d s, peak %.2f GB, %s" $corner $session [expr {[clock seconds] - $start}] [expr {$peak / 1048576.0}] $tsv]
exit 0
