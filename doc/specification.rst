Specification
=============

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan
accelerator, built in ASAP7 for 1.1 GHz. It works on one column chunk at a
time. You send a configuration packet, the chunk's dictionary and then the
chunk's row codes. Every dictionary entry passes a short programmable
expression, equal results are merged, and each distinct result gets a new
code, dense and in first-seen order. The engine then translates every old row
code of the chunk into its new code and sends you the new dictionary and the
re-encoded codes.

The accelerator carries eight engines. This document covers one engine
(``dice_engine``) and the gather partition (``dice_gather``) that it places
four times. The ports, beat formats and register layouts are given in the
Interface document.

Operation
---------

A chunk is processed in three steps.

#. The configuration packet sets the expression program, the dictionary size,
   the chunk parity and the output options.
#. The dictionary pages follow, sixteen 32-bit entries a beat. The engine
   evaluates one entry a cycle, assigns new codes in the dedup hash, and
   collects the old-to-new map in the remap buffer. New values leave through
   the egress as pages as soon as their codes are assigned.
#. When the dictionary is complete and the previous chunk's codes have all
   come back, the map is broadcast into the four partitions (256 cycles).
   The chunk's code beats then pass through at 32 codes a cycle, eight per
   partition, and leave in their input order.

Configuration is held twice, so the next chunk's dictionary can be evaluated
while the current chunk's codes are gathered. You may interleave the
dictionary of chunk N+1 with the code beats of chunk N, and the egress then
interleaves chunk N's code beats with chunk N+1's pages.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``dice_ingress``
     - engine
     - Port register and skid buffer, kind demultiplexer, chunk sequencing,
       two-beat dictionary buffer, code distribution
   * - ``dice_expr``
     - engine
     - Four op stages and a 16x16 multiply (radix-4 Booth, compressor tree,
       final adder) between op 1 and op 2
   * - ``dice_hash``
     - engine
     - Four skewed ways of 2,048 sets, 32-entry stash, insert pipeline with
       in-flight list
   * - ``dice_remap``
     - engine
     - 16-code accumulator, remap buffer, 256-cycle broadcast
   * - ``dice_egress``
     - engine
     - Response queues, beat assembly, page packing, status beat, output
       arbitration, port register
   * - ``dice_mbist``, ``dice_tap``
     - engine
     - March C- on the nine engine macros, control of the partitions' BIST,
       IEEE 1149.1 TAP
   * - ``dice_gather``
     - partition
     - Request port, same-word combining, request crossbar, eight bank
       queues, eight banks, return crossbar, reorder window, response port

Synthesis at full size gives the sizes below (the flow's own synthesis in
the release run ``release-4``). The partition's figures leave out its eight
SRAM banks, and the engine's are its own logic, without the four partitions
and the nine SRAM macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cells without buffers and ties
     - Flip-flops
     - Inferred clock gates
     - Cell area (um2)
   * - ``dice_gather``
     - 30,360
     - 27,040
     - 4,612
     - 86
     - 4,023
   * - ``dice_engine``, own logic
     - 47,975
     - 45,316
     - 17,610
     - 170
     - 8,098

The plan estimated 21,000 cells for the partition and about 22,000 for the
engine's own logic, against the specification's estimate of 18,000. The
engine's count is split by unit below, from a synthesis with the same steps
that keeps each unit as a module (run ``synth-4``). The spine stages are the
register stages that ``dice_engine`` places between the units and in the
table broadcast.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Flip-flops
     - Largest register groups (flip-flops)
   * - ``dice_ingress``
     - 3,500
     - 13,345
     - 5,513
     - code distribution queues with their stages (3,194), dictionary buffer
       (1,024), two copies of the expression program (578), port skid
       register (515)
   * - ``dice_expr``
     - 6,000
     - 5,592
     - 401
     - stage registers
   * - ``dice_hash``
     - 6,500
     - 11,836
     - 4,331
     - stash values and codes (1,408), March C- read capture (668), hash
       queue (544), code word (512)
   * - ``dice_remap``
     - 1,500
     - 2,890
     - 849
     - accumulator, broadcast word and March C- read capture (256 each)
   * - ``dice_egress``
     - 3,500
     - 12,566
     - 5,701
     - response queues with their stages (2,816), page buffer (1,536), port
       and skid registers (1,027)
   * - ``dice_mbist``, ``dice_tap``
     - 1,000
     - 631
     - 163
     - fail map and TAP data registers
   * - ``dice_reset_sync``
     -
     - 9
     - 4
     -
   * - Spine stages
     -
     - 1,597
     - 742
     - table broadcast (528)
   * - Sum, units kept
     - 22,000
     - 48,466
     - 17,704
     -
   * - Flat synthesis
     -
     - 48,037
     - 17,610
     -

The flat synthesis, which the flow uses, optimizes across the unit
boundaries and ends 429 cells and 94 flip-flops below the sum of the units.
Its count is the engine's size: 48,037 cells, of which 17,610 are
flip-flops, 2.7 times the specification's estimate. Ingress, hash and egress
hold 88% of the flip-flops, with 1.2 to 1.7 further cells per flip-flop
(enables, queue selects, comparators). The excess over the
plan comes from the registers that the architecture needs (credit channels
that are 2S+1 beats deep for S register stages, skid buffers at every port,
the flop stash and its comparators, and March C- controllers that keep every
read word), not from added logic. The expression unit and the test logic
come in under their estimates. A count is corrected, never padded or cut to
meet an estimate.

Every macro and synchroniser is instantiated through its wrapper
(``dice_sram``, ``dice_sync``, ``dice_reset_sync``). The RTL has no
clock-gate instances. Clock gates are inferred in synthesis from the
register enables, because ASAP7 has no flip-flop with an enable and every
enabled bit would otherwise need a hold multiplexer. Every group of at least
four flip-flops that share a clock and an enable gets one ``ICGx1`` cell,
whose SE pin is tied low by synthesis and joined to ``scan_en`` by the scan
step.

Registers use a synchronous reset, because ASAP7 has no scan flip-flop with
an asynchronous reset. The exceptions are the two asynchronously cleared
flip-flops of the reset synchroniser and the TCK-side registers, none of
which is scanned.

Data flow
---------

Dictionary path
~~~~~~~~~~~~~~~

