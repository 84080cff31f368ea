# Scan shift constraints in a repair session
#
# The functional constraints hold scan_en, test_mode and scan_in at 0, so
# repair under them never times the scan enable's buffer tree or the chain
# heads. These procedures switch a session to the shift constraints, in which
# scan_en stays free and the scan ports keep their shift budgets, and back.

proc enter_shift_mode {} {
    unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
    source $::env(SDC_SHIFT)
}

proc leave_shift_mode {} {
    unset_case_analysis [get_ports test_mode]
    source $::env(SDC_FUNC)
}

# Build the scan enable's tree for the shift budget. A fanout limit makes
# repair_design build a tree of a few levels in place of long chains of small
# buffers, and setup repair in shift then sizes it for the scan ports' budget.
proc repair_shift_tree {stage} {
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    enter_shift_mode
    # The routed wires of the tree's far ends read up to a third slower than
    # the placement estimate (425 ps against the 320 ps limit on signoff-4)
    set margin 0
    if {[info exists ::env(SHIFT_SLEW_MARGIN)]} {
        set margin $::env(SHIFT_SLEW_MARGIN)
    }
    # Free test_mode for the slew repair alone, because the shift constraints
    # hold it at 1 and a held net is never repaired, while sign-off still
    # limits its slew. Timed free, it would open false paths into the gates.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $margin
    source $::env(SDC_SHIFT)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
    puts [format "%s: shift WNS %.1f ps, TNS %.1f ps after the enable tree" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    leave_shift_mode
}
