Interface
=========

This document gives everything that can be seen at the ports of the engine
(``dice_engine``) and of the gather partition (``dice_gather``). A
transfer on a valid/ready port takes place at a rising edge of ``core_clk``
at which both valid and ready are 1. Once valid is 1, it stays 1 and the
beat stays unchanged until the transfer, except where a reset intervenes.
Ready may change at any edge. Bit 0 is the least significant bit, and
lane ``k`` of a bus of ``W``-bit lanes occupies bits ``W*k+W-1`` down to
``W*k``.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 909 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous assertion
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - core_clk
     - Ingress handshake
   * - ``in_data``
     - in
     - 512
     - core_clk
     - Ingress beat
   * - ``in_kind``
     - in
     - 2
     - core_clk
     - Ingress beat kind (see below)
   * - ``in_last``
     - in
     - 1
     - core_clk
     - Last page of a dictionary, or last code beat of a chunk
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - core_clk
     - Egress handshake
   * - ``out_data``
     - out
     - 512
     - core_clk
     - Egress beat
   * - ``out_kind``
     - out
     - 2
     - core_clk
     - Egress beat kind
   * - ``out_last``
     - out
     - 1
     - core_clk
     - Last page of a new dictionary, or last code beat of a chunk
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 
     - 1
     - tck
     - IEEE 1149.1 test access port, ``tdo`` changes on the falling edge
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - core_clk
     - Scan chains 0 to 5 (engine) and 6 + 8p to 13 + 8p (partition p)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - Scan shift enable and test mode, ``scan_out`` is 0 while ``test_mode`` is 0

Ingress beat kinds
------------------

.. list-table::
   :header-rows: 1

   * - ``in_kind``
     - Beat
   * - 0
     - Configuration packet
   * - 1
     - Dictionary page: 16 entries of 32 bits, entry ``k`` in lane ``k``
   * - 2
     - Code beat of a chunk whose configuration has parity 0: 32 codes of 16 bits
   * - 3
     - Code beat of a chunk whose configuration has parity 1

Configuration packet
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``80k+3 : 80k``
     - Opcode of op stage ``k`` (k = 0 to 3)
   * - ``80k+47 : 80k+16``
     - Constant A of op stage ``k``
   * - ``80k+79 : 80k+48``
     - Constant B of op stage ``k``
   * - 320
     - Multiply enable
   * - ``351 : 336``
     - Multiplier constant M
   * - ``364 : 352``
     - Dictionary size, 0 to 8191 entries
   * - 368
     - Chunk parity
   * - 369
     - Send the new dictionary pages
   * - 370
     - Send the status beat
   * - ``388 : 384``
     - Codes in the chunk's last code beat, 1 to 31, or 0 for 32

Every other bit is reserved and ignored.

Expression program
------------------

Each dictionary entry ``x`` passes op stage 0, op stage 1, the multiply, op
stage 2 and op stage 3, in that order. The multiply gives
``x[15:0] * M`` (unsigned, 32-bit product) when enabled and ``x``
otherwise. All arithmetic is modulo 2^32. Signed comparisons use two's
complement.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result
   * - 0
     - PASS
     - ``x``
   * - 1
     - ADD
     - ``x + A``
   * - 2
     - SUB
     - ``x - A``
   * - 3
     - RSUB
     - ``A - x``
   * - 4
     - SHL
     - ``x << A[4:0]``
   * - 5
     - SHR
     - ``x >> A[4:0]``, logical
   * - 6
     - SRA
     - ``x >>> A[4:0]``, arithmetic
   * - 7
     - MINU
     - unsigned minimum of ``x`` and ``A``
   * - 8
     - MAXU
     - unsigned maximum of ``x`` and ``A``
   * - 9
     - MINS
     - signed minimum of ``x`` and ``A``
   * - 10
     - MAXS
     - signed maximum of ``x`` and ``A``
   * - 11
     - CMPLT
     - 1 if ``x < A`` (signed), else 0
   * - 12
     - CMPEQ
     - 1 if ``x == A``, else 0
   * - 13
     - SELLT
     - ``B`` if ``x < A`` (signed), else ``x``
   * - 14
     - SELEQ
     - ``B`` if ``x == A``, else ``x``
   * - 15
     - CMPGT
     - 1 if ``x > A`` (signed), else 0

Dedup hash function
-------------------