The ingress holds up to two dictionary pages and feeds the expression unit
one entry a cycle. The expression unit has eight stages (input register,
op 0, op 1, multiply A, multiply B, op 2, op 3, output register) and never
stalls inside. It takes an entry only while it holds a credit for the
16-entry queue in front of the hash, so a result always has a place to go.

Dedup hash
~~~~~~~~~~

The hash computes one set index per way from the value (the function is in
the Interface document), reads all eight hash macros, captures their outputs
at the macro pins and compares each way beside its own macro. Four hit bits
go to the decision stage, which also compares the value against the 32 stash
entries and against the inserts in flight.

A hit returns the stored code. A miss takes the next new code and is placed
in the lowest-numbered way whose set is free, or in the stash when all four
are taken. The code way has no write mask, so the insert rewrites a whole
128-bit word. The word read during the probe is merged with the new code and
with every insert still in flight to the same word, and is written in the
cycle after the decision. An insert therefore costs the hash one extra cycle,
and a dictionary of ``n`` entries with ``m`` distinct values takes about
``n + m`` cycles.

Back-to-back entries that hit one set must see each other's inserts. An
insert stays in the in-flight list until every entry that read the macros
before its write has been decided, which is two decisions after its own, or
three if the hit bits are registered. The list serves the value match, the
way choice and the code-word merge. A set that an insert in flight has
claimed counts as full in that way only, so the other ways stay usable.

When the stash is full as well, the value still gets a new code but is not
recorded. A later equal value then gets another code, so the new dictionary
holds the value twice, and the status beat counts it as unrecorded. Over 20
runs of 4,096 distinct random values the stash peaked at 7.4 entries on
average and at 14 at most, and no value was left unrecorded (Models
document, Results).

Each value way stores a 7-bit epoch tag beside the value. An entry is valid
only when its tag equals the current epoch, so a new dictionary invalidates
the whole array at once. Tag 0 marks a cleared set and epochs run from 1 to
127. The whole value array is cleared (2,048 cycles) after a core reset,
after a BIST run and when the epoch wraps. Dictionary entries wait in the
hash queue until a clear ends.

Remap buffer and table load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry's code is written into a 16-code accumulator, which writes one
word of the remap buffer every sixteen entries. When the dictionary ends, the
partial word is written with ``16'hFFFF`` in every lane at or above the
effective size. A dictionary of size 0 writes nothing.

The table load reads the remap buffer one word a cycle and broadcasts it to
all four partitions, which write word ``i`` into word ``i`` of all eight
banks at once. Words whose first code index is at or above the effective
size are replaced by ``16'hFFFF`` at the broadcast, so with the padded
partial word every old code at or above the effective size translates to
``16'hFFFF``. A load takes 256 cycles.

The next dictionary's first entry enters the hash only after the previous
load has ended (``map_free``). The single-port remap buffer is therefore
never read and written in the same cycle, and the stash and in-flight list
are empty when the epoch advances.

Code path
~~~~~~~~~

A code beat carries 32 codes. Lanes ``8p`` to ``8p+7`` go to partition
``p``, through one register stage for every 120 um of wire. Inside a
partition, old code ``c`` reads bank ``c[3:1]``, word ``c[11:4]``, half
``c[0]``. Sorted codes, which step by 0 or +1, therefore touch at most five
banks in a group of eight. Lanes whose codes share a word are combined into
one read. A code with any of bits 15 to 12 set returns ``16'hFFFF`` without
a bank read.

A reorder window slot is allocated when the request enters its bank queue,
written directly by the return crossbar, and reusable in the cycle in which
it retires. Without conflicts a slot is held for four cycles, so 32 slots are
busy at eight codes a cycle. Responses retire in request order.

The egress holds a small queue per partition and assembles an output beat
when all four partitions have delivered their part of it.

Egress
~~~~~~

New values are packed sixteen to a page in code order. A status beat follows
a dictionary's last page when the configuration asks for it, and always
follows a cancelled dictionary. Code beats and pages share the output port.
Each kind keeps its own order, and the interleave between the two is free.
Pages and status beats go ahead of code beats. A page needs sixteen new
values, so over a long run pages take at most one output beat in seventeen,
and pages held during an egress stall leave back to back.

Pipelines and latencies
-----------------------

The gather partition's pipeline, without bank conflicts, is given below.
Each row is one register stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition pipeline
   * - 1
     - Request port register
   * - 2
     - Tag allocation and same-word combining
   * - 3
     - Request crossbar into the bank queues (bypassed when empty) and the
       SRAM address register
   * - 4
     - SRAM read
   * - 5
     - Read data captured at the macro pins
   * - 6
     - Return crossbar, written directly into the reorder window
   * - 7
     - In-order retirement into the response port register

A response is therefore transferred 7 cycles after its request, counted from
the edge that takes the request to the edge that takes the response with
``resp_ready`` at 1, against the specification's limit of 10 cycles port to
port. The partition testbench's ``latency`` run measures 7 cycles. The plan
counted nine stages. The RTL merges the crossbar with the address register
and the window write with retirement, so a window slot is held 4 cycles
without conflicts. A beat that reads no bank (every lane masked or out of
range) can come back sooner, but never ahead of an earlier beat.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency or rate
   * - Expression unit
     - 8 cycles, one entry a cycle
   * - Hash
     - one entry a cycle on hits, one extra cycle per insert
   * - Table load
     - 256 cycles
   * - Gather partition
     - 7 cycles without conflicts, 8 codes a cycle on sorted and clustered
       codes, at least 6 on random codes
   * - Engine code path
     - 32 codes a cycle on sorted codes and at least 24 on random codes.
       The distribution and egress stages add to the partition's 7 cycles
       and are not limited
   * - Memory BIST run
     - about 20,500 cycles of March C- on the 2,048-word macros, then the
       2,048-cycle hash clear

Chunk sequencing
----------------

The ingress holds two configuration slots. NEXT holds the chunk whose
dictionary is being evaluated or is waiting for its table load. CURRENT holds
the chunk whose codes are being gathered. A configuration packet is taken
only when NEXT is free, and NEXT moves to CURRENT when its table load starts.

The load of NEXT starts when all three of these hold:

* NEXT's dictionary is complete in the remap buffer.
* CURRENT is finished, which means that its last code beat has been accepted
  and every one of its response beats has been collected by the egress, or
  that there is no CURRENT chunk.
