Models
======

The engine has one functional definition, the reference model in
``model/dice_model.py``. It is written in Python 3 with the standard library
only and contains no timing. Four further models look at timing and
ordering: a cycle model of the dedup hash pipeline (``model/hash_cycle.py``),
a cycle model of the gather partition (``model/gather_cycle.py``) and two
Murphi models checked by Rumur (``model/murphi``). You run all of them with::

    make -C model model

The target runs the self-test of the reference model, the partition cycle
model with its rate check, both Murphi models, and two broken variants of the
Murphi models that must fail with their own error. It takes about two and a
half minutes with two threads and stops at the first failure. A verifier that
runs longer than five minutes is stopped by ``timeout`` and counts as failed.
Build products and logs go to ``build/models``. The comparison of the
partition cycle model with the RTL runs on its own, because it needs Icarus
Verilog::

    python3 model/test_gather_cycle.py

Reference model
---------------

The reference model takes a list of ingress beats and gives the expected
egress beats. Each dictionary entry is evaluated by its chunk's expression
program, the results are deduplicated by the sequential definition of the
hash, and the chunk's code beats are translated through the remap table. The
hash is modelled with its real structure (four ways of 2,048 sets with the
hash functions of the Interface document, the first free way, a 32-entry
stash, unrecorded values and one epoch per dictionary), so the stash
occupancy and the unrecorded count come out as the hardware must give them.
The hardware must give the same result whatever the pipeline timing, which
is what its in-flight list is for.

Testbenches import the module and use the following names.

.. list-table::
   :header-rows: 1

   * - Name
     - Use
   * - ``Program``, ``op(name, a, b)``, ``evaluate(program, value)``
     - Expression program of four op stages and the multiply, and its result for one entry
   * - ``program_bus(program)``
     - The 289-bit program bus of the expression unit
   * - ``Config``, ``encode_config``, ``decode_config``
     - Configuration packet fields and their 512-bit beat
   * - ``way_set(way, value)``
     - Set index of a value in one way
   * - ``DedupHash``, ``dedup(values, state)``
     - Codes per entry, new values in code order, new count, unrecorded count and stash peak of a dictionary
   * - ``remap_table(codes)``, ``table_words(table)``, ``translate(table, code)``
     - The 4,096-entry remap table padded with 16'hFFFF, its 256 words, and the partition translation
   * - ``partition_requests(codes)``, ``partition_response(table, codes, mask)``
     - Request and response beats of one partition
   * - ``config_beat``, ``dictionary_beats``, ``code_beats``, ``chunk_beats``
     - Ingress beats of a configuration, a dictionary, a chunk's codes, or a whole chunk
   * - ``Engine``, ``run_engine(beats)``
     - Engine stream model. ``dictionary`` holds the expected pages and status beats in order, ``codes`` the expected code beats in order, and ``results`` the hash result of every dictionary
   * - ``status_word``, ``decode_status``
     - Status beat fields
   * - ``write_beats(path, beats, title)``, ``write_readmemh``
     - ``$readmemh`` files

A beat in a ``$readmemh`` file is one 515-bit word of 129 hexadecimal digits
with ``last`` in bit 514, the kind in bits 513 to 512 and the data in bits 511
to 0. Every file begins with two comment lines that give its title and its
generator. ``model/dice_cases.py FOLDER`` writes the review cases below as
three files each: ``NAME.in.hex`` (ingress beats), ``NAME.dict.hex``
(expected pages and status beats) and ``NAME.codes.hex`` (expected code
beats).

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Covers
   * - ``hash_same_value``
     - program CMPGT 100, entries 5, 200, 7, codes 0 to 3
     - R1, same value
   * - ``hash_way_overwrite``
     - entries 0x801, 0x1002, 0x1803, 0x801 back to back
     - R1, Murphi counterexample
   * - ``hash_code_word``
     - entries 0x801, 0x100, 0x1, 0x801 back to back
     - R1, shared code word
   * - ``hash_distinct_4096``
     - 4,096 distinct values, no unrecorded value expected
     - R8
   * - ``size_0`` to ``size_4100``
     - sizes 0, 1, 17, 100, 4,095, 4,096 and 4,100 with codes 0 to 4,111 and three out of range
     - R2
   * - ``back_to_back``
     - a 40-entry dictionary whose last new value 5 takes code 22, then a dictionary 5, 6, 5
     - R6
   * - ``early_code_beat``, ``parity_mismatch``, ``config_cancels_dictionary``, ``config_ahead_of_codes``, ``discard_after_reset``
     - malformed streams
     - R5 and the stream rules
   * - ``overlap``
     - the next dictionary between the current chunk's code beats
     - overlap

