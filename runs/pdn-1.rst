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
   * - flow grid (``4b5c616``, its own placement)
     - 0.216 um, 1.8 um; 1.35 um
     - yes
     - 1.63
     - 1.52

In trials v1 to v5 the upper pairs lost their VSS strap, because the grid
puts VSS 0.384 um below VDD and that strap fell inside the band. The flow's
grid moves the pairs so that both straps stand outside, and the grid stage
now stops when a band edge has no pair within 1 um. That check failed on the
first offsets (``pdn: VSS has no M6 strap within 1 um of each edge of the
band 10.8 to 21.6 um``) before they were corrected.

The chosen grid takes 28% of the M5 tracks over the logic, against 7% before.
Its effect on routing is judged at the partition's next global route. The
virus figure comes only from the next sign-off run.