* All four partitions are idle.

Code beats of CURRENT are passed to the partitions only after its load has
ended. A code beat of the expected chunk that arrives before then is held
in the ingress port. The wait is bounded because the dictionary is already
complete.

You must send a chunk's whole dictionary before its first code beat, and you
must alternate the parity bit from one configuration to the next. The engine
does not check the alternation. You must not send the configuration for
chunk N+2 before chunk N's last code beat. Once that beat has been accepted,
the packet is held in the ingress port until NEXT has moved to CURRENT.

A dictionary ends at ``in_last`` or when the configured size has been
received, whichever comes first. Every lane of a page counts as an entry, up
to the configured size. The effective size is the number of entries accepted
when the dictionary ends, at most the configured size and at most 4,096.
Entries beyond 4,096 are dropped and counted. A configured size of 0 is
complete at its configuration packet.

Stream errors
-------------

A sender that was not reset with the engine, or one that breaks the rules
above, must never be able to stall the engine for good or to get codes
translated with another chunk's table. The ingress handles every malformed
case with one of three actions, and the Interface document lists the outcome
of each beat in each state.

* A beat is dropped and counted (parity mismatch, a page with no open
  dictionary, a code beat with no chunk to belong to).
* The dictionary in progress is cancelled, and the ingress discards beats
  until the next configuration packet.
* Both held chunks are abandoned, and the ingress discards beats until the
  next configuration packet.

Cancelling a dictionary drains it first. The ingress feeds the entries that
it has already taken, waits until the expression unit and the hash are
empty and any table load has ended, and then pulses ``cancel``. That clears
the stash, the in-flight list, the code counter, the remap accumulator and
the partial egress page, and frees the configuration slot. Full pages that
have already been sent stay sent, no page carries ``out_last``, and a status
beat with the cancelled bit follows.

The following rules settle the cases found in the second review.

Old codes after a core reset
   After a core reset the ingress discards beats until the next
   configuration packet. An overlapping sender that was not reset can then
   send the rest of chunk N's code beats after configuration N+1, and they
   would be translated with N+1's table. Every code beat carries the parity
   of its configuration (``in_kind`` 2 or 3), and a beat whose parity differs
   from the expected chunk's is dropped and counted. The expected chunk is
   CURRENT while its last code beat has not been accepted, and NEXT
   otherwise.

Early configuration packet
   A configuration packet that waits at the ingress would block the code
   beats that it waits for. A configuration packet that arrives while NEXT
   holds a complete dictionary and CURRENT's last code beat has not been
   accepted is therefore a stream error. The packet is consumed and counted,
   both held chunks are abandoned, and the ingress discards beats until the
   next configuration packet. Code beats of CURRENT that were already
   accepted are still translated and sent, and no later beat of that chunk
   carries ``out_last``. NEXT's pages and status beat went out when its
   dictionary completed, and only its table is dropped. Both chunks are abandoned, not only the packet,
   because the discard would otherwise take CURRENT's last code beat and no
   later configuration could ever be taken. The packet waits only when
   CURRENT's last code beat has already been accepted, and the wait is then
   bounded by the outstanding responses and one table load.

Configuration during an open dictionary
   A configuration packet that arrives while NEXT's dictionary is still open
   cancels that dictionary, counts a stream error and is then taken in NEXT.

Early code beat
   A code beat of the expected chunk that arrives while that chunk's
   dictionary is still open is a stream error. It cancels the dictionary and
   the ingress discards beats until the next configuration packet.

Abandoned dictionary
   A dictionary left half done would hold the hash and the remap buffer, and
   its stash entries would be found by the next dictionary. The drain and
   cancel above leave both units empty, and in addition the epoch advances
   and the stash is cleared at every dictionary's first entry.

Dictionary ended early by ``in_last``
   A dictionary ended by ``in_last`` before its configured size would leave
   the previous chunk's codes in the remap words that it never wrote. The
   effective size, not the configured size, drives both the padding of the
   partial word and the replacement at the broadcast. The status beat
   reports both sizes.

Status beat
-----------

The status beat reports one dictionary. It is sent after the dictionary's
last page when bit 370 of the configuration is 1, and always after a
cancelled dictionary. It gives the chunk parity, the cancelled flag, the
configured and effective sizes, the new dictionary size, the unrecorded
values and the dropped entries of that dictionary, and three counters since
the last core reset (discarded beats, parity mismatches, stream errors) that
saturate at ``16'hFFFF``. No status beat is sent for an error that cancels no
dictionary. Such an error shows in the counters of the next status beat. The
field layout is in the Interface document.

Memories
--------

The macros are the fakeram views of the ORFS asap7 platform. Each has a
typical-only Liberty view, so every path through a macro is timed with a 10%
derate, and every macro timing and power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Read power for IR (mW, estimate)
   * - Gather bank, word = two new codes
     - ``fakeram7_256x32``
     - 32 (8 per partition)
     - 8.36 x 42.0
     - 2
   * - Hash value way, epoch tag and 32-bit value
     - ``fakeram7_2048x39``
     - 4
     - 20.33 x 166.6
     - 5
   * - Hash code way, eight sets' codes per word
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 4
   * - Remap buffer, sixteen new codes per word
     - ``fakeram7_256x256``
     - 1
     - 33.25 x 84.0
     - 7

The macros have no write mask. Their pins are on one long edge on M4, and
they block M1 to M4. Every SRAM input comes from a flip-flop through at most
the BIST multiplexer in ``dice_sram``, and every SRAM output is captured by
flip-flops placed at its pins, because the macro's clock-to-output (about
240 ps with derate, an estimate) leaves little of the cycle. The fakeram
model drives X when ``ce`` is low, so read data is used only in the cycle after a read.

Resets
------

``core_rst_n`` resets every ``core_clk`` register of the engine and the
partitions. ``trst_n`` resets the TAP and the other TCK-side registers.
Neither reset touches the other domain's registers.

Core reset path
~~~~~~~~~~~~~~~

``core_rst_n`` enters ``dice_reset_sync``. Its two flip-flops are cleared
asynchronously and released on ``core_clk``. Two plain flip-flops follow and
drive every synchronous reset of the engine. The engine drives each
partition's ``core_rst_n`` from one further register of its reset tree,
because the north partitions' ports are more than 120 um from the
synchroniser, and the partition registers it again at its port.

