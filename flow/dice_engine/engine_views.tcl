# Engine views

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views
set ::clock_tree_built 1

# Read the routed engine
puts "views: reading $::env(ENGINE_DB)"
read_db $::env(ENGINE_DB)
set block [ord::get_db_block]

# Check the supply pins before anything is written. Each one is a bump
# landing on the M9 straps of its rail, which covers four straps.
set landing_straps 4
set landings {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "views: the engine database has no $net pin"
    }
    set count 0
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
        if {$layers ne "M9" || [llength $boxes] != $landing_straps} {
            error "views: a $net pin has [llength $boxes] shapes on '$layers', expected $landing_straps on M9"
        }
        incr count
    }
    if {$count == 0} {
        error "views: $net has no bump landing"
    }
    dict set landings $net $count
    puts "views: $net pins on $count bump landings"
}
set signal_ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] in {VDD VSS} ? [continue] : [$bterm getName]}
}]

# Write the abstract once, from the session of the slow corner's Liberty.
# Every layer that the engine uses is blocked whole, and the bump landings
# stay its only supply pins.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$corner eq "SS" && $mode eq ""} {
    set lef $views/dice_engine.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef"

    # Check that every port and landing reached the abstract
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline -line {^  PIN (\S+)$} $text]
    set pins [lmap {line name} $pins {set name}]
    set missing [lmap port $signal_ports {expr {$port in $pins ? [continue] : $port}}]
    if {$missing ne {}} {
        error "views: [llength $missing] ports missing from the abstract, first [lindex $missing 0]"
    }
    foreach net {VDD VSS} {
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
            error "views: no $net pin in the abstract"
        }
        set ports [regexp -all {PORT} $body]
        if {$ports != [dict get $landings $net]} {
            error "views: $net has $ports ports in the abstract, [dict get $landings $net] landings in the database"
        }
    }
    puts "views: abstract holds [llength $signal_ports] signal pins and [dict get $landings VDD] VDD and [dict get $landings VSS] VSS landings"
}

# Read this corner's cells, the SRAMs and the partition's own view
foreach vt $::env(REPAIR_VT) {
    foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}VT_${corner}_*.lib] {
        read_liberty $lib
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(PARTITION_VIEWS)/dice_gather_$corner.lib

# Read the extracted wires first, so that the port budgets are counted from
# registers chosen on the routed clock tree. The kit's extraction rules hold
# one corner, which serves every timing corner.
source $platform/setRC.tcl
read_spef $::env(SPEF)

# Write one mode's constraints, resolved on the routed engine
if {$mode ne ""} {
    source $::env(SDC)
    set sdc $views/dice_engine_$mode.sdc
    write_sdc -no_timestamp $sdc

    # Name the partition's view by cell alone: the session's library is the
    # slow corner's, and an FF session that reads dice_gather_SS would drop
    # the view's hold derate with only a warning
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set count [regsub -all {\{dice_gather_[A-Z]+/dice_gather\}} $text {{*/dice_gather}} text]
    if {$count == 0 || [regexp {dice_gather_[A-Z]+/} $text]} {
        error "views: $sdc has no derate on the partition's view, or still names a corner's partition library"
    }
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "views: wrote $sdc, the partition's view named by cell in $count places"
    exit
}

# Read the constraints without a driving cell on the clock ports, because
# write_timing_model adds that cell's delay to every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set objects [lindex $args end]
    set kept {}
    foreach port [get_ports $objects] {
        if {[get_full_name $port] ni $::env(CLOCK_PORTS)} {
            lappend kept $port
        }
    }
    if {$kept ne {}} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
source $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Free the scan ports that the functional constraints hold by case analysis,
# so that the view keeps the scan arcs that the accelerator times in shift
unset_case_analysis [get_ports $::env(VIEW_FREE_PORTS)]
puts "views: case analysis taken off [llength [get_ports $::env(VIEW_FREE_PORTS)]] ports"

# Write the timing view
set liberty $views/dice_engine_$corner.lib
write_timing_model -library_name dice_engine_$corner -cell_name dice_engine $liberty

# Check that every signal port has a pin with at least one arc, ending at
# it or starting from it
set stream [open $liberty]
set lines [split [read $stream] "\n"]
close $stream
set found {}
set name ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        dict set found $name [expr {[dict exists $found $name] && [dict get $found $name]}]
    } elseif {[regexp {^\s*timing\(\)} $line] && $name ne ""} {
        dict set found $name 1
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set found $related 1
    }
}
set untimed {}
foreach port $signal_ports {
    if {![dict exists $found $port]} {
        error "views: port $port missing from the Liberty view"
    }
    if {![dict get $found $port]} {
        lappend untimed $port
    }
}
if {$untimed ne {}} {
    error "views: [llength $untimed] ports without an arc in the Liberty view: [lrange $untimed 0 9]"
}
puts "views: every one of [llength $signal_ports] signal ports has an arc"

