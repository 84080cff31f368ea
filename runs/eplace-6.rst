Engine placement with open channels
===================================

The engine flow of commit ``4932dc3`` from its floorplan, with the partition
views of the placed partition of ``4b5c616`` (its pins and supply straps;
the timing views still those of ``signoff-1``).

In ``eplace-5`` global placement spread 2,543 ingress and egress cells into
the 10 um channels between the partitions, and global routing overflowed
where the south channel meets the spine (808 of 1,289 tracks after three
rounds). Soft blockages now cover both channels, up to 3 um above the south
edge, where the test ports' buffers stand. The TAP and BIST region was
removed, because the placer counted the blockages as fixed area inside it
and diverged::

    [INFO GPL-0017] Fixed instances area:         1871.037 um^2
    [INFO GPL-0015] Region area:                   872.078 um^2
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eplace-5``
     - ``eplace-6``
   * - Setup WNS at SS in ``func``, ideal clocks (ps)
     - -1.4
     - -26.9
   * - Setup TNS (ps)
     - -5.7
     - -124.0
   * - Global route overflow after 3 rounds (tracks)
     - 1,289
     - 770
   * - Global route with 50 rounds
     - not converged after the clock tree
     - 0 overflow in 11 min 56 s (placed database)

The overflow left after three rounds has moved to the mouth of the north
channel (x = 120 to 160 um, y = 240 to 290 um, 429 tracks), where the
ingress registers of the north-east partition meet the response pins of the
north-west one. Setup is 25 ps worse than in ``eplace-5``, on the
``describe_dropped`` counter and the hash's code counter, whose logic no
longer spreads into the channels.