The two plain stages are needed because the synchroniser's output falls
asynchronously. Driving the synchronous resets from it directly would bring
an untimed edge to thousands of D pins, and some registers would enter reset
one cycle before others. Behind the plain stages both the assertion and the
release are timed paths, and the first plain stage absorbs a metastable
sample. The cycles they take count in the minimum length.

Minimum core reset
~~~~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 8 cycles of a running
``core_clk``. The 8 cycles are the sum of the terms below, counted from the
fall of ``core_rst_n``. The terms are added in series, so the bound does not
rely on the release path, which keeps the internal reset asserted for at
least four more cycles.

.. list-table::
   :header-rows: 1

   * - Term
     - Cycles
     - Reason
   * - Reset synchroniser
     - 2
     - ``core_rst_n`` can fall just before an edge, so the first plain
       stage may sample the change metastably and resolve only at the next
       edge.
   * - Plain stages
     - 2
     - The second plain stage asserts ``rst``, and every engine register
       takes its reset value at the following edge.
   * - Partition port register and reset tree
     - 2
     - The reset tree register and the partition's port register each add
       an edge before the partition's registers are reset.
   * - BIST request synchroniser
     - 2
     - The request synchroniser has no reset. Two edges with every register
       held in reset refill it with the TAP's true level, even when
       ``core_clk`` was started together with the reset.

Release
~~~~~~~

After ``core_rst_n`` rises, ``rst`` falls at the fourth edge, or the fifth
when the synchroniser resolves late. The engine's registers run from the
next edge, and the partitions' two edges later. The engine sends no request
to a partition for hundreds of cycles after a reset, because a code beat
needs a configuration, a dictionary and a table load first.

``in_ready`` and ``out_valid`` are 0 in every cycle in which ``rst`` is
asserted. Each is its register gated with ``rst``, not only a register
reset by it, so no beat is transferred at the edge at which the logic behind
the port enters reset. The partition
gates ``req_ready`` and ``resp_valid`` with its own registered reset in the
same way. ``in_ready`` rises within two cycles after ``rst`` has fallen. The
ingress then discards beats until a configuration packet, and the hash
clears its value array for 2,048 cycles. The configuration packet is taken
at once, and the dictionary entries fill the page buffer, the expression
unit and the hash queue before ``in_ready`` falls until the clear ends.

A core reset loses the held configurations, the chunk in progress and the
counters. The partitions' banks keep their contents, but no chunk after the
reset is translated with the table loaded before it. A core reset aborts a BIST run, and BIST_STATUS then reads
not done within three TCK periods. The TAP keeps its state and its BIST_CTRL
level.

TAP reset
~~~~~~~~~

``trst_n`` is asserted and released asynchronously. It must stay low for at
least 2 periods of a running ``tck``, so that the done synchroniser on the
TCK side, which has no reset, holds the core's true level when the status
registers leave reset. It puts the TAP in Test-Logic-Reset with IDCODE
selected, sets the BIST request level to 0 and clears the status flag and
the captured fail map.

You must hold ``tms`` at 1 while ``trst_n`` rises and for the following
``tck`` edge. The TAP then stays in Test-Logic-Reset, where every TAP
register holds its reset value, the status flag and the fail map included,
so the release of ``trst_n`` needs no timing against ``tck``. The status
flag and the fail map are loaded at a TCK edge after ``tms`` has taken the
controller out of Test-Logic-Reset.

The core keeps running and its traffic is not disturbed. A BIST run in
progress continues to its end. The request falling to 0 arms the core for
the next request. When the core's done is 1 after a TAP reset, or after
Test-Logic-Reset reached through ``tms``, the TCK side sees it rise again and
reloads the fail map, so BIST_STATUS shows the last run's result again within
three TCK periods of leaving Test-Logic-Reset, provided the core has not been
reset since.

Both resets
~~~~~~~~~~~

When both resets are asserted together, each must meet its own minimum
length, and they may be released in either order. No BIST run starts after
both, because the request level is 0 until BIST_CTRL is written.

BIST request after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset must not start a BIST run while the TAP request still reads 1
from an earlier run. The request synchroniser therefore has no reset, and
the minimum core reset flushes it, so the core sees the true level from its
first cycle out of reset. The core arms on a 0 seen since its own reset
ended or since its last run started, and it starts a run only on a 1 while
armed. Starting a run clears the arm, so a request left at 1 never starts a
second run.

Memory BIST
-----------

The memory BIST runs March C- at 1.1 GHz on all 41 macros in parallel, under
control of the TAP. Each partition has its own ``dice_march`` controller
for its eight banks, and in the engine each group of macros of one shape has
one. A controller drives the macros' BIST inputs through the
multiplexer in ``dice_sram`` and compares the data read one cycle after the
read. The TAP does not reach the macros itself.

The TAP's BIST_CTRL register holds a request level, which crosses to
``core_clk`` through ``dice_sync``. The core starts a run when the request is
1, the core is armed and the engine is idle. Idle means that NEXT holds no
configuration, CURRENT holds none or is finished, no table load or cancel is
under way, the expression unit, the hash and the egress are empty and all
four partitions are idle. A run may start during the value-array clear that
follows a reset, and the hash then clears the array again at the end of the
run. A request waits while the engine is busy, and the ingress is not blocked
meanwhile, so you must stop your traffic at a chunk boundary, or reset the
core, before you request a run.

During a run ``in_ready`` and ``out_valid`` are 0. A run ends with the hash
clear, and the core's done flag rises after it. A run discards the held
configuration and the loaded table, and the ingress then discards beats
until a configuration packet.

The done flag crosses back to ``tck`` through ``dice_sync``. The 41-bit fail
map is not synchronised bit by bit. The core holds it stable from before done
rises until the end of the next run or a core reset, and the TCK side loads
it once, at the TCK edge at which the synchronised done rises. A start
clears done but not the map. A request re-armed during a run can start the
next run a few cycles after the end, so done may then be too short for the
TCK side to see, but it is never shown with another run's map. BIST_STATUS reports done
from a TCK flag that is set at that same edge and cleared when the
synchronised done falls. A capture can therefore never read done together
with a map that has not been loaded. A result is valid only when no core
reset was asserted after the run was requested.

You run a test as follows.

