# Scan chains in clock tree order

# Chains stitched by location at placement cross from one leaf clock net to
# the next at almost every link. With the 5% derate on the engine's tree
# (about 330 ps at FF), every such link missed hold by up to 30 ps, 10,896
# links within the 10 ps margin (run ects-3). Once the tree is built, the
# chains are stitched again: the flops are grouped by leaf net, the groups
# follow a serpentine through the core, and the chains are cut into the same
# lengths as before, so that most links stay on one leaf.
set chain_count $::env(SCAN_CHAINS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the net that feeds each chain's head, behind the port's buffers
proc chain_head_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $net
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set head [chain_head_net [[$inst findITerm Y] getNet]]
            if {$head ne ""} {
                return $head
            }
        }
    }
    return ""
}

set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set head [chain_head_net [$port getNet]]
    if {$head eq ""} {
        error "restitch: no scan flop behind scan_in\[$chain\]"
    }
    lappend heads $head
}

# Group the scan flops by leaf clock net
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend groups [$leaf getName] [list $x $y $inst]
    incr total
}

# Order the groups in strips of 20 um, up one strip and down the next
set strip [expr {20 * $dbu}]
set ordered {}
dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {$x / $strip}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $members]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set flops {}
foreach group $ordered {
    set members [lsort -integer -index 0 [lindex $group 2]]
    foreach member $members {
        lappend flops [lindex $member 2]
    }
}

# Disconnect every scan input, then stitch each chain from its head net
foreach flop $flops {
    [$flop findITerm SI] disconnect
}
set links 0
set same_leaf 0
set report [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set previous [lindex $heads $chain]
    set previous_leaf ""
    foreach flop [lrange $flops $first $last] {
        [$flop findITerm SI] connect $previous
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne ""} {
            incr links
            if {$leaf eq $previous_leaf} {
                incr same_leaf
            }
        }
        set previous [[$flop findITerm QN] getNet]
        set previous_leaf $leaf
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        error "restitch: no scan_out_gate_$chain"
    }
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous
    puts $report "chain $chain: [expr {$last - $first + 1}] flops"
}
close $report

# Remove buffers left driving nothing on the old scan paths
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set again 1
    }
}
puts [format "restitch: %d flops in %d chains, %d of %d links on one leaf net, %d idle buffers removed" \
    $total $chain_count $same_leaf $links $removed]