Way ``w`` (0 to 3) stores value ``v`` in set ``h_w(v)``. With
``r = v`` rotated left by ``R_w`` bits, where ``R = {0, 7, 15, 23}``,
``h_w(v) = r[10:0] ^ r[21:11] ^ {1'b0, r[31:22]}``. A value that misses takes
the lowest-numbered way whose set is free, or the 32-entry stash when all four
are taken. When the stash is full too, the value still gets a new code, is
not recorded, and is counted as unrecorded.

Input stream rules
------------------

The ingress holds two configuration slots. NEXT holds the chunk whose
dictionary is open or waits for its table load, and CURRENT holds the chunk
whose codes are being translated. NEXT moves to CURRENT when CURRENT's last
code beat has been accepted, every one of its responses has reached the
egress, every partition is idle and NEXT's dictionary has been evaluated into
the remap buffer. The expected chunk of a code beat is CURRENT while
CURRENT's last code beat has not been accepted, and NEXT otherwise. After a
core reset and after a BIST run the ingress discards beats until a
configuration packet.

A dictionary ends at ``in_last`` or when the configured size has been
received, whichever comes first. Every lane of a page is an entry, up to the
configured size. The effective size is the number of entries accepted when
the dictionary ends, at most the configured size and at most 4,096. A
configured size of 0 is complete at its configuration packet.

The table gives the outcome of every beat. The first row that matches
applies. Counters are the status beat's fields.

.. list-table::
   :header-rows: 1

   * - Beat
     - Condition
     - Outcome
     - Counted in
   * - Any but configuration
     - Discarding
     - Dropped
     - discarded beats
   * - Configuration
     - NEXT is free
     - Taken in NEXT, discarding ends, once the egress has sent the previous
       dictionary's pages and status beat
     - 
   * - Configuration
     - NEXT's dictionary is open
     - NEXT's dictionary is cancelled, then the packet is taken in NEXT
     - stream errors
   * - Configuration
     - NEXT's dictionary is complete, CURRENT's last code beat accepted or
       no CURRENT
     - Waits at the port until NEXT moves to CURRENT
     - 
   * - Configuration
     - NEXT's dictionary is complete, CURRENT's last code beat not accepted
     - Consumed. NEXT and CURRENT are abandoned and discarding starts.
       CURRENT's code beats already accepted are still sent, and none of
       its beats carries ``out_last``
     - stream errors
   * - Dictionary page
     - NEXT's dictionary is open
     - Entries taken up to the configured size, later lanes ignored.
       Entries at index 4,096 and above are dropped. ``in_last`` or the
       configured size ends the dictionary
     - dropped entries (for the entries beyond 4,096)
   * - Dictionary page
     - No open dictionary
     - Dropped
     - discarded beats
   * - Code beat
     - No expected chunk
     - Dropped
     - discarded beats
   * - Code beat
     - ``in_kind[0]`` differs from the expected chunk's parity
     - Dropped
     - parity mismatches
   * - Code beat
     - The expected chunk's dictionary is open
     - The dictionary is cancelled and discarding starts
     - stream errors
   * - Code beat
     - Otherwise
     - Translated, after waiting at the port until the chunk's table load
       has ended. ``in_last`` ends the chunk's codes
     - 

In this table a dictionary is open from its configuration packet until it
ends at the port, and complete after that. A beat that waits is held in the
ingress port, which takes it and one more beat before ``in_ready`` falls.

``in_last`` is ignored on a configuration packet. The parity of a code beat
is ``in_kind[0]``. You must alternate the parity bit from one configuration
to the next, which the engine does not check.

A cancelled dictionary is drained before it is cleared. Full pages that it
has already sent stay sent, its partial page is dropped, none of its pages
carries ``out_last``, and a status beat with the cancelled bit follows.
While a cancelled dictionary drains, every beat waits at the port, and NEXT
is then free. An abandoned NEXT has already sent its pages and status beat,
and only its table is dropped.

Output beat kinds
-----------------

.. list-table::
   :header-rows: 1

   * - ``out_kind``
     - Beat
     - ``out_last``
   * - 0
     - Status beat
     - 0
   * - 1
     - New dictionary page
     - 1 on a dictionary's last page
   * - 2
     - Code beat of a chunk whose configuration has parity 0
     - 1 on the chunk's last code beat
   * - 3
     - Code beat of a chunk whose configuration has parity 1
     - 1 on the chunk's last code beat

New dictionary page
-------------------

Pages are sent only when bit 369 of the configuration is 1. Page ``j`` of a
dictionary holds new values in code order, lane ``k`` holding the value of
new code ``16*j+k``. Lanes beyond the last new value read 0. A dictionary
with no new values sends one page of zeros with ``out_last``.

Output code beat
----------------

Lane ``k`` of an output code beat is the translation of lane ``k`` of the
input code beat. Old code ``c`` translates to the new code of dictionary
entry ``c`` when ``c`` is below the chunk's effective size, and to
``16'hFFFF`` otherwise, which includes every code of 4,096 and above. On the
chunk's last code beat, lanes at and above the tail count (bits 388 to 384 of
the configuration) read 0.