#. Stop the traffic and wait for the last output beat.
#. Write 0 to BIST_CTRL if it holds 1, and then write 1.
#. Read BIST_STATUS until done is 1, about 20.5 us after the core sees the
   request.
#. Read the fail map in the same capture.
#. Write 0 to BIST_CTRL, and send a configuration packet to resume.

Scan
----

Scan has 8 balanced chains in each partition and 6 in the engine's own
logic, 38 in all. Chains 0 to 5 are the engine's, and chains ``6 + 8p`` to
``13 + 8p`` are partition ``p``'s. Chains of one level differ in length by
at most one flip-flop. The chains are stitched by location. In the release
run the eight chains of a partition hold 576 or 577 of its 4,612
flip-flops each, and the engine's six hold 2,915 or 2,916
(``release-4``).

You shift at 100 MHz with ``test_mode`` at 1, hold ``core_rst_n`` at 1 and
``trst_n`` at 0, and use ``scan_en`` to select shift or capture. Capture is
timed too, because ``scan_en`` is left free in the ``shift`` constraints.
The scan step joins the SE pin of every inferred clock gate to ``scan_en``,
so a gated group shifts. The TCK-side registers and the two asynchronously
cleared flip-flops of the reset synchroniser are not scanned. The macros are
covered by the memory BIST, not by scan. After a scan test you must apply
both resets at their minimum lengths.

``scan_out`` is forced to 0 while ``test_mode`` is 0, and the scan inputs are
held at 0 by case analysis in ``func`` and ``bist``. The ``SDFH`` flip-flop's
scan input arc is timed whatever ``scan_en`` is, and a scan input with a
9 ns input delay would otherwise fail by about 8 ns at 909 ps.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 909 ps
     - 0
     - 0
     - Traffic
   * - ``shift``
     - 10 ns
     - 1
     - free
     - Scan shift and capture
   * - ``bist``
     - 909 ps
     - 0
     - 0
     - March C- at speed, with the BIST multiplexers selecting the
       controllers

``tck`` runs at 20 ns in every mode and is asynchronous to ``core_clk``.
Timing is closed at SS (0.63 V, 100 C) in every mode, with 27 ps of setup
and 8 ps of hold uncertainty, 5% OCV and 10% on macros, and hold is closed at
FF as well. No clock is divided inside the engine.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Method
   * - ``core_rst_n``
     - asynchronous
     - ``core_clk``
     - ``dice_reset_sync`` and two plain stages
   * - ``trst_n``
     - asynchronous
     - ``tck``
     - asynchronous reset of the TCK-side registers
   * - BIST request level
     - ``tck``
     - ``core_clk``
     - ``dice_sync``, no reset
   * - BIST done
     - ``core_clk``
     - ``tck``
     - ``dice_sync``, no reset
   * - Fail map, 41 bits
     - ``core_clk``
     - ``tck``
     - held stable while done is 1, loaded when the synchronised done rises

Clock trees
~~~~~~~~~~~

Each level builds its own tree of LVT buffers (``BUFx16f`` at the root,
``BUFx4`` to ``BUFx12f`` below), with clock wires estimated on M5, where
they are routed. The tree builder balances the branches behind clock gates
against the free ones only coarsely, so a gated branch can arrive 60 ps early
in the partition. After the tree is built, each clock gate or SRAM whose
latest sink is more than one buffer delay (12 ps) ahead of the 90th
percentile of the flip-flops gets one ``BUFx4`` in front of its clock pin,
for up to six rounds. In the partition this narrows the spread of sink
arrivals at SS from about 90 ps to about 60 ps.

In the engine, the SRAMs are taken off the clock net before the tree is
built and then joined to the leaf net of the nearest flip-flop that no clock
gate drives. This keeps them out of a separate macro tree, which would clock
them well before the flip-flops around them. The partitions' clock pins are
fed from a buffer at the root, and the engine's register tree is delayed at
its root until the partitions' flip-flops and the engine's meet in time. The
engine balances its gates and leaf buffers to the 99th percentile of its
flip-flops instead of the 90th, which narrows its own spread from about
59 ps to about 34 ps at SS. Each partition's clock pin is then delayed until
the pin's arrival plus the middle of the view's clock tree paths
(``min_clock_tree_path`` and ``max_clock_tree_path``) meets the middle of the
engine's 1st and 99th percentiles, so that the partition's window of about
67 ps and the engine's share a centre (run ``eclock-2``). The view's minimum
path is an early arrival, about 9 ps before the partition's earliest late
arrival at SS, and the view holds no derate, so the centre is an estimate
that flat timing checks.

After the tree, the constraints are read again with propagated clocks, so
that the port budgets count from the tree's mean arrival, and setup and hold
are repaired with SS and FF loaded together. What the extracted wires of
the routed database still miss is repaired by a threshold-voltage ECO: the
kit's three flavours of a cell share their pins and metal, so a swap keeps
every wire and needs no routing. It runs in three sessions of one corner
each, because a session holding both the slow and the fast views drops arcs
of the fast RVT library: at SS, cells on the paths under 3 ps of setup go
one flavour faster; at FF, those swaps are undone on paths under 2 ps of
hold, and the launching register, the gates and, where it helps, the
capturing register of paths still under it go one flavour slower; at SS
again, slower cells on paths that then miss setup go back. An ECO stage that
sizes for setup, buffers for hold, holds every unchanged cell in place and
routes the touched nets again runs before it in the partition.

Every ECO session reads the extracted wires ahead of the constraints, as
sign-off does: the port budgets count from the register nearest the mean
clock arrival, which the constraints pick when they are read, and a pick
made without wires read the partition's ``resp_ready`` paths 11 to 40 ps
worse than sign-off (run ``wire-2``).

In the partition, one more ECO stage after the threshold-voltage ECO
closes the remaining misses, each at its cause, and routes only the nets
of new and resized cells (run ``wire-4``):

* Slew: gates are sized on the extracted wires; a flip-flop is never sized,
  since its clock leaf net would be routed again (a 57 ps detour and a 42 ps
  hold miss in ``wire-1``), and its net, or any net that sizing does not
  clear, gets a buffer.
* The sink spread: a delay cell ahead of each leaf driver whose sinks come
  more than 75 ps before the latest.
