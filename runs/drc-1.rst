Bank grid pads in the engine's DRC
==================================

The engine's whole sign-off runs ``signoff-12`` and ``signoff-13`` (commit
``caa8b61``) leave the drc check open on one rule::

    fail rule/M4.W.3: 1011 of 'M4 vertical width may not be an even integer multiple
         of its minimum width' at (97.57, 351.54) in dice_engine, (97.36, 351.54) in
         dice_engine, (96.22, 351.54) in dice_engine and 1008 more; stock blocks have none
    note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39,
          fakeram7_256x256, fakeram_256x128
    note: the deck ran on 219 of the die's 1092 windows; --seed draws others

This record traces the markers to the partition's bank grid and tries three
changes to the engine's configuration and database. None of them removes a
marker, because the check never sees the partition's SRAMs. The markers are
not errors of the layout.

Where the markers are
---------------------

Every one of the 1,011 markers is a vertical edge, 0.096 um long, of an M4
landing pad of 0.216 x 0.096 um (cell ``VIA_via4_5_216_96_2_1_250_58``).
These pads are placed by the partition's bank grid, where
``add_pdn_connect -grid banks -layers {M4 M5}`` drops M5 straps onto the
M4 supply rails of ``fakeram7_256x32``. They lie in the ``dice_gather``
cell, not in the engine's own shapes. The rule flags M4 pieces narrower
than 0.481 um whose vertical edges are an even multiple of 24 nm. A lone
pad is such a piece, while a pad merged into an SRAM rail (0.096 x 8.264
um) is not.

The pads were counted with KLayout on the engine's GDS and on the deck's
window files of ``signoff-13``:

- The partition cell holds 5,280 such pads (660 per bank). Every one lies
  inside an M4 supply pin of the SRAM's LEF, and none touches any other M4
  shape in the GDS, because the ``fakeram7_256x32`` cell is empty.
- The four partition copies therefore carry 21,120 lone pads.
- Of the 219 windows, 5 reach a bank. They hold 595 lone pads, and each of
  their reports has exactly two M4.W.3 markers for each lone pad (1,190 in
  all). The check's list keeps 1,011 of them, and every one of those matches
  a pad edge. No M4.W.3 marker lies anywhere else.

.. list-table::
   :header-rows: 1

   * - Partition copy
     - Bank
     - Markers
   * - ``g_gather[1]`` at (144.72, 0) um, N
     - 5
     - 198
   * - ``g_gather[2]`` at (0, 288.9) um, FS
     - 4
     - 241
   * - ``g_gather[2]``
     - 5
     - 312
   * - ``g_gather[2]``
     - 6
     - 260

The other banks and ``g_gather[0]`` and ``g_gather[3]`` have no markers
only because no window reached them. A deck run on every window would flag
the pads of all 32 banks in the same way (an estimate from the pad count,
not a run).

The partition's own run (``signoff-11``) takes ``fakeram7_256x32`` as a
black box with its LEF pins. Sixteen of its 36 windows reach the pads of six
of the eight banks, with 150 to 174 pads each. Every pad there merges with a
rail, and the run has no M4.W.3 marker.

Why the engine's run differs
----------------------------

The engine's database does not contain the ``fakeram7_256x32`` master, since
the engine flow reads only its own SRAMs' LEFs (``MACROS`` in the engine's
make settings). Its GDS holds the SRAM as an empty cell inside
``dice_gather``. The engine's configuration names the SRAM under
``[[macro]]`` with its model only. Three changes were tried on copies of the
run's inputs (the same GDS and database files, by checksum), each with a
copy of the engine's configuration that differs only in the file paths and
the change itself. Each trial ran ``signoff run --only drc -j 2`` with the
default seed, so the deck drew the same 219 windows.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Lone pads in the 5 bank windows
     - M4.W.3 markers
   * - ``signoff-13``
     - none
     - 595
     - 1,011
   * - a
     - ``lef`` of the kit's ``fakeram7_256x32.lef`` under its ``[[macro]]``
     - 595
     - not run to the end
   * - b
     - the engine database with the SRAM's LEF read after ``read_db``, so that it
       holds the master
     - 595
     - not run to the end
   * - c
     - both a and b
     - 595
     - 1,011, the same list (89 minutes at 2 jobs)

In trial c the check's note still lists three black boxes, the engine's own
SRAMs, and leaves out ``fakeram7_256x32``. The check takes a kit macro with
no layout as its LEF pins only where the top database places an instance of
it. An SRAM nested in a hardened block's GDS stays an empty cell, whatever
the configuration names and the database holds. This is a fault of the
command, so the pending row ``dice_engine:drc`` is narrowed to the rule and
rewritten with a reason that starts with ``tool:``. The partition's own run,
which judges the same pads with the SRAM's pins, stands in for them.

Changes not made
----------------

- The engine flow is left as it is. Reading ``fakeram7_256x32`` into the
  engine database takes effect only from the floorplan stage, because
  ``read_db`` replaces the libraries read before it, and trial b shows that
  the check does not use it.
- The pads are not reshaped. Their height equals the rail's by design, and
  in the layout each one merges with the SRAM's metal.
- The SRAM's LEF pins are not drawn into the GDS. The hand-off GDS would then
  carry a stand-in layout under the kit SRAM's name, which clashes with the
  real macro at integration. The partition's whole run would also have to be
  repeated on the changed GDS.

Not checked
-----------

- Trials a and b were stopped once the deck's windows were written. In all
  three trials each of the 219 window files has the size of its
  ``signoff-13`` counterpart, and only the five bank windows were searched
  for lone pads.
- No run covered all 1,092 windows. The 42,240 pad edges that a full run
  would flag are counted from the layout, not from the deck.
- The partition's windows reached six of its eight banks. Banks 2 and 7 were
  not judged by any run with the SRAM's pins in place.
