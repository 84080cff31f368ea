Engine IR by layer
==================

Run ``irwhatif-1`` repeats the engine's own IR check
(``scripts/ir_map/engine_ir.tcl``, VDD only, one thread) on the final engine
of ``signoff-20`` six times, each with the sheet resistance of one or two
layers set to a hundredth of the command's value. The scaling was a
two-line edit of a scratch copy of the script and is not committed. It
shows where the drop into partition 1's south-east corner is taken.

.. list-table::
   :header-rows: 1

   * - Layers at 1%
     - Worst partition feed, VDD
     - Where (um)
   * - none (``own-9``)
     - 12.85 mV, 1.835%
     - partition 1, (275.0, 2.0)
   * - M9, V8
     - 1.88 mV, 0.268%
     - partition 3, (275.0, 357.1)
   * - M9
     - 2.20 mV, 0.315%
     - partition 3, (275.0, 357.1)
   * - M8, V7
     - 3.34 mV, 0.477%
     - partition 3, (218.9, 384.1)
   * - M7, V6
     - 2.98 mV, 0.425%
     - partition 1, (275.0, 10.6)
   * - V8
     - 10.81 mV, 1.545%
     - partition 1, (275.0, 2.0)
   * - V7, V6
     - 11.62 mV, 1.660%
     - partition 1, (275.0, 2.0)

Most of the drop is taken on M9, which carries the current from the VDD
bumps at y = 93 um down 91 um to the south edge, on straps of 1.5 um with
1 um gaps. The deck allows M9 up to 4 um wide with 1 um spacing. The grid
ECO had already handed five VSS M9 straps by each side edge to VDD within
90 um of the south and north edges, so each of them stands 1 um beside a
VDD strap there. ``irjoin-1`` joins them.
