Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings R1 to R14 come from that review, and S1 to S6 from a
second reading of the plan and the requirements, in which no case was run.
Findings F1 to F6 come from a later reading of the RTL, the models and the
run records against the plan. Findings G1 to G5 come from a review of the
engine's clock alignment through the hierarchy (run ``eclock-2``), in which
the tree-stage databases before and after the change were timed at SS and FF
in sessions of one corner, with placement parasitics and the partition views
that the trial used. Findings H1 to H6 come from a review of the closure
changes of the engine builds ``b7`` and ``b8`` (the electrical stage on kept
global routes, the views' hold derate and the partitions' pins within 2 ps),
in which each claim was tried in sessions on the ``b2`` and ``b8`` databases.
Findings I1 to I10 come from a review of the engine's clock-branch stage
(``6_5_vt_clock`` and ``6_5_vt_clock_hold``, commit ``7f37c4e``), in which
the release engine's database was timed at SS, TT and FF in sessions of
one corner, with the stage's five moved cells and with them put back.
Every fix is part of the Specification, except where a row says otherwise.

Each row names the run that covers it. A row stays open, with its figure,
until that run meets its limit. Engine and partition runs are those of the
benches, which pass in the bench check of the whole sign-off runs
``signoff-11`` (partition) and ``signoff-13`` (engine) at commit
``caa8b61``. The hash pipeline model, the gather message model and the
partition cycle model are described in the Models document and pass in
``make model``. The cycle model's comparison with the RTL passes in
``model/test_gather_cycle.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An entry that read the hash macros before an earlier insert was
       written, but is decided after that insert has left the in-flight list,
       misses and inserts the same value again. The new dictionary then holds
       one result twice, and a shared code word can get a stale lane back.
     - serious
     - An insert stays in the in-flight list until every entry that read the
       macros before its write has been decided. The list serves the value
       match, the way choice and the code-word merge.
     - Hash pipeline model, engine run ``review`` (dense same-set and same-word inserts)
     - passed in ``review`` and ``make model``
   * - R2
     - A 100-entry dictionary never writes remap word 6, so old codes 96 to
       111 return stale codes. A size above 4,096 wraps onto word 0.
     - serious
     - The partial word is written padded with ``16'hFFFF``. Size 0 is
       complete at its configuration packet. Entries beyond 4,096 are dropped
       and counted.
     - Engine runs ``review`` (sizes 0, 1, 17, 100 and 4,100) and ``sizes``
       (4,095 and 4,096)
     - passed in ``review`` and ``sizes``
   * - R3
     - A window slot held for seven cycles needs 56 slots at eight codes a
       cycle before any conflict, and a depth of 64 gives about 5.8 random
       codes a cycle.
     - serious
     - Slots are allocated at the bank queue, written by the return crossbar
       and reused in their retirement cycle (five cycles in the plan, four in
       the RTL). The depth floor is
       the smallest that gives 6.2 random codes a cycle in the cycle model,
       and never below 56.
     - Cycle-model sweep on the RTL's seven stages and four-cycle slot life,
       compared with the RTL transfer by transfer (Models document),
       partition run ``random``, synthesis (``synth-4``)
     - passed: floor 64 (6.40 random codes a cycle at 64, 6.18 at 56),
       ``random`` 6.352, partition 30,144 cells at 64 in ``synth-4``
   * - R4
     - After a run both copies of a toggled request read 1. A reset of either
       side alone changes one copy, and the core starts a run that overwrites
       the banks in mid-traffic.
     - serious
     - The request is a level, and the core starts only on a 1 after seeing a
       0 since its own reset. A run discards the configuration and the table.
     - Engine runs ``bist`` and ``reset`` (each reset alone after a run and
       in each cycle of the handshake)
     - passed in ``bist`` and ``reset``
   * - R5
     - A core reset takes a beat at the edge at which the ingress resets. The
       sender, not reset, then offers a code beat that waits for good for a
       dictionary queued behind it.
     - serious
     - ``in_ready`` and ``out_valid`` are 0 while the logic behind them is in
       reset. After a reset or an early code beat the ingress discards beats
       until a configuration packet. A dictionary also ends at its configured
       size.
     - Engine runs ``reset`` (reset in mid-chunk) and ``stream`` (each
       malformed stream)
     - passed in ``reset`` and ``stream``
   * - R6
     - With back-to-back dictionaries, chunk N+1's table load reads the remap
       buffer while N+2's accumulator writes it, and N+2's first entry
       matches N+1's last insert in flight and takes its code.
     - serious
     - A dictionary's first entry enters the hash only after the previous
       table load has ended. The stash and in-flight list are then empty when
       the epoch advances.
     - Engine run ``review`` (back-to-back dictionaries with a shared
       value), hash pipeline model
     - passed in ``review`` and ``make model``
   * - R7
     - At about 1.8 W/mm2 with same-rail bumps about 70 um apart, the engine
       grid needs more than its first share of 1.4%, while the partition's
       1.0% share goes unused. The bump lattice did not map onto itself under
       the north row's mirror.
     - serious
     - The 2.4% at virus power is split 1.8% engine and 0.6% partition. The
       lattice is centred on the die. Both levels run a grid-only IR analysis
       before the outline is fixed.
     - Grid-only IR run ``ir-1`` at both levels, sign-off IR check at both
       levels
     - open: the partition's grid drops 0.695% on VDD and 0.654% on VSS
       against 0.6% (``signoff-11``, 51.0 mW, was 2.65% in ``signoff-1``),
       and the engine's 2.05% and 2.12% against 1.8% (``signoff-13``,
       268.6 mW). ``ir-1`` gave 2.14% and 2.10% on a uniform activity
       estimate
   * - R8
     - Read literally, a way claimed by any insert in flight counted as full
       for every set, and an all-insert stream then overflows the 32-entry
       stash.
     - minor
     - Only the claimed set counts as full, and in that way only.
     - Hash pipeline model, engine runs ``review`` (stash occupancy) and
       ``hash`` (all four ways and the stash filled)
     - passed in ``review``, ``hash`` and ``make model``
   * - R9
     - The SDFH scan input arc is timed with ``scan_en`` at 0, so a scan
       input with 9 ns of input delay fails by about 8 ns at 909 ps, or is
       left unconstrained.
     - minor
     - Scan inputs are held at 0 by case analysis in ``func`` and ``bist``,
       and their budget applies in ``shift`` only.
     - The sign-off command's ``sdc`` and ``constrained`` checks in every
       mode at both levels
     - passed in ``signoff-11`` and ``signoff-13``
   * - R10
     - The engine keeps about 1 ns of the shift cycle inside its scan ports,
       while 40% of the period would give a partition 4 ns, so a partition
       that passes alone fails flat timing.
     - minor
     - The partition's scan ports get 0.5 ns inside in ``shift``.
     - Flat timing in ``shift`` (``own-4``, ``own-9``)
     - passed: +13.6 ps at SS in ``shift`` (``own-9``), after -12.5 ps on
       ``scan_in[28]`` through partition 2's ``scan_in[6]`` in ``own-4``
   * - R11
     - A core reset clears the fail map while the synchronised done still
       reads 1, so a capture reads done and no failures after a failed run.
     - minor
     - The fail map is loaded into TCK registers once, when the synchronised
       done rises, and the reported done flag is set at the same edge.
     - Engine run ``bist_fault`` (failing macros, status read during a core
       reset after done)
     - passed in ``bist_fault``
   * - R12
     - Centred at x = 128 um, the remap buffer leaves 111 um of spine to the
       west, less than the 115 um of the hash macros alone.
     - minor
     - The remap buffer stands just east of the hash, and its broadcast
       stages are counted from there.
     - Engine floorplan (``eplace-7``), engine sign-off timing
       (``signoff-13``)
     - passed: the hash ends at 194.32 um and the remap buffer stands from
       195.40 to 228.65 um, setup +3.2 ps at SS
   * - R13
     - Ingress and egress hold about 2,600 flip-flops each and the hash about
       2,900, more than their cell estimates, and the rows added to 18,500.
     - minor
     - The engine's own logic is planned at about 22,000 cells, and the first
       synthesis count replaces it without padding or cutting.
     - Synthesis by unit (``synth-4``), sign-off size check
       (``signoff-13``)
     - passed: 48,037 cells and 17,610 flip-flops, split by unit in the
       Specification (Units)
   * - R14
     - The per-cycle budget of 780 ps left out uncertainty, clock-to-output,
       scan setup and derate, which leave about 706 ps.
     - minor
     - The budget is about 700 ps, and the single-cycle stages to watch are
       named.
     - Placed timing at SS with scan flip-flops and OCV (``place-1``,
       ``eplace-7``), sign-off slack at each level (``signoff-11``,
       ``signoff-13``, ``signoff-17``, ``signoff-20``), flat timing
       (``own-4``, ``own-9``)
     - passed at each level: +3.25 ps and +3.2 ps at SS. Flat timing through
       the hierarchy passes at +4.5 ps (``own-9``; -54.6 ps in ``own-4``)
   * - S1
     - After a core reset, an overlapping sender that was not reset sends the
       rest of chunk N's code beats after configuration N+1, and they are
       translated with N+1's table.
     - serious
     - Every code beat carries its configuration's parity (``in_kind`` 2 or
       3). A beat of the other parity than the expected chunk's is dropped
       and counted.
     - Engine runs ``reset`` (reset during overlapped traffic, sender
       continuing), ``stream`` (beats of the other parity among a loaded
       chunk's codes) and ``overlap``
     - passed in ``reset``, ``stream`` and ``overlap``
   * - S2
     - A configuration packet that waits at the ingress blocks the code beats
       that it waits for, so the engine hangs.
     - serious
     - Configuration N+2 before chunk N's last code beat is a stream error.
       The packet is consumed and counted, both held chunks are abandoned and
       the ingress discards until the next configuration packet. It waits
       only when chunk N's last code beat has been accepted.
     - Engine run ``stream`` (configuration N+2 before and after chunk N's
       last code beat)
     - passed in ``stream``
   * - S3
     - A dictionary abandoned half way leaves the hash and remap buffer busy
       for good, or leaves stash entries that the next dictionary finds.
     - serious
     - A stream error cancels the dictionary. Expression unit and hash are
       drained, then the stash, in-flight list, code counter, remap
       accumulator and partial egress page are cleared and the slot is freed.
       The epoch advances and the stash is cleared at every dictionary's
       first entry.
     - Engine runs ``stream`` (cancelled dictionary followed by one with
       shared values) and ``hash`` (cancelled dictionaries up to an epoch
       wrap)
     - passed in ``stream`` and ``hash``
   * - S4
     - The synchroniser's asynchronous assertion reaches the synchronous-reset flip-flops untimed, so some registers enter reset a cycle before
       others.
     - serious
     - Two plain ``core_clk`` stages after the synchroniser drive every
       synchronous reset, so assertion and release are both timed. Their
       cycles count in the 8-cycle minimum.
     - Engine run ``reset`` (minimum-length resets from a random start),
       four-state reset simulation (project script), sign-off clock-domain
       check
     - passed in ``reset``, the four-state check and the ``crossings``
       check of ``signoff-11`` and ``signoff-13``
   * - S5
     - A dictionary ended early by ``in_last`` leaves the previous chunk's
       codes in the remap words it never wrote, and old codes up to the
       configured size return them.
     - serious
     - The effective size, the entries accepted when the dictionary ends and
       at most the configured size, drives both the padding and the
       replacement at the broadcast. The status beat reports configured and
       effective sizes.
     - Engine run ``stream`` (``in_last`` before the configured size after a
       larger dictionary)
     - passed in ``stream``
   * - S6
     - A core reset clears the request synchroniser to 0, so a TAP request
       still at 1 looks like a new request and starts a run.
     - serious
     - The request synchroniser has no reset and the minimum core reset
       flushes it, so the core sees the true level. A run starts only on a 1
       after a 0 seen since the core's reset.
     - Engine runs ``bist`` and ``reset`` (core reset with the request held
       at 1)
     - passed in ``bist`` and ``reset``
   * - F1
     - The partition's constraints say that every port is registered, but
       two inputs drive logic from the pin. ``req_valid`` reaches
       ``port_valid``, ``skid_valid``, ``req_ready``, ``idle`` and
       ``pending[4:0]`` through up to 6 cells. ``resp_ready`` reaches
       ``resp_valid``, ``out_skid_valid``, ``out_skid_free``, ``idle`` and
       ``pending[4:0]`` through up to 6 cells, and the enables of the clock
       gates of the response port and skid registers (272 flip-flops)
       through 2.
     - minor
     - The RTL is frozen and stays as it is. ``req_valid`` and
       ``resp_ready`` are stated as unregistered inputs whose logic takes
       the inside budget of 364 ps in ``func`` and ``bist``.
     - Port logic of the partition in ``synth-4``, on the synthesized
       netlist and on the final database of ``signoff-11``
     - passed. The constraints and the Specification (Port budgets) name
       the two inputs. ``signoff-11`` met them (+26.4 ps and +13.2 ps at
       SS); the rebuilt partition of ``signoff-14`` missed ``resp_ready`` by
       12.3 ps, because its port lies 52 um from the logic and the route
       detours past the congested north edge. A repeater on that net made
       the path 18 ps slower once routed (``wire-2``); the late capturing
       leaves and clock gates lifted by threshold voltage and the endpoint
       cells one flavour faster met it at +3.25 ps in ``signoff-17``
   * - F2
     - The cycle model that set the floor of ``REORDER_DEPTH`` kept the
       plan's nine stages and five-cycle slot life, while the RTL has seven
       stages and a four-cycle slot life. Its rates were not the RTL's (6.22
       random codes a cycle at 64 against the bench's 6.352).
     - minor
     - The model runs the RTL's stages, slot life, whole-beat queue entry
       and registered ``req_ready``, and it matches the RTL transfer by
       transfer. The floor stays at 64, with 6.18 at 56 (6.17 to 6.20 over
       eight seeds) against the 6.2 that the rule asks for.
     - ``make -C model cycle``, ``model/test_gather_cycle.py``
     - passed, floor unchanged at 64
   * - F3
     - Three of the engine's 30 mutants survive the testbench: the settle
       count compare of ``u_mbist`` stuck at 1, a lane-active term of the
       same-word compare in ``g_gather[1]`` stuck at 1, and
       ``u_reset_sync.sync1_n`` never reset.
     - minor
     - The engine testbench gets cases that catch the first and the last.
       The lane-active term cannot be caught at the engine's ports. With
       lane 3 masked or out of range, it only lets lane 2's read also write
       lane 3 of the window row. Lane 3 still retires as 0 or ``16'hFFFF``,
       and the code left in the row shows in ``resp_code`` only while
       ``resp_valid`` is 0. The egress stores a response only when it is
       transferred, so no engine output changes. The ``codes`` run puts
       every pair of lanes of each partition on one word, with the earlier
       or the later lane out of range. It catches the term of the earlier
       lane stuck at 1, which stalls the partition.
     - Mutant check of the sign-off command, engine run ``codes``
     - open as a listed survivor: 29 of 30 caught by ``signoff run --only
       mutants`` on the testbench with these lane pairs (at least 85%
       required). The lane-active term survives. A side-by-side simulation of
       the partition with and without it (200,000 cycles, 10,822 beats with
       the condition) differed on 33 cycles, all with ``resp_valid`` at 0,
       and the check's own equivalence proof of it does not finish.
   * - F4
     - The engine's own logic synthesized to 47,925 cells against the
       estimate of 18,000, and its flip-flop count was left open, so the
       size was never derived.
     - minor
     - A synthesis that keeps the units gives cells and flip-flops per unit.
       The size is corrected to the flat count, not padded or cut.
     - ``synth-4``, sign-off size check (``signoff-13``)
     - passed: 48,037 cells and 17,610 flip-flops, 45,336 cells without
       buffers and ties against the check's 54,000
   * - F5
     - The runs ``eroute-2``, ``evt-2``, ``signoff-13``, ``own-3`` and
       ``own-4`` decided the route, the final engine database and the
       sign-off state, but stood only in the runs table.
     - minor
     - Each has a record with the tool's lines and its before and after
       figures.
     - The records of those runs
     - passed. The records find two notes of the runs table that the reports
       do not bear out (the split of ``eroute-2``'s 8 violations, the path
       of ``own-4``'s ``shift`` miss)
   * - F6
     - This table still called its flow runs planned after they had run.
     - minor
     - Every row names the run that covers it, or stays open with its
       figure.
     - This table
     - passed
   * - G1
     - With the partitions clocked 16 to 46 ps later against the engine's
       flops at SS (3 to 29 ps at FF), crossings out of the partitions lose
       38 ps of setup at SS on the worst path (96.3 ps left by the views)
       and crossings into them lose 8.6 ps of hold at FF (27.8 ps left).
       Both classes read optimistic by their views (``crossing-1``), and flat
       hold at FF already failed by 2.8 ps (``own-4``). The other two
       directions gain: engine-to-partition setup at SS by about 35 ps, and
       partition-to-engine hold failures at SS fall from 225 to 0.
     - serious
     - Flat timing at SS and FF on the routed engine built with the change
       and the views with derate margins decides it.
     - Flat timing (``make flat-timing``) on the routed ``b2`` engine
       (``own-6``, ``own-9``)
     - passed in ``own-9``: crossings +11.1 ps of setup at SS and +0.2 ps
       of hold at FF, with the partitions' clock pins within 6 ps of each
       other (``eskew-1``); hold out of them had failed by 2.0 ps at FF in
       ``own-6``. Open again on the engines with the electrical stage: the
       crossing from partition 1's ``resp_code[124]`` read -0.2 ps of hold
       at FF flat and +19.3 ps through the view (``own-11``, ``own-12``),
       since the view's one arc is the latest derated path (``viewmin-1``).
       Passed again in ``own-14``: with the views' arcs at an early derate
       of 0.84 for hold in the engine's constraints, crossings +11.0 ps of
       setup at SS and +12.4 ps of hold at FF
   * - G2
     - The view's minimum clock tree path (240.7 ps at SS) is an early
       arrival, 8.8 ps before the partition's earliest late arrival
       (258.3 ps), and the view holds no derate, so the middle of the view's
       paths is not the middle of the partition's flops. The trial's
       estimate of 86.7 ps through the hierarchy is by that window; by the
       flops' late arrivals it is about 69 to 71 ps at SS (72.5 ps with the
       partition's derate) and 58 ps at FF.
     - minor
     - The two errors nearly cancel in the trial (the derate adds about
       14 ps late). The Specification (Clock trees) states the estimate;
       flat timing measures it.
     - ``eclock-2``, flat timing on the routed engine (``own-9``)
     - passed: 98.3 ps through the hierarchy at SS and 94.5 ps at FF in
       flat timing (``own-9``). Open again on the engines with the
       electrical stage: 104.5 ps at SS, set by the engine's own tail
       (``own-11``, ``own-12``, ``eelec-2``). Passed again in ``own-14``:
       97.6 ps at SS and 95.5 ps at FF, with the electrical stage keeping
       the global routes (``eelec-4``) and the partitions' pins within
       2 ps at SS (``eclock-3``)
   * - G3
     - The 99th-percentile target adds 1,824 delay buffers and 16.6% of
       clock power (10.07 to 11.73 mW at SS, about 2.2 mW at the virus
       vector, about 0.1 mV of static drop against the own check's 0.33 mV
       margin) and 421 hold buffers, for about 7 ps of spread over the 90th
       percentile with the same alignment.
     - minor
     - Kept for the margin under 100 ps. The partitions are now aligned
       with the middle of the engine's 1st and 99th percentiles rather than
       its median, which is the same point at the 99th percentile and
       about 14 ps later at the 90th.
     - IR at the next engine sign-off
     - open
   * - G4
     - The alignment is computed at SS only. At FF the partition tree
       scales by 0.661 and the engine's by 0.60, so the partitions sit 7 to
       14 ps behind the engine's median at FF against 7 to 10 ps ahead at
       SS. The spread at FF is 65.5 ps (87.2 ps before).
     - minor
     - Holds for skew. Its share of the FF hold loss is part of G1.
     - ``eclock-2``
     - passed for skew, hold open under G1
   * - G5
     - A misspelt ``CTS_PARTITION_INSERTION`` fell back to the old alignment
       without a word, and a balance quantile of 0.9997 or more would take a
       falling-edge test-clock flop at about 10.36 ns as the target. The
       SRAM clock pins stay on undelayed nets when their leaf gets delay
       buffers, up to 36 ps ahead of the engine's median at SS, with slack
       to spare. The integration notes' insertion delays move by about
       50 ps at SS and 29 ps at FF with the change.
     - minor
     - The tree stage stops on an unknown alignment and on a quantile
       outside 0.5 to 0.99. The SRAM clocks and the insertion table are
       taken up with the next routed engine.
     - ``flow/scripts/balance.tcl``
     - passed for the settings, the rest open
   * - H1
     - The engine's hand-off constraints named the partition's view as
       ``dice_gather_SS/dice_gather``, the library of the session that wrote
       them. Read at FF, that name matched nothing, and the views' hold
       derate dropped with a warning (``resp_code[124]`` at 250.6 ps in
       place of 221.6 ps).
     - serious
     - The view writer names the view by cell (``*/dice_gather``) and stops
       when no derate is named. A session at FF with the rewritten name
       applies it (221.6 ps).
     - ``flow/dice_engine/engine_views.tcl``, the mode constraints of ``b8``
     - passed
   * - H2
     - The electrical stage loaded the kept routes before it opened the
       incremental route, and the router's usage is set up afresh when the
       window opens, so the stage's edits were routed on a grid with no
       demand (0 of 5,374,375 resources against 1,573,474 when the routes
       load inside the window). ``b7`` and ``b8`` were routed so, and their
       detailed routes end with 0 violations.
     - serious
     - Loading the routes inside the window counts their demand (29.3%,
       494 overflowed tracks with the edits), but the first hold repair
       then stopped on a router fault (GRT-0183, heap underflow in 3D maze
       routing) in ``eelec-5``, so the stage still loads them ahead of the
       window. A fix needs the router's fault cleared or the stage's repairs
       routed without it. The kept routes already carry overflow: each of
       the three incremental routes of ``6_2_grt_repair`` ended with
       congestion (GRT-0115) and left it to detailed routing, so the edits
       meet full edges when the demand is counted. The fault is a known one
       of the installed router (26Q2): its maintainers' change "grt: recover
       edge instead of failing on maze3D" (September 2026) keeps the edge's
       old route and goes on, and is later than the installed version.
     - ``eelec-5``
     - open
   * - H3
     - The placer ran before the incremental route opened, so a cell that
       it moved would have kept its old route.
     - minor
     - The placer moved no cell in ``b7``. It moves into the window with
       the fix of H2.
     - ``eelec-4``
     - open
   * - H4
     - The kept routes have run only on the ``b2`` stage in, built before
       the global route's current settings, and the stage has not run from
       an empty build folder. A stage in without a route on every net stops
       the stage.
     - minor
     - A build from an empty folder decides it. In ``release-1`` the
       stage ran from an empty folder on the routes of its own
       6_2_grt_repair: every net had a route to keep, 4 partition pins were
       buffered and the slew violators went from 8 to 0.
     - ``release-1``
     - passed for the stage; the rest of the run open
   * - H5
     - ``scripts/view_min_ratio.tcl`` divides by its own latest arrival,
       about 4% above the view's arc, and runs at FF only. At SS it reads
       0.830 to 0.867, under the 0.84 derate on 68 outputs; against the
       view's own arcs the lowest ratio is 0.861 at SS, 0.874 at TT and 0.877
       at FF, so the derate holds at every corner. The eight scan outputs
       are left untimed.
     - minor
     - The derate stays at 0.84. The script divides by the view's arc at
       the measured load and runs every corner: 0.861 at SS, 0.874 at TT
       and 0.877 at FF. The scan outputs are timed in ``shift`` only and
       stay outside the measurement.
     - ``viewmin-2``
     - passed
   * - H6
     - The partitions' pins are aligned at SS only, and at FF partition
       0's latest register comes 18.6 ps after partition 3's, so the skew
       through the hierarchy keeps 2.4 ps at SS and 4.5 ps at FF. Flat
       timing at TT, outside the own checks, read 93.7 ps of skew and
       +8.4 ps of hold in ``func``. The engine's SS and FF sessions warn
       of 28 arcs (STA-1111) of the RVT FF library's XOR, XNOR and half
       adder cells, which the sessions of one corner do not read.
     - minor
     - Aligning each partition's latest register at both corners is left
       for a later build.
     - ``own-14``
     - passed, margins thin
   * - I1
     - The clock stage's hold step runs after the threshold-voltage ECO's
       hold step, which repairs every path under the margin with slower
       data cells, so it only acts where that step fails. In
       ``release-1`` the five moves took hold at FF from +3.85 to +0.69 ps
       (30 endpoints under 5 ps against 7), the ECO's hold step slowed 29
       data cells (6 without the moves), and the clock stage kept all five.
     - moderate
     - Running the clock cells' hold check ahead of the ECO's hold step,
       or counting the data cells that it slows for them, is left for the
       next engine build. Hold passes at every corner in ``release-1``.
     - ``release-1``
     - open
   * - I2
     - The setup guard compares the other endpoints' summed shortfall
       from the margin, not each endpoint, so a move may push a passing
       endpoint under zero if another one gains as much; the script's and
       the rules' comments describe a per-endpoint guard. With the moves,
       3,598 endpoints lost setup at SS, by up to 22.8 ps, every one of
       them keeping more than 12 ps.
     - moderate
     - The rules' comment in ``flow/dice_engine/engine.mk`` now states the
       sum. The per-endpoint guard and the script's header are left for the
       next change of the stage.
     - ``release-1``
     - open
   * - I3
     - The arrival range that bounds a move's sinks is read over every
       clock pin of ``core_clk``, the partitions' pins included (380.3 ps),
       and its upper end is the accumulator's late registers (796.4 ps), so
       it bounds no skew.
     - moderate
     - The range should come from the skew script's own sinks and the
       100 ps limit. In ``release-1`` no moved sink reached either end at
       SS, TT or FF.
     - ``release-1``
     - open
   * - I4
     - Hold is read at FF only. The moves set the new worst hold at TT
       (+11.16 to +10.01 ps, ``u_ingress.config_tail[0]``).
     - minor
     - The sign-off passes hold at TT with +10.0 ps.
     - ``release-1``
     - passed
   * - I5
     - Setup in ``shift`` is reported, not guarded, and the 20 ps margin
       that the ECO keeps on the input ports' shift paths is not kept.
       ``bist`` times as ``func``.
     - minor
     - Shift setup rose from +25.8 to +26.7 ps in ``release-1``.
     - ``release-1``
     - passed
   * - I6
     - The port budgets count from a reference register picked when the
       constraints are read, so they move once the clock cells move: the
       517 outputs with a ``core_clk`` budget lost 0.97 ps of setup and
       2.75 ps of hold at SS.
     - minor
     - Within the sign-off's port budget checks, which pass.
     - ``release-1``
     - passed
   * - I7
     - The hold step's floor is the worst hold of the whole design without
       the moves, where it is under the margin, not each path's.
     - minor
     - Not reached in ``release-1`` (floor 5.0 ps).
     - ``release-1``
     - open
   * - I8
     - The hold step may put back a cell that both the launching and the
       capturing clock pass, which gains no hold, and nothing times setup
       again after a put-back.
     - minor
     - Not reached in ``release-1`` (nothing put back).
     - ``release-1``
     - open
   * - I9
     - The threshold-voltage stages' rules name the partition's SS view
       only, so the FF stages do not run again when only the FF view
       changes. The new prerequisite of ``6_5_vt_hold`` puts the engine's
       last stages of every older build folder out of date.
     - minor
     - Older folders are rebuilt only by ``make`` with their build folder
       named.
     - ``flow/dice_engine/engine.mk``
     - open
   * - I10
     - Outside the stage: the release engine's own sinks spread 141.9 ps
       at SS against 100 ps (77.6 ps on ``b8``), from twelve accumulator
       registers behind clock gate ``_72547_``. Two clock nets on their
       path are routed longer than on ``b8``.
     - serious
     - The own skew and flat timing checks fail at SS in ``release-1``
       (100.0 ps at FF). A routing ECO on the two nets (``release-2``)
       brought the spread to 70.2 ps at SS and 44.4 ps at FF, but its
       detailed route stopped on a scan enable pin without access, lost
       the routed wires and ended a full route at 26 violations, so it is
       not part of the flow.
     - ``release-1``, ``release-2``
     - open