# Index the values of a Liberty view by line, each with its pin, timing
# type and sense, related pin and table edge
proc liberty_values {lines} {
    set values {}
    set pin ""
    set context {}
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set context {type "" sense "" related "" table ""}
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> word]} {
            dict set context type $word
        } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+);} $line -> word]} {
            dict set context sense $word
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> word]} {
            dict set context related $word
        } elseif {[regexp {^\s*(?:cell_)?(rise|fall)(?:_constraint)?\(} $line -> word]} {
            dict set context table $word
        } elseif {[regexp {^\s*values\("([^"]*)"} $line -> value]} {
            dict set values $index [dict merge $context [list pin $pin value $value]]
        }
    }
    return $values
}
set values [liberty_values $lines]

# Collect the setup and hold values of the data inputs by clock
set ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $::env(CLOCK_PORTS)} {
        dict set ports [get_full_name $port] $port
    }
}
set checks {}
set captures {}
set through {}
dict for {index value} $values {
    set type [dict get $value type]
    if {$type eq "combinational"} {
        dict set through [dict get $value related] 1
    }
    if {![regexp {^(setup|hold)_(rising|falling)$} $type -> kind edge]} {
        continue
    }
    set pin [dict get $value pin]
    if {![dict exists $ports $pin]} {
        error "views: $type value on $pin, which is no data input"
    }
    dict set checks [dict get $value related] $index $value
    dict set captures $pin "[dict get $value related] $edge" 1
}

# write_timing_model times the engine without its on-chip-variation
# derates, and the accelerator derates only the view's delay arcs, never its
# setup and hold values (eviews-1: up to 35.5 ps optimistic at SS). Time each
# data input from an input delay of 0 on its clock with and without the
# derates, and add the slack that the derates take to that value. An input
# with values against both clocks (scan_en) is timed once on each.
#
# An input captured on one clock edge only, and with no path to an output,
# reaches no other endpoint, so its port slack is the worst path's. Any
# other input is timed path by path, at about 0.3 s a path.
set single {}
dict for {pin edges} $captures {
    if {[dict size $edges] == 1 && ![dict exists $through $pin]} {
        dict set single $pin 1
    }
}
proc check_slacks {checks ports single} {
    set slacks {}
    set delayed {}
    dict for {clock clock_checks} $checks {
        set pins [lsort -unique [lmap check [dict values $clock_checks] {dict get $check pin}]]
        foreach pin $pins {
            # Put a second clock's delay beside the first, because an input
            # delay with a reference pin must never be replaced by another
            # clock's (OpenSTA crashes later)
            if {[dict exists $delayed $pin]} {
                set_input_delay 0 -clock [get_clocks $clock] -add_delay [dict get $ports $pin]
            } else {
                set_input_delay 0 -clock [get_clocks $clock] [dict get $ports $pin]
            }
            dict set delayed $pin 1
        }
        dict for {index check} $clock_checks {
            regexp {^(setup|hold)_(rising|falling)$} [dict get $check type] -> kind edge
            set path_delay [expr {$kind eq "setup" ? "max" : "min"}]
            set pin [dict get $check pin]
            set table [dict get $check table]
            if {[dict exists $single $pin]} {
                set slack [get_property [dict get $ports $pin] slack_${path_delay}_$table]
            } else {
                set capture [expr {$edge eq "rising" ? "rise" : "fall"}]
                set path [lindex [find_timing_paths -path_delay $path_delay -${table}_from [dict get $ports $pin] \
                    -${capture}_to [get_clocks $clock]] 0]
                set slack [expr {$path eq "" ? "INF" : [get_property $path slack]}]
            }
            if {![string is double -strict $slack] || [string match -nocase *inf* $slack]} {
                error "views: no $kind path from $pin ($table) to $clock ($edge) for its derate margin"
            }
            dict set slacks $index $slack
        }
    }
    return $slacks
}

