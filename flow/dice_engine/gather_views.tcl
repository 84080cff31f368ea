# Gather partition views

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

# Propagate the built tree of a routed partition, or of one that has its tree
if {[info exists ::env(SPEF)] || [info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}

# Read the partition
puts "views: reading $::env(GATHER_DB)"
read_db $::env(GATHER_DB)
set block [ord::get_db_block]

# Check the supply pins before anything is written
foreach net {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {"M6" ni $layers} {
        error "views: $net has no M6 supply pin in the partition database (layers: [lsort -unique $layers])"
    }
    puts "views: $net pins on [lsort -unique $layers]"
}

# Write the abstract once, from the session that serves the slow corner.
# Every layer that the partition uses is blocked whole, so the engine
# crosses it on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dice_gather.lef
    puts "views: wrote $views/dice_gather.lef"
}

# Read this corner's cells and the bank macro
foreach vt $::env(REPAIR_VT) {
    foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}VT_${corner}_*.lib] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the extracted wires of the routed partition ahead of the
# constraints, as sign-off does: the port budgets count from the register
# nearest the mean clock arrival, which the constraints pick when they are
# read (wire-2). A trial view estimates them from the placement after.
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

# Read the constraints without a driving cell on the clock port, because
# write_timing_model adds that cell's delay to every arc of the view. The
# data inputs lose theirs too where a characterization slew is given.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set objects [lindex $args end]
    set kept {}
    foreach port [get_ports $objects] {
        if {[get_full_name $port] ni $::env(CLOCK_PORTS) && ![info exists ::env(VIEW_INPUT_SLEW_PS)]} {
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

# Characterize the inputs at one slew instead of the driving cell's. The
# view's constraints are scalar, so the slow corners take the highest slew
# that the engine may bring to a pin and the fast corner a sharp one, which
# keeps setup and hold at the engine on the safe side.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $::env(CLOCK_PORTS)} {
        lappend data_inputs $port
    }
}
if {[info exists ::env(VIEW_INPUT_SLEW_PS)]} {
    set_input_transition $::env(VIEW_INPUT_SLEW_PS) $data_inputs
    puts "views: inputs characterized at $::env(VIEW_INPUT_SLEW_PS) ps"
}

# Free the scan ports that the functional constraints hold by case analysis,
# so that the view keeps the scan arcs (scan_in and scan_en to the flops, the
# chains' last flops to scan_out) that the engine times in every mode
if {[info exists ::env(VIEW_FREE_PORTS)]} {
    unset_case_analysis [get_ports $::env(VIEW_FREE_PORTS)]
    puts "views: case analysis taken off [llength [get_ports $::env(VIEW_FREE_PORTS)]] ports"
}


if {![info exists ::env(SPEF)]} {
    estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name dice_gather_$corner -cell_name dice_gather $views/dice_gather_$corner.lib

# The view's setup and hold constraints carry no on-chip-variation derate
# (write_timing_model times the partition without it, and the engine derates
# only the view's delay arcs, not its constraints), which left the view
# optimistic by 11.9 ps (data) and 13.4 ps (clock) on the worst crossing
# (crossing-1). Time each data input with and without the constraints'
# derates, from an input delay of 0 at the characterization slew, and add the
# slack that the derates take to that pin's setup and hold constraint.
set derate_share {}
if {[info exists ::env(VIEW_DERATE_MARGIN)] && $::env(VIEW_DERATE_MARGIN)} {
    set_input_delay 0 -clock [get_clocks core_clk] $data_inputs
    proc view_input_slacks {ports} {
        set result {}
        foreach port $ports {
            set row {}
            foreach kind {max min} {
                foreach edge {rise fall} {
                    set path [lindex [find_timing_paths -path_delay $kind -${edge}_from $port] 0]
                    lappend row [expr {$path eq "" ? "" : [get_property $path slack]}]
                }
            }
            dict set result [get_full_name $port] $row
        }
        return $result
    }
    set derated [view_input_slacks $data_inputs]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram7_256x32]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram7_256x32]
    set nominal [view_input_slacks $data_inputs]
    set low 1e9
    set high -1e9
    dict for {pin row} $derated {
        set shares {}
        foreach d $row n [dict get $nominal $pin] {
            if {$d eq "" || $n eq ""} {
                lappend shares ""
                continue
            }
            # Where the derates give a pin more slack (a longer common
            # clock path credited back), the view keeps its own figure
            set share [expr {max(0.0, $n - $d)}]
            lappend shares $share
            set low [expr {min($low, $share)}]
            set high [expr {max($high, $share)}]
        }
        # setup rise, setup fall, hold rise, hold fall
        dict set derate_share $pin $shares
    }
    if {$high < 0} {
        error "views: no data input has a timed path for its derate margin"
    }
    puts [format "views: derate margins %.1f to %.1f ps on [dict size $derate_share] input pins" $low $high]
}

# Limit the slew at every data input to the slow corners' characterization
# slew, so that the engine's repair and sign-off hold each pin inside the
# range that the view is valid for; add the derate margins
if {[info exists ::env(VIEW_MAX_SLEW_PS)] || [dict size $derate_share] > 0} {
    set channel [open $views/dice_gather_$corner.lib]
    set lines [split [read $channel] "\n"]
    close $channel
    set limited 0
    set margined 0
    set margined_pins {}
    set output {}
    set pin ""
    set kind ""
    set edge ""
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin $name
        }
        regexp {^\s*timing_type : (\w+);} $line -> kind
        regexp {^\s*(rise|fall)_constraint\(} $line -> edge
        if {[dict exists $derate_share $pin] && $kind in {setup_rising hold_rising}
            && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
            set index [expr {($kind eq "hold_rising" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
            set share [lindex [dict get $derate_share $pin] $index]
            if {$share ne ""} {
                set line [format "%s%.5f%s" $head [expr {$value + $share}] $tail]
                incr margined
                dict set margined_pins $pin 1
            }
        }
        lappend output $line
        if {[info exists ::env(VIEW_MAX_SLEW_PS)] && [regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $::env(CLOCK_PORTS)} {
            lappend output "${indent}max_transition : $::env(VIEW_MAX_SLEW_PS);"
            incr limited
        }
    }
    if {[info exists ::env(VIEW_MAX_SLEW_PS)] && $limited == 0} {
        error "views: no input pin found in the written view"
    }
    if {[dict size $derate_share] > 0 && [dict size $margined_pins] == 0} {
        error "views: no constraint of the written view took a derate margin"
    }
    set channel [open $views/dice_gather_$corner.lib w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    if {[info exists ::env(VIEW_MAX_SLEW_PS)]} {
        puts "views: max_transition $::env(VIEW_MAX_SLEW_PS) ps on $limited input pins"
    }
    puts "views: derate margin on $margined constraints of [dict size $margined_pins] pins"
}
puts "views: wrote $views/dice_gather_$corner.lib"
