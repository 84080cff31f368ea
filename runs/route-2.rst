Partition from an empty build folder
====================================

``make -j2 THREADS=6 gather-views gather-final`` in an empty build folder,
commit ``64c789a`` (the later commits of this record change no input of the
partition's stages: the ECO script's new branch is the engine's alone, and
the synthesis rule now lists the partition's own RTL files). Every stage
from synthesis to the views ran in one make, in 3 h 1 min at 6 threads, 16
GB at most.

Against the flow of ``signoff-4`` (commit ``0d1de18``): the ports that
``buffer_ports`` leaves (the eight ``scan_out`` after stitching, ``scan_in``,
``scan_en`` and ``test_mode`` under case analysis; 18 in all) get a buffer in
placement, the scan enable's tree is built with a 30% slew margin, and the
ECO stage keeps 5 ps of setup margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement
     - +4.7
     -
     - ideal clocks, as ``place-3``
   * - Clock tree, after repair
     - -0.8 (shift -1.0)
     - +8.2
     - 7,885 um2, 62%
   * - Global route, after repair
     - -19.5 (shift -13.9)
     - +4.7
     - no overflow
   * - Detailed route
     -
     -
     - 0 violations after 9 iterations, 1 h 19 min at 6 threads
   * - ECO, extracted (``6_final``)
     - -6.6 at SS, +133.1 at FF
     - +23.9 at SS, +6.9 at FF
     - 189 cells changed; a resized cell overlapped its locked neighbours
       (DPL-0033), so every cell was placed again and 4,471 nets routed
       again, 0 violations, 1 h 4 min

The ECO stage read -51.3 ps on the extracted wires and +5.8 ps before its
routing; its own route then cost 12 ps. The abstract of this database
(``views-route``, before the ECO stage) and the final one are the same file
to the byte, which the engine relies on (it places and routes with the
former).