# Cut the paths between the clocks, so that an input with a delay on both
# is timed only to the registers of the launching clock
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch ne $capture} {
            set_false_path -from $launch -to $capture
        }
    }
}
set derated [check_slacks $checks $ports $single]
unset_timing_derate
set nominal [check_slacks $checks $ports $single]
set shares {}
set clamped 0
dict for {index slack} $derated {
    set share [expr {[dict get $nominal $index] - $slack}]
    # Where the derates give more slack (a common clock path credited
    # back), the view keeps its own value
    if {$share < 0} {
        set share 0.0
        incr clamped
    }
    dict set shares $index $share
}
if {[dict size $shares] == 0} {
    error "views: no setup or hold value in the Liberty view"
}
set share_list [dict values $shares]
puts [format "views: derate margins %.1f to %.1f ps on %d setup and hold values of %d inputs, %d kept at 0, %d inputs timed path by path" \
    [tcl::mathfunc::min {*}$share_list] [tcl::mathfunc::max {*}$share_list] \
    [dict size $shares] [dict size $captures] $clamped [expr {[dict size $captures] - [dict size $single]}]]

# Read the partition view's own clock tree paths
set partition_view $::env(PARTITION_VIEWS)/dice_gather_$corner.lib
set stream [open $partition_view]
set partition_values [liberty_values [split [read $stream] "\n"]]
close $stream
set insertion {}
dict for {index value} $partition_values {
    if {![regexp {^(min|max)_clock_tree_path$} [dict get $value type] -> bound]} {
        continue
    }
    if {[dict get $value sense] ne "positive_unate"} {
        error "views: [dict get $value sense] clock tree path on [dict get $value pin] in $partition_view"
    }
    dict set insertion [dict get $value pin] $bound [dict get $value table] [dict get $value value]
}

# Collect the clock pins of every register and macro. A partition's pin
# takes its view's clock tree paths on top of its own arrival.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin {}]
}
set partitions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set partition [expr {[[$inst getMaster] getName] eq $::env(HARDENED)}]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set delays {}
        if {$partition} {
            set port [get_property $pin lib_pin_name]
            foreach bound {min max} {
                foreach table {rise fall} {
                    if {![dict exists $insertion $port $bound $table]} {
                        error "views: no ${bound}_clock_tree_path ($table) on $port in $partition_view"
                    }
                }
            }
            set delays [dict get $insertion $port]
            incr partitions
        }
        dict set sinks [get_full_name $pin] [list $pin $delays]
    }
}
if {$partitions == 0} {
    error "views: no clock pin of a $::env(HARDENED) instance found"
}