Status beat
-----------

A status beat follows a dictionary's last page when bit 370 of the
configuration is 1, and always follows a cancelled dictionary. When pages are
not sent, it follows the end of the dictionary. Each field is 16 bits wide
unless given as one bit. Every other bit is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Chunk parity of the dictionary's configuration
   * - 1
     - 1 when the dictionary was cancelled
   * - ``31 : 16``
     - Configured size
   * - ``47 : 32``
     - Effective size
   * - ``63 : 48``
     - New dictionary size (codes assigned)
   * - ``79 : 64``
     - Unrecorded values of this dictionary
   * - ``95 : 80``
     - Entries of this dictionary dropped beyond 4,096
   * - ``111 : 96``
     - Discarded beats since the last core reset
   * - ``127 : 112``
     - Parity-mismatch code beats since the last core reset
   * - ``143 : 128``
     - Stream errors since the last core reset

The last three fields hold their counts at the moment the dictionary ends.
They saturate at ``16'hFFFF`` and are cleared only by a core reset.

Output order
------------

Pages and status beats leave in dictionary order, each dictionary's pages in
code order and then its status beat. Code beats leave in their input order.
The interleave between code beats and the pages and status beats is free, so
you check each of the two sequences on its own.

Shared resources
----------------

Where two requests can meet on one resource, the outcome or the order is as
follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Dedup hash set
     - Entries of one dictionary with equal values or values of one set, in
       consecutive cycles
     - As if decided one at a time in entry order. New codes are dense and in
       first-seen order, and an equal value gets the first one's code unless
       it was unrecorded
   * - Remap buffer
     - Accumulator write and table load read
     - Never in the same cycle, because a dictionary's first entry waits
       until the previous load has ended
   * - Gather bank
     - Table load and code requests
     - Never together, because a load starts only when every partition is
       idle
   * - Egress port
     - Code beats and pages or status beats
     - Order free, see Output order
   * - Every macro
     - Memory BIST and traffic
     - Never together, because a run starts only when the engine is idle

Resets at the engine ports
--------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Seen at the ports
   * - ``core_rst_n`` alone
     - 8 cycles of a running ``core_clk``
     - ``in_ready`` and ``out_valid`` fall within 3 cycles after
       ``core_rst_n`` falls and stay 0 while the core is in reset. No beat is
       transferred before the seventh rising edge after ``core_rst_n``
       rises, and ``in_ready`` is 1 at the seventh, so a beat offered there
       is taken (the eighth when the synchroniser resolves late). The
       ingress then discards beats until a configuration packet. The TAP,
       its instruction and BIST_CTRL are unchanged. A BIST run is aborted
       and BIST_STATUS reads done 0 within 3 TCK periods.
   * - ``trst_n`` alone
     - 2 periods of a running ``tck``
     - The TAP enters Test-Logic-Reset with IDCODE selected, BIST_CTRL reads
       0 and BIST_STATUS reads 0. The ingress and egress are not disturbed,
       and a BIST run in progress completes. If the core's last run is done,
       BIST_STATUS shows its result again within 3 TCK periods after the TAP
       leaves Test-Logic-Reset.
   * - Both
     - Each its own
     - As for each alone. They may be released in either order, and no BIST
       run starts until BIST_CTRL is written.

The beats transferred between the fall of ``core_rst_n`` and the fall of
``in_ready`` are lost with the chunk in progress.

Test access port
----------------

The TAP follows the IEEE 1149.1 controller, instruction register and BYPASS
and IDCODE registers. It has no boundary-scan register, and EXTEST and
SAMPLE/PRELOAD select BYPASS. Its instruction register is 4 bits wide and
captures ``4'b0001``. ``tdo`` changes on the falling edge of ``tck``, and
every register shifts bit 0 first. Test-Logic-Reset, whether reached through
``trst_n`` or through ``tms``, selects IDCODE, sets the BIST request to 0 and
holds BIST_STATUS at 0. If the core's last run is done, BIST_STATUS shows its
result again within 3 TCK periods after the TAP leaves Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Register
     - Bits
     - Capture
     - Update
   * - ``4'b0010``
     - IDCODE
     - 32
     - ``32'h0D1CE001``
     - none
   * - ``4'b1000``
     - BIST_CTRL
     - 1
     - the request level
     - sets the request level
   * - ``4'b1001``
     - BIST_STATUS
     - 42
     - done and fail map
     - none
   * - ``4'b1111`` and every other code
     - BYPASS
     - 1
     - 0
     - none

