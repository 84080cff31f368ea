# Deliberate test bugs for partition_master.tcl, on a kit SRAM's LEF: the
# master must equal its own LEF, take an obstruction that a LEF adds, and
# stop on one that the LEF lacks and on pins that differ.
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lef $platform/lef/fakeram7_256x32.lef
set dir $::env(FAULT_DIR)
file mkdir $dir
read_lef $tech_lef
read_lef $lef
source flow/dice_engine/partition_master.tcl

proc write_edited {source target pattern replacement} {
    set in [open $source]
    set text [read $in]
    close $in
    set count [regsub $pattern $text $replacement text]
    if {$count != 1} {
        error "fault: no place to edit in $source"
    }
    set out [open $target w]
    puts -nonewline $out $text
    close $out
}

set failures 0
proc expect {name script pattern} {
    if {[catch {uplevel 1 $script} message]} {
        set outcome "stopped: $message"
    } else {
        set outcome "ran"
    }
    if {[regexp $pattern $outcome]} {
        puts "fault: $name: $outcome (expected)"
    } else {
        puts "fault: $name: $outcome, expected $pattern"
        incr ::failures
    }
}

# The same LEF: equal, nothing added
expect "same LEF" {sync_partition_master fakeram7_256x32 $tech_lef $lef} {^ran$}

# A LEF with one more obstruction: added, then equal
write_edited $lef $dir/extra.lef {\n    LAYER M1 ;} "\n    LAYER M5 ;\n    RECT 0 0 1.000 1.000 ;\n    LAYER M1 ;"
expect "extra obstruction in the LEF" {sync_partition_master fakeram7_256x32 $tech_lef $dir/extra.lef} {^ran$}

# The master now holds an obstruction that the kit's LEF lacks
expect "obstruction the LEF lacks" {sync_partition_master fakeram7_256x32 $tech_lef $lef} {has obstructions that}

# A LEF whose first pin sits elsewhere
write_edited $lef $dir/moved.lef {RECT 0\.000 } "RECT 0.024 "
expect "moved pin" {sync_partition_master fakeram7_256x32 $tech_lef $dir/moved.lef} {pins of fakeram7_256x32 differ}

if {$failures > 0} {
    puts "fault: partition_master: $failures cases did not behave"
    exit 1
}
puts "fault: partition_master: every case behaved"
