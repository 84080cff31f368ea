Partition sign-off of the closure build
=======================================

Run ``signoff-14`` is the whole sign-off of the partition built from
synthesis in a scratch build folder with the flow of commit ``2e2b5fb`` up
to the final database and the views of commit ``6c8f963`` (runs
``place-5``, ``cts-5``, ``grt-5``, ``route-3``, ``eco-3`` and ``vt-3``):
M5 straps every 1.8 um, ``repair_design`` aiming 20% under the slew limit
and splitting wires over 60 um, inputs with a minimum delay of 0, and views
with derate margins. The run was made twice: the first run judged IR as
passing under the pending row ``dice_gather:ir`` and failed the record
check, and the second, with that row removed and the setup miss listed,
recorded its figures (``--record``).

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-11``
     - ``signoff-14``
   * - ir, VDD and VSS
     - 0.695%, 0.654%
     - 0.568%, 0.542% (worst near (100.0, 46.2) um)
   * - slack, setup at SS in ``func`` and ``bist``
     - +5.5 ps
     - -12.3 ps on 5 endpoints
   * - slack, setup at SS in ``shift``
     - +3.3 ps
     - +9.0 ps
   * - slack, hold at FF
     - +6.9 ps
     - +9.6 ps
   * - electrical, slew at SS
     - 97 pins, worst 377 ps
     - 18 pins, worst 416 ps
   * - routing, drc, lvs
     - pass
     - pass
   * - power at the virus vector
     - 51.0 mW
     - 53.6 mW

The setup miss is one input. ``resp_ready`` reaches ``pending[4:0]`` through
8 cells (267 ps). Its budget of 545.4 ps counts from the late arrival of
the reference register ``g_bank[4].u_bank.entry[79]`` (376.3 ps), and the
capture flops hang on the same leaf buffer, whose early-derated arrival is
324.9 ps. An input path gets no common-path credit, so the 51.4 ps between
the two derates of one leaf count against it::

    fail setup/func/SS: -0.012303 ns (at least 0), resp_ready to pending[4]_reg/D; 5 of 9637 endpoints miss, by 0.04338 ns in all

The threshold-voltage ECO, timing the same path at -23.6 ps in its own
session, found nothing to swap past it. The slew misses sit on the nets into
``_35406_/A2`` and ``_35405_/B``, which were not traced. The own skew script
gives 87.8 ps at SS against 80 ps (``own-5``).

Not run on this partition: flat timing and skew through the hierarchy, scan
shift and BIST through the engine, since the engine has not been rebuilt on
it.
