# Gather partition power grid

source flow/scripts/open.tcl
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2, upright straps on M5 and level straps on M6. The M6
# straps stop at the fabric bands, whose obstructions pdngen keeps clear, so
# the cells in a band draw their current along M5 from the M6 straps beside
# it. With M5 straps of 0.12 um every 5.4 um and the nearest M6 straps up to
# 3 um from the band edges, the virus vector dropped 2.65% in the bands (run
# signoff-1) against the partition's share of 0.6%. So a pair of M6 straps
# runs along each band edge, 0.1 um outside it, and the M5 straps are 0.216
# um wide every 2.7 um. Each M2 to M5 via stack is held to two cuts, because
# full stacks under straps this wide took a fifth of the M3 tracks and global
# routing did not converge. On the placed partition at a uniform activity of
# 0.5 the worst drop in the bands falls from 12.8 to 2.5 mV (run pdn-1). The
# engine joins the grid at the M6 straps. At the virus vector that grid gave
# 0.695% against the 0.6% share (signoff-11), so the M5 pitch is 1.8 um,
# which took the estimate from 2.53 to 1.87 mV in pdn-1 (v12).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The band edges repeat every third of the height (32.4 um). The grid counts
# its offsets from 1.32 um and puts each pair's VSS strap 0.384 um below its
# VDD strap: the lower pairs span 10.028 to 10.7 um, up to 0.1 um below the
# first band, and the upper ones 21.7 to 22.372 um, from 0.1 um above it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 32.4 -offset 9.092
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 32.4 -offset 20.764
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# Add the bank grid
# The banks draw most of the virus current through their M4 rails, so M5
# straps stand denser over them than over the logic.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Check that each band edge has its M6 pair outside the band
set m6 [[ord::get_db_tech] findLayer M6]
set band_height [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 9.0}]
foreach net_name {VDD VSS} {
    set levels {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m6 && ![$wire isVia]} {
                lappend levels [list [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
            }
        }
    }
    foreach centre {1 3 5} {
        set bottom [expr {$band_height * (1.5 * $centre - 0.5)}]
        set top [expr {$bottom + $band_height}]
        set below 0
        set above 0
        foreach level $levels {
            lassign $level y0 y1
            if {$y0 < $top - 1e-6 && $y1 > $bottom + 1e-6} {
                error "pdn: $net_name M6 strap $y0 to $y1 um inside the band $bottom to $top um"
            }
            if {$y1 <= $bottom && $y1 > $bottom - 1.0} { set below 1 }
            if {$y0 >= $top && $y0 < $top + 1.0} { set above 1 }
        }
        if {!$below || !$above} {
            error "pdn: $net_name has no M6 strap within 1 um of each edge of the band $bottom to $top um"
        }
    }
}
puts "pdn: M6 straps beside every band edge on VDD and VSS"

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/4_pdn.odb