* Late capturing registers (``resp_ready`` into ``pending[4:0]``): the leaf
  driver of a flip-flop that misses the setup margin, and a late clock
  gate's delay buffer, take the slow threshold voltage in place, which
  lifts the registers without changing a clock wire; delay cells inserted
  there instead lifted a leaf by 93 ps once routed (``wire-3``). A lift is
  taken only where the paths that the lifted registers launch keep 50 ps.
* Hold repair follows; the scan enable tree keeps its wires unless its own
  cells change.

An in-place step then gives each endpoint still under the margin a faster
flavour of its own cell (a clock gate or a capturing flip-flop), whose setup
time is shorter, and a second threshold-voltage round follows.

In the engine, an in-place stage on the detailed route balances the clock
branches by threshold voltage: clock cells whose every sink comes more than
50 ps after the median take the fast flavour, and drivers whose every sink
comes more than 35 ps before it the slow one. The engine's own spread fell
from 132.6 to 76.7 ps at SS, and the ingress clock gate's enable, launched
from a late branch, met setup (``signoff-18``). The same stage then brings
each partition's clock pin to within 6 ps of the earliest one, its own delay
chain taking the fast flavour from the pin up, since partition 0's pin came
23.5 ps late and its latest sink set the skew through the hierarchy
(``eskew-1``). The threshold-voltage ECO that follows also gives a faster
flavour to the launching flip-flop of a path whose gates have none left (a
table crossing into partition 0 from a late engine leaf), and a 20 ps
margin to the input ports' paths in shift, which flat timing reads 13.1 ps
worse than the engine's own session.

An endpoint that stays under the 3 ps setup margin with every gate of its
path at the fastest flavour is closed at its clock. Stage ``6_5_vt_clock``
tries every clock cell that only the capturing clock passes one flavour
slower, and every one that only the launching clock passes one flavour
faster. It keeps the best move at a time while the endpoint gains, the
worst slack does not drop and the other endpoints' summed shortfall from the
margin does not grow. Cells above a partition's clock pin, or with more than
5,000 sinks below them, stay as they are. The ECO's hold step then runs at
FF, and ``6_5_vt_clock_hold`` puts a moved cell back while a path under the
hold margin has it on its clock. In ``release-1`` the stage took setup at
SS from -11.5 to +3.2 ps with five clock cells: three on the capturing side
of clock gate ``_72609_``'s enable went to RVT, and two on the launching
side of the table crossing ``tbl_data[160]`` into partition 0 went to SLVT.
None went back for hold. Where these guards fall short is listed in the
Design review document (I1 to I3).

The engine has no ECO that routes again. One that buffered the slew pins
and added hold cells stalled at 558 router violations (``eeco-1``). A
smaller one, with tie cells for the TAP's set pins and five buffers, stopped
in every try on a pin of a kept net that a router worker's edge cut off from
its access point (``eslew-1``). The electrical repair therefore runs on the
global route, ahead of detailed routing, in a stage of its own
(``6_2_electrical``). It splits each tie net of more than 16 loads into
groups by place, each with its own tie cell, and places a buffer 3 um
outside a partition at each partition input more than 60 um from its
driver, since the view allows 80 ps there. It then repairs slew with a 25%
margin, because the global route estimate read the long table crossings
23% faster than the extracted route, with ``test_mode`` and ``scan_en``
free, runs two timing rounds without buffer removal, and repairs slew once
more (``eelec-2``). The stage keeps the global routes of
``6_2_grt_repair`` and routes only the nets that it changes: a full global
route there had lengthened one clock gate's output net from 6.4 to 12.5 fF
and ended the engine's clock tree 104.5 ps after its first sink at SS
(``eelec-2``, ``own-12``); with the kept routes the engine's own sinks
spread 77.6 ps (``eelec-4``). The clock stage then brings each partition's
clock pin to within 2 ps of the earliest partition pin at SS, since the
partitions' latest sinks against the engine's first one set the skew
through the hierarchy (97.6 ps at SS and 95.5 ps at FF in flat timing on the
earlier build ``b8``, ``eclock-3``, ``own-14``).

In ``release-1`` the clock stage brings the partitions' pins to 380.3 to
382.0 ps at SS, and their sinks (669.3 to 739.2 ps) lie inside the engine's.
The skew through the hierarchy, 141.9 ps at SS and 100.0 ps at FF, is then
the engine's own. Twelve accumulator registers
(``u_remap.accumulator[48:59]``, behind clock gate ``_72547_``) are clocked
at up to 796.5 ps at SS, because two clock nets on their path are routed
longer than on ``b8``. Every cell of their own branch is already at the fast
flavour, so the skew needs a routing ECO on those two nets. One with
stronger drivers and fresh routes met the limit (70.2 ps at SS,
``release-2``), but its detailed route could not run as an ECO on this
engine and ended at 26 router violations, so it is not part of the flow.

Each partition's view has one arc per output, written from the latest path
with the late derate, while the earliest path is 0.861 to 0.915 of that
arc over the 148 outputs at SS, TT and FF (``release-1``). With the
engine's early derate of 0.95 on that arc, the engine read hold at the
crossings out of the partitions up to 19.5 ps optimistic, and flat timing
found one at -0.2 ps (``own-12``). The engine's constraints therefore give
the views' arcs an early derate of 0.84, under the lowest ratio, so the
hold repair on the global route pads those crossings; flat timing reads
the worst crossing out of a partition at +18.7 ps of hold at FF
(``release-1``). Setup keeps the late derate on top of the view's own, the
pessimistic side. The engine's hold step keeps 5 ps of margin.

