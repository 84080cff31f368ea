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
    puts "views: wrote $sdc"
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
puts "views: wrote $liberty"

# Check that every signal port has a pin with at least one arc, ending at
# it or starting from it
set stream [open $liberty]
set text [read $stream]
close $stream
set found {}
set name ""
foreach line [split $text "\n"] {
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