The self-test (``python3 model/test_dice_model.py``) checks the model against
hand-worked values and runs the review's failing cases as model cases. It
ends with ``33 passed, 0 failed``.

Decisions
---------

The reference model follows the stream rules, output order and status fields
of the Interface document. Where the documents leave a choice open, the
models make the following choices, and the RTL and the testbenches must
follow them.

* A cancelled dictionary is evaluated with every entry accepted at the port
  before the beat that cancelled it. Its full pages are sent without
  ``out_last`` when bit 369 is set, its partial page is dropped, and its
  status beat gives as effective size the entries accepted and as new size
  the values assigned.
* The counters since reset in a status beat include the beat that ended the
  dictionary. For a cancelled dictionary that is the configuration packet or
  code beat that cancelled it, so its own stream error is counted.
* In the hash pipeline a write has priority on the macro port and holds the
  entry in the address register for one cycle. An insert stays in the
  in-flight list for the two decision cycles after its own, counted in
  cycles, so the list empties when the input stops. A stash insert does not
  use the macro port and costs no cycle.
* In the gather partition a request beat takes one window row of eight
  slots, so the window holds ``REORDER_DEPTH``/8 beats. A beat leaves the
  combining register only when its row is free and every bank queue has room
  for all of its lanes in that bank, and it then enters all its bank queues
  at once. The room is counted in lanes, not in combined reads, which is why
  a bank queue must hold at least 7 entries. A bank queue is written and
  read in the same cycle, so a queue of depth Q that holds n requests takes
  a beat with up to Q - n + 1 lanes in its bank. The bank queues are read in
  arrival order and are 8 deep.

Partition cycle model
---------------------

The cycle model runs the seven stages of the partition's RTL with
``resp_ready`` held at 1 and a request offered every cycle.

.. list-table::
   :header-rows: 1

   * - Cycle after the request transfer
     - Stage
   * - 1
     - Request port register (with its skid register)
   * - 2
     - Same-word combining register. The beat takes its window row and enters
       its bank queues, or the SRAM address register directly when the queue
       is empty
   * - 3
     - SRAM read
   * - 4
     - Read data captured at the macro pins
   * - 5
     - Return crossbar, written into the window row
   * - 6
     - Retirement of the oldest complete row into the response port register
   * - 7
     - Response transfer

A row is held from the cycle in which its beat leaves the combining register
to the cycle in which it retires, and it can be taken again in that cycle.
That is four cycles without a conflict, so 32 slots are busy at eight codes a
cycle, and the window bounds the rate at ``REORDER_DEPTH``/4 codes a cycle.
``req_ready`` is registered and falls when the skid register fills, as in the
RTL. Sorted codes step by 0 or +1, clustered codes put each beat of eight in
one aligned block of 16, and random codes are uniform over 0 to 4,095. Rates
are counted after the first response and before the last request, over
20,000 beats with seed 1 (``make -C model cycle``).

