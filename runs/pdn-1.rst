Partition grid for the fabric bands
===================================

Grid trials on the placed partition of ``signoff-1`` (flow of commit
``6e03db9``), each grid built again on the same placement (``pdngen -ripup``) and solved by the flow's own
drop estimate (``flow/ir/ir.tcl``) at a uniform activity of 0.5 on every net,
with the banks' estimated read power, 47.2 mW in all. The estimate feeds each
rail at the partition's M6 supply pins only, as a partition is fed in the
engine. Its figures are lower than the sign-off command's at the virus vector
(12.3 mV on VDD here against 18.5 mV in ``signoff-1`` for the grid of that
run) and
serve to compare grids.

The sign-off run found the worst drop inside the fabric bands, where no M6
strap may run. The cells there draw their current along M5 straps of
0.12 um every 5.4 um, from M6 straps up to 3 um outside each band::

    FILLER_40_994 M1 54.8100 12.1500 0.681457
    y  10.8 max  18.5 mV mean  5.81
    y  43.2 max  14.7 mV mean  6.20

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 straps (width, pitch; over the banks)
     - M6 pairs at the band edges
     - Worst VDD (mV)
     - Worst VSS (mV)
   * - ``signoff-1`` grid
     - 0.12 um, 5.4 um; 2.7 um
     - no
     - 12.25
     - 12.79
   * - v1
     - 0.12 um, 2.7 um; 2.7 um
     - yes
     - 3.71
     - 4.53
   * - v2
     - 0.216 um, 2.7 um; 1.35 um
     - yes
     - 2.23
     - 2.73
   * - v3
     - 0.312 um, 2.7 um; 1.35 um
     - yes
     - 1.97
     - 2.06
   * - v5
     - 0.216 um, 1.8 um; 1.35 um
     - VDD only above each band
     - 1.54
     - 1.86
   * - v8
     - 0.216 um, 1.8 um, one-cut stacks; 1.35 um
     - yes
     - 2.55
     - 2.20
   * - v12
     - 0.216 um, 1.8 um, two-cut stacks; 1.35 um
     - yes
     - 1.87
     - 2.00
   * - v13, the flow's grid
     - 0.216 um, 2.7 um, two-cut stacks; 1.35 um
     - yes
     - 2.53
     - 2.48

In trials v1 to v5 the upper pairs lost their VSS strap, because the grid
puts VSS 0.384 um below VDD and that strap fell inside the band. Later trials
move the pairs so that both straps stand outside, and the grid stage now
stops when a band edge has no pair within 1 um. That check failed on the
first offsets (``pdn: VSS has no M6 strap within 1 um of each edge of the
band 10.8 to 21.6 um``) before they were corrected.

The first grid taken into the flow was v5 with both pairs (1.6 mV on VDD,
1.5 mV on VSS on its own placement). Its global route after the clock tree
did not converge in 50 rounds (GRT-0116), because every M2 to M5 via stack
under a 0.216 um strap blocks about six M3 tracks, and M3 lost 18% of its
resources. A global route of three rounds on the placed database compares
the grids (total overflow, M3 overflow):

.. list-table::
   :header-rows: 1

   * - Grid
     - M3 resources
     - Overflow after 3 rounds
   * - ``signoff-1`` grid
     - 324,593
     - 11
   * - v5
     - 262,925
     - 444
   * - v6 (0.216 um, 2.7 um, full stacks)
     - 285,562
     - 232
   * - v12
     - 301,376
     - 132
   * - v13
     - 312,845
     - 38

The worst figures of v8, v12 and v13 sit at two clock gates that drive 257
and 268 flops without a tree in the placed database. Those cells and their
neighbours are left out of the figures above, since after the clock tree the
gates drive one buffer each. The flow takes v13 (commit following
``4b5c616``). Its global route after the clock tree converged without
overflow (M3 at 61.8% usage). The virus figure comes only from the next
sign-off run.