The tree builder puts a non-default rule (double spacing) on every net of
its trees, the balancing step's delay chains included. Global routing keeps
it only on the trunks of ``core_clk`` and ``tck`` and on the partitions'
clock nets. Where overflow is left, the router otherwise takes the rule off
one net at a time and repeats all its congestion rounds, which cost the
engine hours (run ``egrt-5``). In the engine, the buffers that timing repair
adds at global route are estimated as straight wires, but their routes
detour past the partitions' blocked layers, so a stage after global routing
routes again and repairs on the routed estimate for up to three rounds.
Its setup repair keeps the buffers already in place, because with buffer
removal the router stopped on an edge usage that ran below zero
(``GRT-0228``, ``release-1``).

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is derived from the synthesized area. Without the
mapper's buffers, which repair rebuilds after placement, the cells take
3,608 um2. The scan swap of 4,612 flip-flops adds 336 um2, the tap cells
64 um2, and the eight banks take 8 x 8.36 x 42.0 = 2,809 um2, which makes
6,817 um2. At 54% starting utilization that needs a core of 12,624 um2, or
132.9 x 95.0 um at 1.4:1. In whole sites and rows the core is
132.95 x 95.04 um, and a margin of 1.08 um makes the die 135.11 x 97.20 um
(run ``place-1``). Utilization is 53.9% after the scan swap and 56% after
placement. The delay-oriented mapping of ``synth-3`` adds 5% of cell area,
which puts utilization at 55.2% after the scan swap and 63.0% after routing
in the same outline (run ``own-1``), and 65.5% in the release partition
(``release-1``). The outline is fixed at RTL freeze
(see RTL freeze below).

Every port is on the spine edge, on M3 and M5. A partition has 573 ports, an
average pitch of about 0.23 um, against track pitches of 36 nm on M3 and
48 nm on M5. Requests enter at the west end of the edge and responses leave
at the east end. The south row is placed R0 and the north row MX, so the
spine edge is the north edge of the cell in both rows.

The eight banks stand in one row along the far edge, in four pairs. In each
pair one bank is placed MY and the other R0, so that their pin edges face
each other across one shared pin channel. A pair is 30.32 um wide with a
13.60 um pin channel, and the pairs stand back to back 3.89 um apart, which
fills the 132.95 um of the core. The bank queues sit above their banks, and
the crossbars and the reorder window fill the band between the banks and the
port edge.

A third of the M6 tracks is reserved for fabric links crossing the engine.
M6 runs horizontally at a 64 nm pitch, so a partition has about 1,519 M6
tracks. Three bands of one ninth of the height, at 10.80 to 21.60, 43.20 to
54.00 and 75.60 to 86.40 um from the south edge, reserve about 506 of them.
The bands are centred at one sixth, one half and five sixths of the height,
so the pattern is the same in the mirrored north row. Partitions route M1 to
M6.

Engine
~~~~~~

The engine's outline grows with the partition's. Each row holds two
partitions with a channel of 180 sites (9.72 um) between them, so the engine
is 2 x 135.108 + 9.72 = 279.94 um wide. The east partitions snap to the
track grid, which leaves 9.612 um. The spine between the rows is 638 rows
(172.26 um) high, because the hash value macros are 166.6 um tall and keep
2.8 um at each end, and a channel of 36 rows (9.72 um) separates it from each
row, so the engine is 2 x 97.20 + 2 x 9.72 + 172.26 = 386.10 um high. The
spine runs from 106.92 to 279.18 um.

The spine runs west to east in data-flow order.

.. list-table::
   :header-rows: 1

   * - Order from the west edge
     - Content
   * - 1
     - Ingress and expression unit, ingress ports on the west edge
   * - 2
     - Hash: two facing pairs of value macros (4 x 20.33 um) with the
       decision logic and the four code macros (two columns of 16.72 um)
       between the pairs, about 115 um in all
   * - 3
     - Remap buffer (33.25 um wide) just east of the hash, broadcast stages
       counted from there
   * - 4
     - Egress, egress ports on the east edge

TAP and BIST control sit at the south side of the spine, and the test
signals run through the channel between the south partitions to the south
edge. The spine's macros take 21,960 um2, and the engine's own logic
synthesizes to 8,007 um2 of cells before the scan swap (run ``synth-2``).
The partitions, SRAMs and taps leave about 29,000 um2 free for the engine's
cells, of which they need 33% at placement (run ``eplace-6``). The
engine routes signals up to M7, which also crosses the partitions, and keeps
the M6 bands clear in the channels. M8 and M9 carry only power.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Supply bumps stand on a 50 um lattice centred on the die. On an outline
of 279.94 x 386.10 um that gives 5 columns and 7 rows. A bump is VDD where
its lattice indices, counted from the centre, add to an even number and VSS
elsewhere, which makes 17 VDD and 18 VSS bumps. Because the lattice is
centred, it maps onto itself under the north row's mirror. Bumps of one rail
are about 70 um apart on the diagonal. Each bump is modelled as a
20 x 20 um landing on the M9 straps, fed at several points.

The partition's straps are on M5, and on M6 outside the bands, with extra
straps over the bank row, where the virus current concentrates under the
crossbar routes. The M5 straps are 0.216 um wide every 2.7 um (every 1.35 um
over the banks), and each M2 to M5 via stack has at most two cuts, because
full stacks under straps this wide take a fifth of the M3 tracks. Cells in
a band draw their current along M5 from the nearest M6 strap, so a VDD and
VSS pair of M6 straps runs 0.1 um outside each band edge. With 0.12 um M5
straps every 5.4 um and no pairs at the band edges, the virus vector dropped
2.65% in the bands (run ``signoff-1``). The grid trials of run ``pdn-1``
compare the candidates. The outline and utilization stay.

Budgets
-------

Stage budget
~~~~~~~~~~~~

Of the 909 ps cycle, 27 ps go to setup uncertainty, about 105 ps to
clock-to-output and 36 ps to scan flip-flop setup, which leaves 741 ps. The
5% late derate applies to the path itself, so the logic and wire may take
741 / 1.05, about 700 ps, before skew. The single-cycle stages to watch are
the hash decision, the request crossbar with the queue bypass into the SRAM
address register, and the window scatter. An engine wire longer than about
120 um gets a register stage in the RTL. The 120 um figure is a starting rule
that placed timing of the engine must confirm (open).

The placed partition meets setup at SS in ``func`` with ideal clocks and
placement parasitics, with a worst slack of +20.2 ps and a total negative
slack of 0 (run ``place-1``). Its worst path runs from ``req_valid`` into
the in-flight count, so the port budget binds it, not the pipeline. Paths
through the banks rest on their typical-only views, so their slack is an
estimate. Hold, the clock tree and routing have not been run, and the
engine's placed timing is open.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - Engine ingress (west)
     - 360 ps
     - 549 ps less uncertainty, port register at the pins
   * - Engine egress (east)
     - 410 ps
     - 499 ps less uncertainty, port register at the pins
   * - Engine TAP (south)
     - 9 ns (45% of 20 ns)
     - ``tdo`` launches on the falling edge, leaving about 1 ns, so its
       flip-flop is placed at the pin
   * - Engine scan in ``shift``
     - 9 ns
     - 1 ns
   * - Partition ports in ``func`` and ``bist``
     - 545 ps (60%)
     - 364 ps (40%)
   * - Partition scan ports in ``shift``
     - 9.5 ns
     - 0.5 ns