.. list-table::
   :header-rows: 1

   * - BIST_STATUS bit
     - Meaning
   * - 0
     - Done. The fail map is valid while this bit is 1
   * - ``1 + 8p + b``
     - Bank ``b`` (0 to 7) of partition ``p`` (0 to 3) failed
   * - ``33 + w``
     - Hash value way ``w`` (0 to 3) failed
   * - ``37 + w``
     - Hash code way ``w`` (0 to 3) failed
   * - 41
     - Remap buffer failed

The engine starts a memory BIST run when the request level is 1 and the
engine is idle, provided it has seen the level at 0 since its last core reset
ended or since its last run started. Idle means that NEXT holds no
configuration, CURRENT holds none or a chunk whose last code beat has been
accepted and answered at the egress, no table load or cancel is under way,
the expression unit, the hash and the egress are empty and every partition is
idle. A request waits while the engine is busy, so you stop the traffic
first. During a run ``in_ready`` and ``out_valid`` are 0. After a run the
held configuration and the loaded table are gone and the ingress discards
beats until a configuration packet. A result is valid only when no core reset
was asserted after the request.

Scan
----

Scan is used with ``test_mode`` at 1, ``core_rst_n`` at 1 and ``trst_n`` at
0, and ``core_clk`` at 100 MHz. ``scan_en`` at 1 shifts every chain by one
bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is 0 while
``test_mode`` is 0. After a scan test, apply both resets.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the port
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - Request handshake
   * - ``req_code``
     - in
     - 128
     - Eight old codes, lane ``i`` in bits ``16i+15 : 16i``
   * - ``req_mask``
     - in
     - 8
     - Lane ``i`` carries a code when bit ``i`` is 1
   * - ``resp_valid``, ``resp_ready``
     - out, in
     - 1
     - Response handshake
   * - ``resp_code``
     - out
     - 128
     - Eight new codes, in the lanes of their request, 0 in a masked lane
   * - ``resp_mask``
     - out
     - 8
     - The request's mask
   * - ``tbl_valid``
     - in
     - 1
     - Table write strobe
   * - ``tbl_index``
     - in
     - 8
     - Table word, old codes ``16*tbl_index`` to ``16*tbl_index+15``
   * - ``tbl_data``
     - in
     - 256
     - Sixteen new codes, lane ``j`` for old code ``16*tbl_index+j``
   * - ``idle``
     - out
     - 1
     - 1 when no accepted request is waiting for its response
   * - ``bist_enable``
     - in
     - 1
     - Hands the banks to the memory BIST
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts March C- on all eight banks. It may come
       in the cycle in which ``bist_enable`` rises
   * - ``bist_done``
     - out
     - 1
     - 1 from the end of a run until the next start or reset. It falls at
       the edge after the one that takes ``bist_start``
   * - ``bist_fail``
     - out
     - 8
     - Bit ``b`` is 1 when bank ``b`` miscompared in the last run
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode

Each request beat gives exactly one response beat, in request order, with
the same mask. Lane ``i`` of the response is the table entry of the
request's lane ``i``. A code with any of bits 15 to 12 set gives ``16'hFFFF``
and reads no bank. Old code ``c`` is held in bank ``c[3:1]``, word
``c[11:4]``, half ``c[0]`` (bits 15 to 0 for half 0).

The table is written only while ``idle`` is 1, and no request is sent from
the first ``tbl_valid`` of a load until one cycle after its last. The first
request may be sent at the edge after the one that takes the last
``tbl_valid``. Requests are not sent while ``bist_enable`` is 1.

Lanes whose codes share a word are served by one read, and every such lane
gets the word's entry. Requests to different words of one bank are read in
a free order. Neither affects the responses, which stay in request order.
Without bank conflicts and with ``resp_ready`` at 1, a response to a beat
that reads a bank is transferred 7 cycles after its request, against the
specification's limit of 10. A beat that reads no bank (every lane masked or
out of range) can come back sooner, but never ahead of an earlier beat.

``core_rst_n`` low at one rising edge of ``core_clk`` resets the partition.
The partition registers ``core_rst_n`` at its port, and its registers are
reset at the following edge. ``req_ready`` and ``resp_valid`` are 0 in every
cycle in which the registered reset is asserted, so no beat is transferred at
an edge at which the partition enters reset. ``idle`` is 0 in those cycles
too, so a table write is never lost to the reset. After a reset ``idle`` is 1
and ``bist_done`` is 0. A reset leaves the table as written, and a BIST run
overwrites it.
