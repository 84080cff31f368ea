# Timing session setup

# These procs stop through the fail proc of the script that sources them, so
# every script defines its fail before it sources this file.

# Check the input files named in the environment
proc input_files {names} {
    set inputs {}
    foreach name $names {
        set path [file normalize $::env($name)]
        if {![file isfile $path]} {
            fail "$name $::env($name) not found"
        }
        dict set inputs $name $path
    }
    return $inputs
}

# Find the kit and the unpacked cell views
proc kit_folders {root} {
    set platform /opt/orfs/flow/platforms/asap7
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform [file normalize $::env(PLATFORM_DIR)]
    }
    set lib_dir [file join $root build lib]
    if {[info exists ::env(LIB_DIR)]} {
        set lib_dir [file normalize $::env(LIB_DIR)]
    }
    return [list $platform $lib_dir]
}

# Check that a view is the named library
proc check_view {view corner library} {
    if {![file isfile $view]} {
        fail "no $corner view $view"
    }
    set file [open $view]
    set head [read $file 2000]
    close $file
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> found]} {
        fail "$view has no library line"
    }
    if {$found ne $library} {
        fail "$view is library $found, not $library"
    }
}

# Read the cells of one corner
proc read_cell_views {lib_dir corner} {
    set count 0
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set view [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_*.lib] 0]
            if {$view eq ""} {
                fail "no $group ${vt}VT $corner view in $lib_dir (make libs)"
            }
            read_liberty $view
            incr count
        }
    }
    return $count
}

# Read the macros of both levels, from their typical views
proc read_macro_views {platform} {
    set macros {}
    foreach json {design.json designs/dice_gather.json} {
        if {[catch {open $json} file]} {
            fail "cannot read $json: $file"
        }
        set text [read $file]
        close $file
        if {![regexp {"macros"\s*:\s*\[([^]]*)\]} $text -> names]} {
            fail "no macro list in $json"
        }
        foreach {quoted name} [regexp -all -inline {"([^"]+)"} $names] {
            if {$name ne "dice_gather" && $name ni $macros} {
                lappend macros $name
            }
        }
    }
    foreach macro $macros {
        set view $platform/lib/NLDM/$macro.lib
        if {![file isfile $view]} {
            fail "no timing view $view for $macro"
        }
        read_liberty $view
    }
    return $macros
}

# Read a hardened view and find its cell
proc read_view {view library cell} {
    if {[catch {read_liberty $view} message]} {
        fail "cannot read $view: $message"
    }
    set found [get_lib_cells -quiet $library/$cell]
    if {$found eq ""} {
        fail "$view has no cell $cell"
    }
    return $found
}

# Link the engine and check its partition copies
# Returns the leaf count and the copies' names.
proc link_engine {netlists} {
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {[catch {link_design dice_engine} message]} {
        fail "dice_engine does not link: $message"
    }

    # Stop on a black box, which the linker leaves for a module it lacks
    set leaves 0
    set unlinked {}
    foreach inst [get_cells -hierarchical *] {
        if {[$inst is_leaf]} {
            incr leaves
            if {[$inst liberty_cell] eq "NULL"} {
                lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
            }
        }
    }
    if {[llength $unlinked]} {
        fail "[llength $unlinked] instances are not linked, first [lindex $unlinked 0]"
    }

    set copies [lsort [lmap copy [get_cells -filter "ref_name == dice_gather" *] {get_full_name $copy}]]
    set expected [lmap index {0 1 2 3} {string cat "g_gather\[$index\].u_gather"}]
    if {$copies ne $expected} {
        fail "the partition copies are {$copies}, not {$expected}"
    }
    return [list $leaves $expected]
}

# Count the drivers that have no parasitics
proc annotation {{listing 0}} {
    sta::redirect_string_begin
    if {$listing} {
        report_parasitic_annotation -report_unannotated
    } else {
        report_parasitic_annotation
    }
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "unparsed annotation report: [string range $text 0 200]"
    }
    return [list $bare $partial $text]
}

# Name the design in a SPEF header
# A label, when given, names the file in the failure instead of its path.
proc spef_design {path {label ""}} {
    set file [open $path]
    set head [read $file 4096]
    close $file
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design]} {
        fail "[expr {$label eq "" ? $path : $label}] has no *DESIGN line in its header"
    }
    return $design
}

# Read one SPEF, into a partition copy when a path is given
# A SPEF that annotates no driver stops the check, because none of its names
# matched the netlist.
proc read_parasitics {name spef level path progress {label ""}} {
    set design [spef_design $spef $label]
    if {$design ne $level} {
        fail "$name $spef is the SPEF of $design, not $level"
    }
    set into [expr {$path eq "" ? "" : " into $path"}]
    set within [expr {$path eq "" ? "" : " in $path"}]
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    set bare [lindex [annotation] 0]
    if {[catch {read_spef {*}$options $spef} message]} {
        fail "cannot read $spef$into: $message"
    }
    set remaining [lindex [annotation] 0]
    puts "$progress annotates [expr {$bare - $remaining}] drivers$within"
    if {$remaining >= $bare} {
        fail "$spef annotates no driver$within"
    }
}

# Read the engine's constraints with propagated clocks
# The file is sourced at the global level, where the constraints expect
# their variables.
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list source $sdc]} message]} {
        fail "$sdc: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
            fail "[get_name $clock] is not propagated after $sdc"
        }
    }
}