Every partition output comes from a flip-flop, and every partition input
except ``req_valid`` and ``resp_ready`` is registered at its port. Those two
drive up to six cells of handshake and occupancy logic, and ``resp_ready``
also the enables of the response registers' clock gates, within the 364 ps
inside budget (run ``synth-4``). The release partition's worst setup path
starts at ``resp_ready`` and keeps +2.42 ps at SS (``release-1``). A crossing between the levels therefore has a whole
cycle, shared by the two budgets.

The partition's inputs keep a minimum delay of 0 from the mean clock arrival,
because the sign-off's port check takes no larger minimum, so the partition's
own hold repair pads its short input paths. The partition's view carries each
pin's hold constraint, and the engine's hold repair and sign-off meet it. The
engine also holds the slew at every partition input to 80 ps, the slew at which the
slow and typical views are characterized (the fast view is characterized at
10 ps, the safe side for hold). The views' constraints are scalar, so a pin
driven with a slower edge would be timed optimistically by the view. The
partition's scan budget comes out of the engine's 1 ns, because a partition
that passed alone with 40% of the shift period would fail flat timing.
Flat timing across the hierarchy checks the sums.

IR drop
~~~~~~~

The specification's limit is 3% static drop per rail at 1.25 times the
virus vector's power. Drop is linear in current, so the limit at the virus
power itself is 3 / 1.25 = 2.4%. The drops of the two levels add, and the
2.4% is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at virus power
     - Path
   * - Engine
     - 1.8%
     - bumps to the partitions' pins and to every engine cell
   * - Partition
     - 0.6%
     - partition pins to its cells

The engine takes the larger share because each rail's bumps are about 70 um
apart and feed about 2.6 W/mm2 at the virus power of the release run
(``release-1``), where the plan estimated 1.8 W/mm2. Both levels run a
grid-only IR analysis on the placed design with the virus power before the
outline is fixed (planned, open). Only the split may move after those runs,
never the total.

The virus vector is the bench run ``workload`` at each level, with the power
window between the FIGURE lines ``virus_start_ns`` and ``virus_end_ns``. At
the partition all eight banks are read every cycle on conflict-free,
alternating codes. At the engine the dictionary buffer is filled first, so
that all four ways are probed at one entry a cycle for 32 cycles while code
beats stream at full rate.

Skew and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew is limited to 80 ps inside a partition and 100 ps through the
hierarchy, which flat timing measures. SLVT cells are limited to 28% of all
cells, and LVT is free. The project's own scripts measure both. In the
release run 1.66% of the partition's cells and 4.78% of the engine's are
SLVT. The partition's clock sinks spread over 69.8 ps at SS and 54.3 ps at
FF. Through the hierarchy the sinks spread over 141.9 ps at SS, over the
limit, and 100.0 ps at FF (``release-1``, see Clock trees).

Reorder window depth
--------------------

``REORDER_DEPTH`` sets the partition's reorder window, and it is 64. The
accepted range is 56 to 96. Without any conflict 32 slots are busy at eight
codes a cycle, so the depth sets how many bank conflicts the window can
absorb on random codes.

The floor is the smallest depth at which the reference model's cycle model
gives at least 6.2 random codes a cycle, and never below 56. The cycle model
gives 6.40 at 64 and 6.18 at 56, on the RTL's seven stages and four-cycle
slot life, so the floor is 64 (Models document, Partition cycle model).
Within the floor and 96, the depth whose synthesis comes nearest to 21,000
cells is chosen. At 64 the partition already has 30,144 cells (run
``synth-4``), and no deeper window comes nearer, so the depth is 64. On the
RTL the partition testbench's ``random`` run measures 6.352 random codes a
cycle.

RTL freeze
----------

The RTL of both levels is frozen as of the first full pass through routing.
The partition outline (135.108 x 97.20 um, 1.39:1, 55.2% utilization after
the scan swap) and the engine outline (279.936 x 386.10 um) are fixed, with
the sizes derived under Floorplan. After the freeze, an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason.

Figures
-------

The benches print the figures below. Rates are counted over the steady
state, after the first response and before the last request. Sorted codes
step by 0 or +1, clustered codes put each group of eight inside one aligned
block of 16 codes, and the dictionary run has 16 distinct values followed
only by hits. The measured figures come from the bench check of the
release run's sign-off of each level (``release-1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Bench run and FIGURE
     - Bound
     - Measured
   * - Sorted codes per cycle
     - partition
     - ``sorted``, ``sorted_codes_per_cycle``
     - at least 8.0
     - 8.0
   * - Clustered codes per cycle
     - partition
     - ``clustered``, ``clustered_codes_per_cycle``
     - at least 8.0
     - 8.0
   * - Random codes per cycle
     - partition
     - ``random``, ``random_codes_per_cycle``
     - at least 6.0
     - 6.352
   * - Latency without conflicts
     - partition
     - ``latency``, ``latency_cycles``
     - at most 10
     - 7
   * - Engine codes per cycle
     - engine
     - ``sorted``, ``codes_per_cycle``
     - at least 32.0
     - 32.0
   * - Dictionary entries per cycle
     - engine
     - ``dictionary``, ``dict_entries_per_cycle``
     - at least 1.0
     - 1.0

The sign-off command also measures each bench's coverage and how many of
its mutants the bench catches, 30 over all modules and 20 more in control
logic. The table gives the figures of the release run's sign-off
(``release-1``). The four-state reset check (``scripts/xprop/run.sh``)
passes there on the RTL and on the synthesized netlist of both levels, with
no control output unknown after reset.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines covered
     - Branches covered
     - Mutants caught
     - Control-logic mutants caught
   * - ``dice_gather``
     - 100%
     - 100%
     - 30 of 30
     - 20 of 20
   * - ``dice_engine``
     - 100%
     - 100%
     - 29 of 30
     - 20 of 20

The findings of the protocol models, and the rules that their writing
required, are listed in the Models document. The table in the Design review
document records where each hazard above is covered.