# Find the earliest and latest arrival of each clock edge at each sink
# edge, counted from the edge itself, without the derates
set tree {}
foreach {pin delays} [concat {*}[dict values $sinks]] {
    sta::redirect_string_begin
    report_arrival -digits 5 $pin
    set report [sta::redirect_string_end]
    foreach {-> clock source rise_min rise_max fall_min fall_max} \
        [regexp -all -inline {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $report] {
        if {$clock ni $::env(CLOCK_PORTS)} {
            continue
        }
        set edge_time 0.0
        if {$source eq "v"} {
            set edge_time [sta::time_sta_ui [lindex [sta::Clock_waveform [get_clocks $clock]] 1]]
        }
        foreach sink {r f} early [list $rise_min $fall_min] late [list $rise_max $fall_max] {
            if {$early eq "---" || $late eq "---"} {
                continue
            }
            set table [expr {$sink eq "r" ? "rise" : "fall"}]
            set early [expr {$early - $edge_time}]
            set late [expr {$late - $edge_time}]
            if {$delays ne {}} {
                set early [expr {$early + [dict get $delays min $table]}]
                set late [expr {$late + [dict get $delays max $table]}]
            }
            set name [get_full_name $pin]
            if {![dict exists $tree $clock $source $sink]} {
                dict set tree $clock $source $sink [list min $early min_sink $name max $late max_sink $name count 0]
            }
            set range [dict get $tree $clock $source $sink]
            if {$early < [dict get $range min]} {
                dict set range min $early
                dict set range min_sink $name
            }
            if {$late > [dict get $range max]} {
                dict set range max $late
                dict set range max_sink $name
            }
            dict incr range count
            dict set tree $clock $source $sink $range
        }
    }
}

# Replace the clock tree paths of the view. A positive arc's rise figure
# runs from the rising clock edge to rising sinks, a negative arc's from
# the falling edge.
set sense_edges {positive_unate {rise {^ r} fall {v f}} negative_unate {rise {v r} fall {^ f}}}
set replaced {}
set tool {}
dict for {index value} $values {
    if {![regexp {^(min|max)_clock_tree_path$} [dict get $value type] -> bound]} {
        continue
    }
    set clock [dict get $value pin]
    set sense [dict get $value sense]
    set table [dict get $value table]
    lassign [dict get $sense_edges $sense $table] source sink
    if {![dict exists $tree $clock $source $sink]} {
        error "views: no register of $clock for its $sense ${bound}_clock_tree_path ($table)"
    }
    dict set replaced $index [dict get $tree $clock $source $sink $bound]
    dict set tool $clock $sense $table $bound [dict get $value value]
}
foreach clock $::env(CLOCK_PORTS) {
    if {![dict exists $tree $clock]} {
        continue
    }
    foreach sense {positive_unate negative_unate} {
        foreach table {rise fall} {
            lassign [dict get $sense_edges $sense $table] source sink
            if {![dict exists $tree $clock $source $sink]} {
                continue
            }
            if {![dict exists $tool $clock $sense $table min] || ![dict exists $tool $clock $sense $table max]} {
                error "views: $clock reaches sinks as a $sense $table arc, which the view lacks"
            }
            set range [dict get $tree $clock $source $sink]
            puts [format "views: %s %s %s clock tree path %.1f to %.1f ps over %d sinks (written %.1f to %.1f ps), earliest %s, latest %s" \
                $clock $sense $table [dict get $range min] [dict get $range max] [dict get $range count] \
                [dict get $tool $clock $sense $table min] [dict get $tool $clock $sense $table max] \
                [dict get $range min_sink] [dict get $range max_sink]]
            if {[dict get $range max] < [dict get $range min]} {
                error "views: $clock $sense $table clock tree path has its maximum below its minimum"
            }
        }
    }
}

# Rewrite the view with the margins, the clock tree paths, the outline as
# its area and the supplies as pg_pin groups
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
set output {}
set supply ""
set supplies {}
set areas 0
set voltage ""
set index -1
foreach line $lines {
    incr index
    if {$supply ne ""} {
        if {[regexp "^$indent\}" $line]} {
            set supply ""
        } elseif {![regexp {^\s*(direction|capacitance)\s*:} $line]} {
            error "views: unexpected line in the $supply pin of the Liberty view: $line"
        }
        continue
    }
    if {[dict exists $shares $index] || [dict exists $replaced $index]} {
        regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail
        if {[dict exists $shares $index]} {
            set value [expr {$value + [dict get $shares $index]}]
        } else {
            set value [dict get $replaced $index]
        }
        set line [format "%s%.5f%s" $head $value $tail]
    } elseif {[regexp {^(\s*)area\s*:\s*[-0-9.eE+]+\s*;?\s*$} $line -> indent]} {
        set line [format "%sarea : %.3f;" $indent $outline]
        incr areas
    } elseif {[regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{} $line -> indent supply]} {
        set type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
        lappend output "${indent}pg_pin(\"$supply\") \{" "${indent}  voltage_name : \"$supply\";" \
            "${indent}  pg_type : $type;" "${indent}\}"
        lappend supplies $supply
        continue
    }
    lappend output $line
    # Declare the supply voltages after the nominal one
    if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
        lappend output "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0);"
    }
}
if {$areas != 1 || $voltage eq "" || [lsort $supplies] ne {VDD VSS}} {
    error "views: the Liberty view has $areas area lines, nominal voltage '$voltage' and supply pins '$supplies'"
}
set stream [open $liberty w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts [format "views: derate margin on %d values, %d clock tree paths, area %.3f um2, VDD at %s V and VSS as pg_pin groups" \
    [dict size $shares] [dict size $replaced] $outline $voltage]

# Read the view back in a session of its own, since this one holds the
# written library already
set readback [string map [list @LIBERTY@ $liberty @CELL@ dice_engine_$corner/dice_engine] {
    if {[catch {read_liberty {@LIBERTY@}} message]} {
        puts "readback: $message"
        exit 1
    }
    set cell [get_lib_cells {@CELL@}]
    foreach supply {VDD VSS} {
        puts "readback: $supply [get_property [$cell find_liberty_port $supply] direction]"
    }
    puts "readback: area [get_property $cell area]"
    exit 0
}]
if {[catch {exec sta -no_init << $readback} output]} {
    error "views: the Liberty view does not read back: $output"
}
if {[regexp -line {^.*(Warning|Error).*$} $output line]} {
    error "views: the Liberty view reads back with a message: $line"
}
if {![regexp {readback: VDD power} $output] || ![regexp {readback: VSS ground} $output]
    || ![regexp {readback: area ([0-9.]+)} $output -> area]} {
    error "views: the Liberty view read back without its supplies or area: $output"
}
puts [format "views: wrote %s, read back with area %.3f um2" $liberty $area]
