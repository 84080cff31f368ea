Release run of both levels on the mended RTL
============================================

Run ``release-3`` builds both levels again from an empty build folder after
six RTL defects seen at the ports were mended, each with a test that failed
before the mend and passes after it:

.. list-table::
   :header-rows: 1

   * - Defect
     - Failing test
     - Mend
     - Commit
   * - A table write taken at the edge before the partition's registered
       reset was dropped
     - partition run ``reset``, table write at the first edge that samples
       ``core_rst_n`` low
     - the bank's enable and write registers take ``table_write`` in reset
     - ``d3c8f0e``
   * - An empty dictionary cancelled during a table load corrupted that
       load's padding and the next chunk's table
     - engine run ``stream``, three cancels during a load
     - the ingress holds the cancel until the load has ended
     - ``a0e7738``
   * - A dictionary that ended with all three page registers full put
       ``out_last`` on the wrong page, or sent a page of zeros when cancelled
     - engine run ``stream``, five pages with ``out_ready`` held at 0
     - the fill register is a partial page only while it is not full
     - ``a0e7738``
   * - A cancelled dictionary's status beat reported 0 unrecorded values
     - engine run ``hash``, the stash-filling dictionary cancelled
     - the egress takes the count with a cancel's descriptor, and the hash
       clears it after a dictionary's end
     - ``a0e7738``
   * - A TAP reset released near a TCK edge could leave BIST_STATUS at done
       with a clear fail map
     - ``make tap-cases``, ``tap_release`` (5 of 500 release phases failed)
     - the status flag and fail map stay clear in Test-Logic-Reset
     - ``429d72c``
   * - A BIST request re-armed during a run gave a done pulse that TCK could
       show with a cleared map
     - ``make tap-cases``, ``bist_rearm`` (34 of 200 trials failed)
     - a start clears done but keeps the map until the next run ends
     - ``429d72c``

The run is ``make gather-final gather-views THREADS=6`` from an empty folder
at 00:35 UTC on 2026-12-27 (commit ``d3c8f0e``'s RTL, then uncommitted,
equal to every later commit's), stopped by hand at the end of the
partition's detailed route (03:27), and then ``make -j2 signoff THREADS=6``
on the same folder, which went on from the partition's extraction and
started the engine beside it. The engine's synthesis ran at 00:37 by
``make engine-synth``.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release-3``
     - ``release-1``
   * - synthesis
     - 4,022.8 um2
     - 
   * - floorplan
     - utilization 52.7%
     - 
   * - placement
     - WNS +0.8 ps; LVT 32.1%, SLVT 0.8%
     - 
   * - clock tree
     - WNS +0.6 ps, hold +7.9 ps
     - 
   * - global route (33 overflowed tracks)
     - WNS -6.8 ps, hold +6.6 ps after its rounds
     - 184 overflowed tiles
   * - detailed route
     - 0 violations after 2 h 12 min (23,030 after the first iteration,
       11 from the eighth to the tenth), 348,814 um, 546,113 vias, peak
       15.9 GB
     - 0 violations (22,411 after the first), 362,251 um, 554,850 vias

The partition's first ECO stage (6_4_eco) changed 163 cells (20 of them
swapped in place), took setup from -17.9 ps to +5.5 ps and hold to +10.0 ps
before routing, and routed 3,779 nets again to 0 violations in 1 h 37 min
(peak 18.5 GB). The threshold-voltage stages (6_6_vt) swapped 15 cells for
setup (+4.9 ps) and none for hold, and the wire stage (6_7_wire) was routing
its changes when this record was written (1,541 and then 366 violations
after its first two iterations).

The engine
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release-3``
   * - synthesis
     - 8,097.6 um2 of logic outside the partitions and macros
   * - scan
     - 17,495 flops swapped to scan flops, 6 chains
   * - placement
     - 1,539 of the 5,000 worst endpoints with a wire over 120 um
   * - clock tree (6_1_cts)
     - WNS -213.7 ps before repair, +1.6 ps after; hold +5.6 ps
   * - global route (6_2_grt), no overflow, 1,030,006 um
     - WNS -208.6 ps before repair; after its rounds -76.8 ps, TNS
       -822.6 ps, hold -31.6 ps (``release-1``: -172.4 ps, -4,771 ps,
       -15.2 ps)

The engine's global-route timing rounds (6_2_grt_repair) ran from 05:29 to
05:59 and ended at WNS -1.2 ps, TNS -1.2 ps and hold +10.0 ps after three
rounds (``release-1``: -42.8 ps, -59.9 ps, +10.0 ps). The electrical stage
(6_2_electrical) was running when this record was written. The rest of the make (the engine's detailed route
and ECO stages, the partition's last ECO stages, both
sign-offs, the own checks and the hand-off) has not run. Started again on
the same build folder, the same command goes on from the last finished
stage; on an empty folder it starts over.

The partition's sign-off
------------------------

The same make finished the partition's wire stage and its last stages, wrote
its views and ran its whole sign-off, recorded (``runs/signoff.csv``), by
07:11::

    SIGNOFF PASS dice_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1``
     - ``release-3``
   * - setup at SS (``func`` and ``bist`` / ``shift``)
     - +2.42 ps / +8.77 ps
     - +5.72 ps / +5.08 ps
   * - hold at FF
     - +2.46 ps
     - +8.65 ps
   * - IR at the virus vector, worst rail
     - 0.567%
     - 0.344%
   * - power at the virus vector
     - 53.65 mW
     - 53.37 mW
   * - wire
     - 362,928 um
     - 349,154 um

The engine's detailed route (6_3_route) was in its first iteration when this
was written (25,318 violations after it). The engine's sign-off, the own
checks and the hand-off have not run on the mended RTL.


The session's stop ended the run during the engine's detailed route, and
the build folder was lost with the machine. Run ``release-4`` builds both
levels again from an empty folder on the same RTL and flow.
