Partition: second ECO stage, electrical round (trial, not taken)
================================================================

The second ECO stage (``6_5_eco``, commit ``d82f615`` with the clock-net and
congestion changes of the following commit) on the ``signoff-4`` database,
at 4 threads. Its electrical round buffered the eight ``scan_out`` ports and
sized the drivers of slew violators in 32 steps, with three nets split; the
stage's own analysis counted 219 slew violators before and 12 after. Setup
sizing then read +5.1 ps before routing (327 cells changed, 2,943 nets
routed again, after the held legalization left overlaps and the stage placed
again with every cell free).

The first attempt stopped in the incremental global route with GRT-0232
(congestion too high), after GRT-0273 had dropped the non-default rule of
the clock root ``clknet_0__27571_``. The stage now keeps the clock nets of
unchanged neighbours and lets the incremental route leave overflow to the
detailed router (``GRT_ALLOW_CONGESTION=15`` for this stage). The second
attempt routed to 0 violations in 1 h 12 min, but the flow's final report
read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - **-276.0 ps**
     - +29.9 ps
   * - FF
     - -41.3 ps
     - +9.1 ps

(``signoff-4``'s database read -6.1 and +136.9 ps setup in the same report.)
The worst paths run from the ``tbl_data`` input ports on the top edge through
hold buffers whose wires now detour: ``hold10114`` drives 42 fF over cells
11 um apart, at 349 ps of slew. The overflow that the incremental route left
on the top edge became long detours in detailed routing, which the stage's
analysis before routing (estimated wires for changed nets) did not see.

The database was not taken: the partition's views, GDS and sign-off stay
those of ``signoff-4``, and the engine uses them. The stage stays in the
flow (``GATHER_FINAL_STAGE`` can name ``6_4_eco`` to skip it); its next
version must keep the input ports' nets routed or read the congestion map
before routing.