.. list-table:: Codes per cycle and latency (cycles)
   :header-rows: 1

   * - REORDER_DEPTH
     - Sorted
     - Clustered
     - Random, queue 8
     - Random, queue 16
     - Latency
   * - 32
     - 8.00
     - 8.00
     - 4.83
     - 4.83
     - 7
   * - 40
     - 8.00
     - 8.00
     - 5.45
     - 5.45
     - 7
   * - 48
     - 8.00
     - 8.00
     - 5.87
     - 5.87
     - 7
   * - 56
     - 8.00
     - 8.00
     - 6.18
     - 6.18
     - 7
   * - 64
     - 8.00
     - 8.00
     - 6.40
     - 6.41
     - 7
   * - 72
     - 8.00
     - 8.00
     - 6.57
     - 6.59
     - 7
   * - 80
     - 8.00
     - 8.00
     - 6.69
     - 6.73
     - 7
   * - 88
     - 8.00
     - 8.00
     - 6.76
     - 6.86
     - 7
   * - 96
     - 8.00
     - 8.00
     - 6.78
     - 6.95
     - 7

The floor of ``REORDER_DEPTH`` by the Specification's rule is 64 with bank
queues of depth 8 or 16. At 56 random codes reach 6.18, just under the 6.2
that the rule asks for, and at 64 they reach 6.40. Sorted and clustered codes
run at 8.0 from a depth of 32. Over seeds 1 to 8 the random rate at 56 lies
between 6.17 and 6.20 and reaches 6.2 with seed 6 only, so the floor of 64
rests on a margin of about 0.02 codes a cycle at 56. At 64 the rate lies
between 6.40 and 6.44. ``gather_cycle.py --check`` fails when no depth reaches
the target rate, when the latency exceeds 10 cycles, or when sorted or
clustered codes fall below 8.0 at or above the floor. It was seen to fail
with ``--target 7.0``. The model refuses bank queues of fewer than 7 entries,
because a beat whose eight lanes fall in one bank could then never leave the
combining register.

An earlier version of the model kept the plan's nine stages, with a separate
tag stage, a five-cycle slot life and beats that could enter their bank
queues over several cycles. It gave 5.95 random codes a cycle at 56 and 6.22
at 64, and a latency of 9 cycles.

``model/test_gather_cycle.py`` compares the model with the RTL transfer by
transfer. It simulates ``dice_gather`` with the bank model of the testbench
under Icarus Verilog, feeds it the model's request beats with ``resp_ready``
at 1, and checks that every request and every response is transferred at the
same edge, counted from the first request. It runs random codes at depths 32,
56, 64 and 96 (600 beats each) and sorted and clustered codes at 64 (400
beats each), and every transfer matches. A model with the plan's five-cycle
slot life must differ from the RTL on the same streams, and it does (382 of
400 transfers on 200 random beats). A missing simulator fails the test.

Hash pipeline model
-------------------

``model/murphi/dice_hash_pipe.m`` runs the dedup hash cycle by cycle with its
value and code macros, code words, stash and in-flight list. An entry reads
the macros, is captured at the macro pins in the next cycle and decided in
the cycle after, and a way insert is written one cycle later. The decision
matches the key against the captured ways, the in-flight list and the stash.
A miss takes the next code and the first way that is free in the captured
data and not claimed for that set by an insert in flight, or else the stash.
The word written merges the captured code word with every insert in flight to
the same word. A dictionary's first entry waits until the pipeline and the
in-flight list are empty, and the epoch then advances. The hash function is
left open and fixed per value when the value is first offered, so the run
covers every way of two values sharing sets.

Alongside the pipeline the model keeps the sequential definition of the same
dictionary. At every decision it asserts that a repeated value gets its first
code, that a new value gets the next dense code, and that the value is placed
where the sequential definition places it. The invariant "no code word lane
lost" compares the macros with the sequential definition whenever no write is
pending. A liveness property requires that the pipeline can always drain, and
Rumur reports a deadlock in any state whose rules all leave it unchanged.
Eight covers must each be reached, among them a repeated value found in
flight two cycles on, a code word merged with an insert in flight, a value
left unrecorded and an epoch wrap.

The model has two ways of two sets, one code word of two lanes per way, a
one-entry stash, four values, two epochs and six entries per run. It leaves
out the hash input queue and its credits, registered hit bits, the 2,048-cycle
clear (the model clears at once), cancel and BIST.

Gather message model
--------------------

``model/murphi/dice_gather_msg.m`` follows the partition's messages without
cycle timing, so every order in which the two banks answer is explored. A
request beat passes the port and tag stages, takes a window beat at the
crossbar, and sends one request per bank word into its bank queue. A bank
answers with the whole word, the return crossbar writes the lanes of the
request into the window, and the oldest beat retires when all its lanes are
full. A response for a free slot, for another beat's slot, or for a lane that
is not waiting is an error, and so is an allocation of a busy slot. At
retirement the model asserts request order and that every lane holds the
table entry of its code at the time the request was accepted. A table load
toggles the table and may happen whenever ``idle`` is 1. The invariant checks
that ``idle`` implies empty queues and window, a liveness property requires
that every request can be answered, and five covers must be reached.

The model has two lanes, two banks of two words, bank queues of one request,
one response in flight per bank after the read, a window of two beats and
three beats per run. Lane 0 always carries a read, and lane 1 also tries a
code with bits 15 to 12 set and a masked lane. Resets, BIST and the
256-cycle duration of a table load are left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (2 threads)
     - Result
   * - ``dice_hash_pipe``
     - 2,451,673
     - 53 s
     - no error, all covers reached
   * - ``dice_gather_msg``
     - 4,200,176
     - 67 s
     - no error, all covers reached
   * - ``dice_hash_pipe`` with in-flight inserts kept one cycle
     - 11,514
     - below 1 s
     - value placed differently from the sequential definition
   * - ``dice_gather_msg`` with slots freed at their last response
     - 93,288
     - below 1 s
     - window slot allocated twice

The first broken variant removes the fix for design review finding R1. Its
counterexample has three values A, B and C that share set 0 in both ways and
enter in consecutive cycles. A reads the macros at edge 1, B at edge 2 and C
at edge 3. A misses, takes code 0 and way 0, and is written at edge 4. B is
decided with A in flight, finds set 0 of way 0 claimed and takes way 1. C read
the macros before A's write, and A has already left the in-flight list, so C
finds way 0 free and overwrites A, while the sequential definition puts C in
the stash. In the full-size hash cycle model a later A then misses and gets a
second code. The bench case ``hash_way_overwrite`` repeats this at full size.
Its entries 0x801, 0x1002, 0x1803 and 0x801 share set 0 in ways 0, 1 and 2
and must be fed back to back with the PASS program. The expected codes are 0, 1, 2 and 0, with a new
dictionary of three values. A hash without the fix gives 0, 1, 2 and 3.

The second broken variant frees a window beat when its last response arrives
instead of at retirement. A beat whose responses are all in but which waits
behind an older beat is then allocated again, which shows that the slot must
stay owned until its beat retires.

Over 20 streams of 4,096 distinct random values the stash peaked at 7.4
entries on average and at 14 at most, with no unrecorded value, against the
specification's estimate of 8 and 17. The hash cycle model confirms finding
R8 at full size. On five of these streams it gives the same stash peaks as
the sequential definition when only the claimed set counts as full, and it
fills the stash and leaves 58 to 80 values unrecorded when a claimed way
counts as full for every set. On 20 streams with heavy reuse and shared code
words it equals the sequential definition, and with in-flight inserts kept
one cycle it departs from it in 14 of them.

Limits
------

The reference model has no timing. It cannot say which beats the engine
produces around a core reset in mid-traffic, so ``Engine.reset`` only drops
the chunks in progress, and a testbench that resets in mid-traffic checks
the beats after the next configuration packet. For a cancelled dictionary
the engine's pages, new size and unrecorded count equal the model's. The
cycle model has no table load, reset, BIST or ``resp_ready`` back-pressure,
and it is compared with the RTL only on full-mask beats of codes below 4,096.
The Murphi models are reduced as listed in their sections, and none of them
covers BIST, scan or the TAP.
