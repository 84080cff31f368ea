run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,working tree,dice_gather,synthesis,,,,,,4170,31254,first full synthesis; enable muxes on every enabled register
synth-1,working tree,dice_engine,synthesis,,,,,,10143,72501,first full synthesis; over the size ceiling of 54000 logic cells
synth-2,28405b6,dice_gather,synthesis,,,,,,3821,27642,clock gates inferred from register enables (86 gates)
synth-2,28405b6,dice_engine,synthesis,,,,,,8007,47925,clock gates inferred from register enables
place-1,28405b6,dice_gather,detailed placement,20.2,0.0,not run,not run,not run,7049,29841,SS func with ideal clocks; die 135.11 x 97.20 um; 56% utilization after placement
eplace-1,working tree,dice_engine,detailed placement,-383.3,-44687.2,not run,not run,not run,84712,61045,SS func with ideal clocks; op stage compare mapped as a 29-cell ripple chain
place-2,400a1e2,dice_gather,detailed placement,4.0,0.0,not run,not run,not run,7042,,SS func with ideal clocks; ABC mapped against 600 ps
eplace-2,400a1e2,dice_engine,detailed placement,-351.1,-44232.2,not run,not run,not run,84724,61109,SS func with ideal clocks; die 280.21 x 386.10 um; the ripple chain remains
ir-1,1cb80e6..6a34303,both,grid-only IR,,,,,,,,uniform 0.5 activity estimate; partition 2.13% and engine 2.07% of VDD against shares of 0.6% and 1.8%
synth-3,9f4ac39,dice_gather,synthesis,,,,,,4005,30152,delay-oriented ABC script without area rewriting
synth-3,9f4ac39,dice_engine,synthesis,,,,,,8084,47999,delay-oriented ABC script; op stage no longer a ripple chain
place-3,9f4ac39,dice_gather,detailed placement,4.7,0.0,not run,not run,not run,7210,,SS func with ideal clocks; 52.5% starting utilization
eplace-3,9f4ac39,dice_engine,detailed placement,-24.0,-291.9,not run,not run,not run,84731,51462,SS func with ideal clocks; 20 failing endpoints on long hash and BIST wires
eplace-4,6e03db9,dice_engine,detailed placement,-32.5,-424.9,not run,not run,not run,84728,,early partition views; TCK flops off the core chains
ects-1,6e03db9,dice_engine,clock tree,-77.2,-4614.2,-111.4,not converged,not run,87726,,global routing stopped after 50 rounds of overflow repair
route-1,6e03db9,dice_gather,routed and ECO,-0.2,0.0,8.7,0,0,7958,37174,flow's own figures at SS setup and FF hold after extraction
signoff-1,6e03db9,dice_gather,sign-off,5.1,,8.7,0,0,7958,37174,SIGNOFF FAIL: open slack (shift -1297.6 ps setup and -55.9 ps hold) electrical (slew) and ir (2.65%); func and bist closed
signoff-2,0531410,dice_engine,sign-off,,,,,,,,SIGNOFF FAIL: only source checks can run; no final database (global routing does not converge)
own-1,155b0ff,dice_gather,own checks,,,,,,,,scan shift skew utilization outline SLVT and BIST through the TAP pass; fault tests fail as they must
eplace-5,54a8079,dice_engine,detailed placement,-1.4,-5.7,not run,1289 (placed; 3 rounds),not run,84755,,PLACE_DENSITY 0.45 at the engine; overflow left in the south test channel
ects-2,bbc6b1b,dice_engine,clock tree,-43.1,-1610.5,-92.0,not converged (stopped at round 15),not run,,,clock tree on eplace-5; global routing still repairing overflow when stopped
pdn-1,4b5c616,dice_gather,grid trials,,,,,,,,uniform 0.5 activity estimate on the placed partition; worst drop in the bands 12.8 mV with the signoff-1 grid and 2.5 mV with M6 pairs at the band edges and 0.216 um M5 every 2.7 um on two-cut via stacks (v13)
eplace-6,4932dc3,dice_engine,detailed placement,-26.9,-124.0,not run,770 (placed; 3 rounds); 0 after 50 rounds,not run,84698,,soft blockages over the channels between partitions; TAP and BIST region removed
ects-3,9de28b8,dice_engine,clock tree,-100.2,-1722.0,1.4,not run,not run,86306,,tree built without the partitions and balanced to them; chains stitched again in tree order; 9994 hold buffers against 23171
signoff-3,0d1de18,dice_gather,sign-off,-40.3,,1.7,0,0,5011,,SIGNOFF OPEN: func setup -40.3 ps (no ECO stage) shift setup -25.7 ps; ir 0.714% VDD 0.678% VSS; slew 240 pins at SS and scan_out port buffers; 26 checks passed
egrt-1,9f13af7,dice_engine,global route,-83.4,-1311.8,10.0,26 (15 rounds; left to detailed routing),not run,,,global route and repair on ects-3; shift setup +36.9 ps
signoff-4,0d1de18,dice_gather,sign-off,-2.6,,8.3,0,0,5019,,SIGNOFF OPEN: func setup -2.6 ps on 1 endpoint and shift -2.2 ps on 14 after the ECO stage; ir 0.713% VDD 0.670% VSS; slew 187 pins at SS and scan_out port buffers
eco2-1,working tree on d82f615,dice_gather,second ECO (trial),-276.0,,29.9,allowed (15 rounds),0,,,not taken: electrical round cut slew violators 219 to 12 at the stage; incremental route overflow on the top edge became detours on tbl_data inputs; flow final report SS -276.0 ps (signoff-4 database: -6.1)
eroute-1,d82f615,dice_engine,detailed route,-66.7,,-5.1,,43,,,20 iterations in 2 h 28 min at 8 threads; 19 shorts 18 spacing 6 EOL on M4-M6; final taken from this stage without ECO (flow final report SS setup and FF hold)
signoff-5,5ac911e,dice_engine,sign-off,-66.7,,-5.1,,43,11649,,SIGNOFF FAIL: 18 passed; failed crossings macros clocks constrained; open routing ir (2.09%/2.13%) drc lvs slack electrical levels
own-2,5ac911e,both,own checks,-130.7,,-7.5,,,,,flat timing fails (SS setup -130.7 ps func; -161.2 shift; FF hold -7.5; skew 165.7 ps through the hierarchy); scan shift and BIST pass on final netlists; partition skew 95.8 ps at SS
signoff-6,56500c6,dice_engine,sign-off,-66.7,,-5.1,,43,11649,,SIGNOFF FAIL: 19 passed; failed crossings (synthesis names matched nothing); constrained passes with the views' scan arcs; partitions' scan_out -8.84 ns in func and bist against the 9 ns scan budget
signoff-7,e722a44,dice_engine,sign-off,-66.7,,-5.1,,43,11649,,SIGNOFF OPEN: 20 passed; open macros routing ir drc lvs slack clocks electrical levels (same database as signoff-5)
route-2,64c789a,dice_gather,routed and ECO from an empty build folder,-6.6,,6.9,0,0,7965,37296,flow's own figures at SS setup and FF hold; 3 h 1 min at 6 threads from synthesis to views; ports buffered in placement; ECO placed every cell again (DPL-0033) and rerouted 4471 nets in 1 h 4 min
ects-4,108f353 (trial),dice_engine,clock tree (trial),-93.7,-1765.4,3.4,,,,,trial on the partition's clock-tree views; 138 failing endpoints: 15 from describe_size through the page split (-96.3) led to the registered entries-left RTL change
eplace-7,e6fb377,dice_engine,detailed placement,-8.8,-38.8,not run,not run,not run,84717,,SS func with ideal clocks after the entries-left registers; views of the routed partition before its ECO; 78 ports buffered after stitching
ects-5,e6fb377,dice_engine,clock tree,1.3,0.0,5.1,,,86758,,SRAM clocks from twins of their leaf buffers; partitions' scan_en on a branch of their own
signoff-8,64c789a,dice_gather,sign-off,-3.7,,6.9,0,0,5093,37296,SIGNOFF OPEN: 26 passed; open ir (0.695%/0.654%) slack (-3.7 ps func and bist on 2 endpoints; shift passes) electrical (97 slew pins at SS; port buffers pass); database of route-2
egrt-2,7694994,dice_engine,global route,-1.8,-4.1,9.9,4 (first route; left to detailed routing),not run,86887,,views of the routed partition before its ECO; 8 clock NDRs dropped by the router against congestion
own-3,64c789a,dice_gather,own checks (partition only),,,,,,,,on the signoff-8 database with the scripts run directly: scan shift through 8 chains passes; utilization 55.2% and outline pass; skew 80.4 ps at SS fails by 0.4 ps; 53.6 ps at FF passes
eroute-2,7694994,dice_engine,detailed route,,,,,8,,,"12 iterations at 12 threads in 2 h 8 min (rerun from egrt-2 after the first run ended with the session; the same counts: 26409, 4126, 2506, then 88, 19, 17, 17 and 8 from the eighth iteration on; peak 28 GB); 8 left (drt_violations.rpt): 2 metal spacing on M4 where one hash way's code_rdata[0] passes the next way's SRAM (x 108.8 and 130.5 um, y 193.1 um), 6 on M2, M4 and M5 where core_clk and scan_in[23] run against partition 0's east edge at the die's south edge (135.1, 0.2 um); eroute-1 left 43"
vt-1,working tree on 60a3b88 (script as committed in ef314a2),dice_gather,"Vt ECO trial on 6_4_eco (setup at SS alone, hold at FF alone)",5.5,0.0,6.9,,,,,"flow/scripts/eco_vt.tcl on the signoff-8 ECO database: -3.7 ps (TNS -4.5) before, the same figure that sign-off read; 17 cells on the 2 paths under the 3 ps margin one flavour faster, no net routed again; FF hold 6.9 ps in func and shift before and after, no swap undone. A session with SS and FF loaded read the same database at -6.6 ps (resp_ready into pending[4]), which is why each step loads one corner"
eco2-2,60a3b88,dice_gather,"second ECO (trial, scratch build folder)",3.8,0.0,8.8,allowed (15 rounds),0,,,"not taken: from the signoff-8 ECO database at 3 threads in 1 h 48 min; slew sizing (44 steps, up to BUFx24) and 2 split nets left 21 slew pins (97 before); 148 cells changed, 1900 nets dropped, but the detailed route worked on every net again (0 violations); func setup +3.8 ps at SS, hold +8.8 ps at FF, shift setup -36.9 ps on 275 endpoints (scan_en into u_march SE pins; +3.3 ps on the same endpoint before), each read with one corner loaded"
evt-1,ef314a2,dice_engine,"Vt ECO on the detailed route, two steps (setup at SS, hold undo at FF)",3.2,0.0,-11.6,,8,,,"from eroute-2 (-33.4 ps, TNS -136.4 at SS alone): 158 cells one flavour faster on 20 paths under 3 ps; at FF alone hold -11.6 ps before and after (u_egress.page_data[1017] to page_data[767]/SI, 83 ps of clock skew between the two), 2 swaps undone, which left setup -1.1 ps; final database, GDS and sign-off signoff-10 (stopped) made from it"
signoff-10,ef314a2,dice_engine,sign-off (stopped after 20 min),-1.1,,-11.6,,,,,"database of evt-1; stopped when evt-2 superseded it, with no verdict; seen before the stop: slack open (setup -1.1 ps at SS on 1 endpoint, u_hash.compare_value[0] to stash_code[8]; hold -11.6 ps at FF on 5 and -2.8 ps at TT on 2), electrical open (121 slew pins at SS, worst 2.586 ns on the test_mode net); crossings, equiv, power, grid, parasitics and corners pass; lvs and macros pass with nothing under their pending rows; clocks, drc, ir, routing and levels had not reported"
vt-2,caa8b61,dice_gather,"Vt ECO, three steps, in a scratch build folder",5.5,0.0,6.9,,,,,"the three-step script on the same 6_4_eco database gives the same 17 swaps as the two-step one (compared line by line), 0 cells slower, shift setup +3.3 ps; the final partition of signoff-9 and signoff-11 therefore stands for commit caa8b61"
evt-2,caa8b61,dice_engine,"Vt ECO on the detailed route, three steps",3.2,0.0,2.2,,8,,,"from eroute-2: 158 cells faster (setup +3.2 ps at SS alone); at FF alone 18 launching registers and gates and 2 capturing registers one flavour slower (hold -11.6 to +2.2 ps), none undone; shift setup +51.2 ps; the refactored script of caa8b61 gives the same four swap lists; 6 min at 8 threads against about 2 h for a rerouting ECO"
signoff-9,ef314a2,dice_gather,sign-off,3.3,,6.9,0,0,,37296,"SIGNOFF FAIL only because nothing failed under the pending row for slack: every slack item passes in func, shift and bist at SS, TT and FF (setup +5.5 ps in func and bist and +3.3 ps in shift at SS, hold +6.9 ps at FF); open ir and electrical as in signoff-8; database of vt-1 (final stage 6_6_vt)"
signoff-11,caa8b61,dice_gather,sign-off,3.3,,6.9,0,0,5093,37296,"SIGNOFF OPEN: 27 passed; open ir (0.695%/0.654%, 51.0 mW) and electrical (97 slew pins at SS, worst 377 ps) only; slack passes in every mode and corner (setup +5.5 ps func and bist, +3.3 ps shift at SS; hold +6.9 ps at FF); the same database as signoff-9, with the stale pending row for slack removed"
signoff-12,caa8b61,dice_engine,sign-off,3.2,,2.2,,1011,12123,70906,"SIGNOFF FAIL only because nothing failed under the pending row for slack: every slack item passes in func, shift and bist at SS, TT and FF (setup +3.2 ps at SS, hold +2.2 ps at FF, +5.4 ps at TT); 22 passed (lvs, macros, constrained, sdc, exceptions, crossings, equiv, power, gatesim among them); open routing (6 spacing), ir (2.05%/2.12% at 268.6 mW), drc (M4.W.3, 1011 markers near (97, 351) um), clocks (port skew 93.0 ps at SS on 30 port registers, clock slew 135 ps at TT on 28 pins), electrical (121 slew pins at SS, worst 2.59 ns on the test_mode tree), levels; database of evt-2 with the partition of signoff-11; 52 min at 8 jobs"
own-4,caa8b61,both,own checks (make own-checks),-54.6,,-2.8,,,,,"on the final databases of signoff-11 and signoff-12: scan shift passes at both levels (8 chains; 38 chains on the engine with the partitions' final netlists, 17 min), BIST through the TAP done after 25,248 cycles with a clear fail map, utilization (partition 63.0%, engine 80.4%), starting utilization 55.2% and outline 1.390:1 pass; SLVT share 0.98% (partition) and 1.33% (engine) of cells on the final databases, scripts/slvt_share.tcl run directly, passes; partition skew 80.4 ps at SS fails by 0.4 ps (53.6 ps at FF passes); engine sink spread 413.8 ps at SS and 265.6 ps at FF fails; flat timing fails: SS func and bist setup -54.6 ps on 59 endpoints, all on crossings from the engine into the partitions, SS shift -12.5 ps on 1 (scan_in[28] into partition 2's scan_in[6], where a hold buffer takes 727 ps, ending at g_bank[6].u_bank.table_data[31]/SI), FF hold -2.8 ps on 6, skew 172.9 ps at SS and 137.8 ps at FF through the hierarchy, 83.5 ps inside partition 2 at SS"
signoff-13,caa8b61,dice_engine,sign-off,3.2,,2.2,,1011,12123,70906,"SIGNOFF OPEN: 23 passed; open routing, ir, drc, clocks, electrical and levels, each under its pending row with the figures of signoff-12, which this run repeats on the same database; slack, lvs and macros pass; 47 min at 12 jobs"
synth-4,6f7ea5f,dice_engine,synthesis (flat and units kept),,,,,,8104,48050,"48,037 cells and 17,610 flip-flops without the 13 macro and partition instances, netlist identical to signoff-13's; units kept: 48,466 cells and 17,704 flip-flops (ingress 13,345/5,513, expr 5,592/401, hash 11,836/4,331, remap 2,890/849, egress 12,566/5,701, mbist 262/51, tap 369/112, spine stages 1,597/742); partition port logic: req_valid and resp_ready reach 9 registers each through up to 6 cells, 249.0 and 255.7 ps from the pin on the signoff-11 database (+26.4 and +13.2 ps at SS)"
synth-4,6f7ea5f,dice_gather,synthesis,,,,,,4005,30152,"as synth-3: 30,144 cells without the 8 banks, 4,612 flip-flops, 86 clock gates"
eintegration-1,caa8b61,dice_engine,"insertion delay and M6 bands (STA one corner a session, GDS)",,,,,,,,"on the final database of evt-2 with its extracted wires, func constraints, 5% OCV, propagated clocks: core_clk mean at the engine's 17,498 flip-flops 588.3 / 441.9 / 360.6 ps at SS / TT / FF (range 451.3-702.8 at SS), at the partitions' clock pins 246.6-329.0 ps at SS, at partition registers (pin plus the view's tree path) 487.5-653.3 ps at SS, at the 9 engine SRAMs 524.6-636.2 ps at SS; tck mean 405.4 / 306.8 / 251.5 ps; the six fabric bands are free of M6 across the die with 0.1 um to spare at each edge and hold 1,011 M6 tracks (168 or 169 each); the means agree with signoff-13"
ir-2,caa8b61,dice_engine,IR entry analysis (scripts/ir_map/ir_entry.py on the command's IR folder of signoff-13),,,,,,,,"the command feeds each partition's 72.84 mA a rail at the midpoints of its 18 M6 pin shapes, tied to one node; the layout lands 882 via arrays a rail and partition; of the 14.4 mV at partition 1: 6.1-7.8 mV bumps to the column over M9/M8, 1.2-2.9 mV down V7/M7/V6, 4.8-6.7 mV on M6 into the node; no grid change justified by the layout"
ir-3,caa8b61,dice_engine,own IR check (scripts/ir_map/engine_ir.tcl) on the database of signoff-12,,,,,,,,"partition current at its 1,008 pin vias a rail as in its own run: VDD 2.233% (15.63 mV, partition 1's south-east corner 275.0, 2.0 um), VSS 1.347%; even over the 882 landings: 1.807% / 1.125%; at the 18 midpoints it reproduces the command to 1 uV (2.052% / 2.123%); fault case fails on 4 bad inputs"
drc-1,caa8b61,dice_engine,drc diagnosis (three trials of --only drc on copies),,,,,,,,"all 1,011 M4.W.3 markers are edges of the partition's bank-grid M4 landing pads inside the empty fakeram7_256x32 cells; the SRAM's LEF under [[macro]] and its master in the engine database leave the same 1,011 (5,361 s at -j 2); the partition's own run judges the pads with the SRAM pins and passes"
eclock-1,caa8b61,dice_engine,clock tree analysis and trial from 5_place,,,,,,,,"the 30 early port registers sit on leaf nets shared with long-wire buffers, which balance_clock_leaves skips (config_program at 535 ps against 617-643 ps at SS); the TT slew of 135 ps comes from a leaf buffer 25 um from its flops; trial with split and centred leaves: earliest engine flop 559.7 -> 634.0 ps, estimated rdata_q slew 49.1 -> 27.4 ps at placement parasitics"
eviews-1,caa8b61,dice_engine,engine hand-off views (make engine-views on a copy),,,,,,,,"LEF, Liberty at SS/TT/FF one corner a session, netlist, SPEF, SDC per mode in about 4 min; SS view against the engine on the ten worst ports: inputs -8.4 to +27.8 ps, outputs +39.8 to +41.8 ps optimistic, because write_timing_model carries no derate; the FF view's maximum insertion delay leaves out the partitions' own tree"
place-4,fbb5c7b,dice_gather,"detailed placement (closure build, scratch build folder)",4.7,0.0,,,,7362,,"M5 straps every 1.8 um, inputs' minimum delay 30 ps, repair_design with 20% slew margin and 60 um longest wire; the placer lifts the density target to 0.66 as before (GPL-0302), so the same placement for 0.60 and 0.65"
cts-4,fbb5c7b,dice_gather,clock tree,-1.4,-2.3,2.0,,,7949,,"flow figures of the two-corner session; shift -1.2 ps, hold 10.0 ps after repair; a first run that timed test_mode free in shift (shift WNS -5,633 ps after the enable tree) was stopped and the script changed to free it for the slew repair alone"
grt-3,fbb5c7b,dice_gather,global route (stopped by GRT-0116),,,,112 after 50 rounds,,,,"not taken: 45 on M5, 40 on M4, 13 on M3; 85 of the overflowed tiles within 30 x 25 um at the partition's centre above the middle banks (x 70-100, y 30-55 um), where the static drop also peaks"
grt-4,14f1a6f,dice_gather,"global route, 15 rounds, overflow left to detailed routing",-51.2,-111.0,3.1,153 (left to detailed routing),,,,"flow figures after repair, two-corner session (-146.5 ps and -32.9 ps before repair; shift +0.8 ps, hold +9.8 ps after its repair); detailed route running at the stop (13,843 violations at 80% of the first iteration)"
eplace-8,fbb5c7b,dice_engine,"detailed placement (closure build, views of the signoff-8 partition rewritten with 80 ps pin slew limits)",-12.9,-30.0,,,,85195,,"1.08 um gap between the stacked hash code macros, south pins 1 um clear of the partitions; repair_design with 20% slew margin and 60 um longest wire inserted 7,746 buffers on 2,835 nets (2,001 slew and 2,450 long-wire violations found)"
ects-6,fbb5c7b,dice_engine,"clock tree (trial on the old partition views, without the leaf-net tidying)",1.3,0.0,4.8,,,,,"test_mode freed for the shift-tree slew repair: 198 slew and 16 fanout violations repaired with 2,626 buffers; shift +0.2 ps, hold +10.0 ps after repair"
egrt-3,fbb5c7b,dice_engine,global route (trial),-19.2,-70.6,6.5,6 (15 rounds; left to detailed routing),,87692,,"shift +21.5 ps after repair; 9 slew violations left after the last repair; not routed further, because the final engine build takes the rebuilt partition's views and the leaf-net tidying; about 3.5 h of wall time at 6 threads beside the partition's run"
ects-7,14f1a6f,dice_engine,"clock tree (trial on the old partition views, with the leaf-net tidying)",1.9,0.0,6.1,,,,,"3 shared leaf nets split, 243 leaf buffers moved to the centre of their flops; shift +0.2 ps, hold +10.0 ps after repair; flow figures of the two-corner session; its global route was running at the stop"
crossing-1,caa8b61,both,"view-based against flat timing on the crossings (scripts/crossing_table.tcl, SS and FF, func)",-54.6,,,,,,,"databases of signoff-11 and signoff-13: engine-into-partition setup reads up to 166 ps better in the view, 47 crossings fail only flat; worst (tbl_data[134] of partition 0) 127.9 ps apart: 104.6 ps slew at the pin (741 ps against the view's 14 ps), 11.9 ps data-path and 13.4 ps clock-path derate that write_timing_model leaves out, -6.0 ps clock slew, 4.1 ps rest; per-pin derate margins +8.4 to +29.6 ps setup at SS leave 42 failing only flat, all with a pin slew over 80 ps"
ir-4,a013774,dice_engine,grid trials for the VDD corner drop (engine_ir.tcl on copies of the signoff-12 database),,,,,,,,"seven trials ir-4a to ir-4g; best (ir-4g, odb edits after pdngen): VSS M8 straps near the south and north edges every second one to VDD, a VDD M8 strap along the south edge, five VSS M9 straps at each side edge to VDD within 90 um of the south and north edges, outer VDD M9 straps widened to the die edge: VDD 2.233% -> 1.752%, VSS 1.347% -> 1.743%; check_power_grid clean, every bump on four straps; not in the flow, DRC of the new shapes not run"
place-5,2e2b5fb,dice_gather,"detailed placement (closure build from synthesis, scratch build folder)",4.7,0.0,,,,7362,,"same flow settings as place-4 but the inputs' minimum delay back at 0; the same placement figures, since placement does not time hold"
cts-5,2e2b5fb,dice_gather,clock tree,0.5,0.0,2.0,,,8025,,"flow figures of the two-corner session; 71.1 ps setup and 50.8 ps hold before repair; shift -1.2 ps, hold 10.0 ps after repair; 76 um2 more than cts-4 in hold buffers behind the inputs, whose minimum delay is 0 again"
grt-5,2e2b5fb,dice_gather,"global route, 15 rounds, overflow left to detailed routing",-32.2,-244.5,2.6,184 (left to detailed routing),,8256,,"flow figures after repair, two-corner session (-188.3 ps and -39.6 ps before repair; shift -14.8 ps, hold 3.2 ps after its repair); worst path u_window.return_row[9] into head_ready through four long-wire buffers; detailed route started on it"
eclock-2,6096a1c,dice_engine,"clock tree trial from eplace-8 (balance target at the 99th percentile, partitions aligned by the middle of the view's clock tree paths)",1.0,0.0,4.4,,,87267,,"estimated spread through the hierarchy at SS 139.4 -> 86.7 ps at placement parasitics (engine flops 620.2-678.8 -> 670.6-704.1 ps, partition pins 298.7-327.3 -> 395.8-398.2 ps); 3,056 balance delay buffers against 1,232; not routed"
ir-5,6c8f963,dice_engine,"grid ECO stage 6_6_grid on a copy of the signoff-12 database, then the final database, GDS and signoff run --only drc,ir",,,,,,,,"own IR check 2.233% -> 1.752% VDD and 1.347% -> 1.743% VSS (as trial ir-4g); the command's ir 2.05% -> 1.944% VDD and 2.12% -> 2.295% VSS at its partition injection columns; check_power_grid connected"
egrt-4,14f1a6f,dice_engine,"global route of ects-7 (old partition views, 15 rounds, overflow left to detailed routing)",-67.6,-167.9,6.4,8 (left to detailed routing),,,,"flow figures after repair, two-corner session (-103.6 ps and -77.0 ps before repair; shift +6.8 ps, hold +10.0 ps after its repair); worst paths are the enables of two of the ingress's large clock gates (_72609_, _72604_), whose clock pins arrive at 368 ps against 663 ps at the launching flop, through 14 cells from next_table_left; not routed further, since the engine build on the rebuilt partition's views (b2, with eclock-2's tree settings) replaces it"
eviews-2,working tree on a65e830,dice_engine,"engine hand-off views (make engine-views on links to the signoff-13 databases, scratch build folder)",,,,,,108083,,"derate margins added to 2,239 setup and hold values of 560 inputs (SS +11.4 to +61.3 ps setup, +15.7 to +43.9 ps hold; FF +7.1 to +32.5 and +10.0 to +32.6 ps); core_clk clock tree paths from every register and macro clock pin and each partition pin plus its view's own paths (FF max 182.0 -> 397.6 ps rise, now above the 270.7 ps min); area the outline with its semicolon; VDD and VSS as pg_pin groups; each view read back by OpenSTA; engine-views-fault: 0 cases not caught, with a new case of a partition view without clock tree paths; the view against the engine inside a top not compared again"
eclock-3,working tree on 7e0eb2f,dice_engine,"clock tree trials from the b2 placement for the large clock gates' enables (scratch build folders)",-0.1,-0.1,6.1,,,,,"not taken: (a) 25 gates over 128 loads split into 53 clones by position: worst enable -340.6 -> -610.3 ps before repair at the tree stage, since the enable net reached four gates unbuffered and the clones' clock pins came no later; (b) the gates balanced again after the register tree's delay: gate _72604_ clocked 465.8 -> 491.5 ps against its flops at about 692 ps, worst enable -344.0 ps before repair, engine flops 685.4-720.1 ps with 2,258 balance buffers against 3,056; the gated branches keep three leaf delay buffers because the gate's latest flop already meets the target. Registering or retiming the enable, or a gate placed at its flops with its subtree built first, remains"
route-3,2e2b5fb,dice_gather,"detailed route of grt-5 (closure build)",,,,0,0,,,"184 overflowed global tiles resolved: 22,411 violations after the first iteration, 0 after 27 iterations (16:55 to 18:42 at 6 threads)"
eco-3,2e2b5fb,dice_gather,"sizing ECO with reroute",-10.0,,10.0,,0,,,"-68.4 ps setup and -2.6 ps hold on the detailed route before repair; 423 cells changed and 7,187 nets routed again to 0 violations (shift +2.5 ps); figure before routing"
vt-3,6c8f963,dice_gather,"threshold-voltage ECO and final database",-23.6,-111.4,9.6,,,,39129,"sessions of one corner: SS setup -23.6 ps before and after 29 swaps (9 paths under 3 ps, none improved past the worst), FF hold 9.6 ps; the final stage's two-corner session reads -54.0 ps and the sign-off -12.3 ps on the same resp_ready path, whose input budget each session counts from the reference register that it picks (not compared); views with derate margins 0 to 28.2 ps (SS), 19.9 ps (TT), 17.2 ps (FF)"
own-5,6c8f963,dice_gather,"own clock skew script on the final partition (scripts/clock_skew.tcl)",,,,,,,,"SS 87.8 ps over 4,620 sinks against 80 (earliest bank 2's SRAM clock, latest u_window.return_half[62]); FF 58.5 ps passes"
signoff-14,6c8f963,dice_gather,sign-off of the closure build (runs place-5 to vt-3),-12.3,-43.4,9.6,0,0,5394,39129,"SIGNOFF OPEN: 27 passed; open slack (-12.3 ps setup at SS in func and bist on 5 endpoints, resp_ready into pending[4:0]; shift +9.0 ps) and electrical (18 slew pins at SS, worst 416 ps); ir passes at 0.568% VDD and 0.542% VSS (53.6 mW); a first run the same day failed only because the pending row for ir no longer held and the figures were not recorded"
eb2-1,c5a25a3,dice_engine,"engine build from synthesis on the signoff-14 partition's routed views (scratch build folder b2): synthesis, floorplan, placement and clock tree with eclock-2's settings",1.0,0.0,4.5,,,87257,,"engine synthesis identical in size to synth-4; placement 85,198 um2; clock tree: worst clock-gate enable -340.6 ps before repair, shift +7.9 ps and hold +10.0 ps after its repair (8,963 hold buffers), func +1.0 ps and hold +4.5 ps after repair; global route running at the stop (-130.1 ps and -106.3 ps before repair)"
ir-6,caa8b61,dice_engine,ir check again with the installed sign-off command (1.6d) on the signoff-13 database,,,,,,,,"OPEN: 2.0519% VDD and 2.1226% VSS, as before; its solver scripts and voltage and current tables are byte-identical to signoff-13's; each partition's 72.84 mA a rail still enters at the 18 midpoints of its M6 pin shapes; the tool: row stands"
drc-2,caa8b61,dice_engine,drc check again with the installed sign-off command (1.6d) on the signoff-13 database,,,,,,,,"OPEN: 3 of 4 items; the same 1,011 M4.W.3 markers in the same 219 of 1,092 windows (violations.txt byte-identical), every one a 0.096 um edge inside a fakeram7_256x32 bank outline of partitions 1 and 2; the tool: row stands"
egrt-5,working tree on 9919803,dice_engine,"global route of eb2-1 with clock non-default rules only on the trunks, then three timing rounds on the routed estimate (stage 6_2_grt_repair)",-4.1,-4.1,10.0,0,,87893,,"first route 5 min with no overflow (40 min and 12 tiles with the router taking 23 rules off one at a time); after the stage's repair -134.1 ps, rounds: -116.5, -16.7, -7.5 ps before repair; left: the ingress clock gate _72609_ enable; flow figures, two-corner session"
eroute-3,working tree on 3d71d55,dice_engine,detailed route of egrt-5 at 10 threads,,,,,0,,,"23,828 violations after the first iteration, 0 after the seventh, 51 min; 0 antenna violations; 904,299 um of wire; peak 26.7 GB; a first start was ended by the out-of-memory killer beside two partition ECO runs"
wire-1,3d71d55,dice_gather,"wire and clock ECO trial on the signoff-14 database (stage 6_7_wire, scratch build folder)",-13.0,-40.8,-42.1,,0,,,"not taken: flow sessions of one corner; slew violators 18 -> 0, own sink spread at SS 87.8 -> 73.9 ps (FF 63.0), resp_ready -23.6 -> -13.0 ps; hold -42.1 ps at FF from a clock leaf net rerouted with a 57 ps detour after a flip-flop on it was sized for slew"
own-6,77eb188,dice_engine,flat timing and skew on the b2 engine with the signoff-14 partition,-8.2,,-2.0,,,,,"FAIL: SS setup -8.2 ps (1 endpoint, _72609_/ENA), crossings +21.6 ps (-54.6 in own-4); shift -2.9 ps; FF hold -2.0 ps on 10 endpoints out of the partitions; skew through the hierarchy 132.6 ps SS and 103.5 ps FF (172.9 and 137.8), 85.7 ps inside each partition"
signoff-15,77eb188,dice_engine,first whole sign-off of the b2 engine with the signoff-14 partition,-8.2,,2.5,,1011 M4.W.3 (tool row),13234,,"SIGNOFF FAIL: routing and clocks pass (their stale pending rows failed), setup -8.2 ps on _72609_/ENA unlisted; slew 35 pins (121); IR void: no partition run in the build folder, partitions at 0 W (power 68.1 mW against 268.6)"
ir-7,77eb188,dice_engine,own engine IR check (make engine-ir-own) on the b2 engine with the command's IR setup of signoff-16,,,,,,,,"FAIL: VDD 1.835% (12.85 mV at partition 1's south-east corner, 275.0, 2.0 um), VSS 1.767% (pass) against 1.8%; partitions 214.5 mW fed at 1,278 via points each; the command reads 2.04% and 2.41%"
signoff-16,77eb188,dice_engine,whole sign-off of the b2 engine with the partition's run in the build folder,-8.2,,2.5,,1011 M4.W.3 (tool row),13234,,"SIGNOFF OPEN: 24 passed; open ir (tool row, 2.041%/2.412%), drc (tool row), slack (-8.2 ps on _72609_/ENA), electrical (35 pins), levels (partition signoff-14 open); routing and clocks pass; power 282.6 mW; 56 min at 6 jobs"
wire-2,5ed91f2+,dice_gather,"wire and clock ECO, second trial (stage 6_7_wire on the signoff-14 database, scratch build folder; flip-flops not sized, clock gates lifted, setup sizing)",-36.0,-152.5,1.0,,0,,,"not taken: read as sign-off reads it (SPEF before the constraints): setup -36.0 ps on pending[4] (-12.3 ps on signoff-14), the resp_ready repeater 18 ps slower; slew violators 0; hold +1.0 ps at FF; own sink spread 70.8 ps SS, 54.4 ps FF (pass)"
wire-3,371213f,dice_gather,"wire and clock ECO, third trial (stage 6_7_wire on the signoff-14 database; SPEF read ahead of the constraints; two delay cells per late leaf or gate)",4.0,0.0,-36.0,,0,,,"not taken: setup +4.0 ps at SS read as sign-off reads it, but hold -36.0 ps at SS and -19.1 ps at FF and an own sink spread of 118.6 ps at SS: two BUFx2 delay cells lifted a leaf by 93 ps once routed, not the 26 ps planned; slew 2 pins at SS"
eeco-1,c8983a4+,dice_engine,"ECO stage with a reroute on the b2 detailed route (slew buffers, hold delay cells out of the partitions, clock threshold voltages, hold repair; scratch build folder)",-23.6,,4.0,,558,,,"not taken: 104 cells changed, 1385 nets rerouted; the first route stopped on DRT-1231 (a kept scan enable net), the second left 558 violations that iterations 4 to 20 did not reduce; the clock threshold-voltage step became the in-place stage 6_4_clock"
wire-4,fc3c94a,dice_gather,"wire and clock ECO, fourth trial (late leaves and gates lifted by threshold voltage in place), in-place endpoint fix 6_8_inplace and second threshold-voltage round 6_9_vt; the final path",3.2,0.0,2.0,,0,,,"read as sign-off reads it: setup +3.2 ps at SS (pending[4]), hold +17.9 ps SS and +2.0 ps FF, slew 0 at SS and FF, own sink spread 70.4 ps SS and 56.0 ps FF on the wire stage; the wire stage alone read -25.6 ps on _53094_/ENA (the gate slow flavour has a longer setup time), which the endpoint fix took back"
signoff-17,fc3c94a,dice_gather,"sign-off of the wire-4 database (stages 6_7_wire, 6_8_inplace, 6_9_vt)",3.25,0.0,2.0,0,0,5406,39293,"SIGNOFF PASS: 29 passed; setup +3.25 ps at SS (resp_ready into pending[4]), shift +7.2 ps, hold +2.0 ps at FF, slew 0 pins (worst 282.5 ps), IR 0.567% VDD and 0.541% VSS (53.7 mW); 14 min at 7 jobs"
signoff-18,fc3c94a,dice_engine,"sign-off of the b2 engine with the in-place clock stage 6_4_clock and the signoff-17 partition",4.5,0.0,2.5,,1011 M4.W.3 (tool row),13234,81622,"SIGNOFF OPEN: 26 passed; open ir (tool row, 2.043%/2.414%), drc (tool row), electrical (35 slew pins); slack passes (setup +4.5 ps SS, shift +8.3 ps, hold +2.5 ps FF); levels pass; power 282.8 mW; 46 min at 8 jobs"
own-7,fc3c94a,both,"own checks on the databases of signoff-17 and signoff-18 (flat timing, skew, scan shift, BIST through the TAP)",-4.8,,1.2,,,,,"FAIL: flat setup +1.5 ps func and bist, -4.8 ps shift (scan_en into _72630_/SE), hold +1.2 ps at FF, crossings +27.1 ps; skew through the hierarchy 116.4 ps SS and 99.1 ps FF (partition 0's pin 23 ps late), 68.2 ps inside each partition; scan shift 8 and 38 chains and BIST pass"
own-8,fc3c94a+,dice_engine,"flat timing with the partitions' clock pins brought together by threshold voltage (scratch engine build)",4.5,,-0.4,,,,,"not taken: flat setup +4.5 ps SS (shift +3.8), skew through the hierarchy 95.4 ps SS and 93.8 ps FF (pass), hold -0.4 ps at FF on 2 crossings; the view reads a 450 ps table crossing into partition 0 at -6.5 ps, so sign-off would fail setup"
eslew-1,a16f925,dice_engine,"electrical ECO stage 6_4_slew on the in-place clock stage (TIEHI split into 8 tie cells, 5 slew buffers, no sizing), six route tries",,,,,,,,"not taken: no try wrote a database; DRT-1231 on u_egress.page_data[908]_reg/SE in tries 1 to 3 (free sites beside the new cells, rows filled before routing), on page_data[107]_reg/SE once its net was routed again, on u_hash.fetch_value[16]_reg/SI in the third pass after 363 nets on first-pass worker edges were routed again (1,612 then 111 violations); -no_pin_access crashed (DRT-0218, pin access index); the pins lie on router worker edges away from every changed cell"
eskew-1,working tree on a16f925,dice_engine,"partition clock pins within 5 ps by threshold voltage in the in-place clock stage, then the threshold-voltage ECO with a launch round and a 20 ps shift margin on port paths",3.6,0.0,2.5,,,,,"flow's one-corner sessions: partition 0's pin 20.9 ps earlier; gate rounds left -6.6 ps on g_gather[0].table_word[94]_reg into tbl_data[94] (14 repeaters already fast), the launch round took it to +3.6 ps; shift +8.3 -> +23.1 ps; 781 cells swapped; taken"
vcompare-1,working tree on a133854,dice_engine,"engine hand-off views of the signoff-18 database timed against flat timing at the ports (make view-compare)",,,,,,,,"func at SS, ten worst each way: view minus flat -17.1 ps on out_ready (view -15.6 ps, flat +1.5 ps) and -15.2 ps on in_valid; all inputs -27.6 to -3.4 ps, outputs -0.1 to +9.2 ps; hold at FF inputs +5.1 to +12.9 ps, outputs +11.5 to +19.1 ps (view optimistic); engine-views 4 min 27 s"
signoff-19,working tree on a16f925,dice_engine,"sign-off of the first eskew-1 build (partition clock pins within 5 ps, launch round, shift margin)",3.58,0.0,2.52,,1011 M4.W.3 (tool row),13234,81622,"SIGNOFF OPEN: 26 passed; open ir (tool row, 2.043%/2.414%), drc (tool row), electrical (35 slew pins); not taken, since flat timing then missed hold at FF by 0.4 ps"
signoff-20,e304556,dice_engine,"sign-off of the b2 engine with the partitions' clock pins within 6 ps, the launch round and the shift margin (eskew-1) and the signoff-17 partition",3.2,0.0,2.5,,1011 M4.W.3 (tool row),13234,81622,"SIGNOFF OPEN: 26 passed; open ir (tool row, 2.043%/2.414%), drc (tool row), electrical (35 slew pins); slack passes (setup +3.2 ps SS, shift +23.1 ps, hold +2.5 ps FF); clocks and levels pass; power 282.85 mW; about 45 min at 8 jobs"
own-9,e304556,both,"own checks on the databases of signoff-17 and signoff-20 (flat timing, skew, scan shift, BIST and its stuck-bit cases, layout, SLVT share, engine IR)",4.5,,0.2,,,,,"flat timing PASS: setup +4.5 ps func and bist, +13.6 ps shift at SS, hold +0.2 ps at FF, skew through the hierarchy 98.3 ps SS and 94.5 ps FF; skew script PASS (engine's own sinks 76.7 ps SS); scan 38 chains, BIST and 3 stuck-bit cases pass; SLVT 2.06% and 4.37%; engine IR own FAIL 1.835% VDD"
vcompare-2,e304556,dice_engine,"engine hand-off views of the signoff-20 database timed against flat timing at the ports (make view-compare)",,,,,,,,"func at SS: out_ready view -12.0 ps against flat +5.1 ps, in_valid +0.6 against +15.7 ps; ranges as vcompare-1 (inputs -27.6 to -3.4 ps, outputs -0.1 to +9.2 ps; hold at FF +5.1 to +19.1 ps optimistic)"
irwhatif-1,working tree on 645afe8,dice_engine,"engine own IR check with one layer at 1% of its sheet resistance (scratch copy of engine_ir.tcl), on the database of signoff-20",,,,,,,,VDD worst partition feed 1.835% as built; M9 and V8 at 1%: 0.268%; M9: 0.315%; M8 and V7: 0.477%; M7 and V6: 0.425%; V8: 1.545%; V7 and V6: 1.660%; M9 takes most of the drop
irjoin-1,working tree on 645afe8,dice_engine,"grid ECO with the handed M9 pieces joined to their VDD neighbours (4 um), on 6_5_vt of b2, own IR check",,,,,,,,"20 pieces joined; own IR VDD 1.725% (was 1.835%), VSS 1.767% (unchanged); both PASS against 1.8%"
eelec-1,c6b5303 without its partition pin step,dice_engine,"engine build b3: b2 up to 6_2_grt_repair, then the electrical stage 6_2_electrical (tie split, repair_design at a 25% slew margin with test_mode and scan_en live, two timing rounds), route, clock, VT and grid stages at 12 threads",-7.2,-10.0,10.0,,0,,,"global route after the stage -7.2 ps, hold +10.0 ps; detailed route 0 violations in 39 min 32 s; VT ECO 558 swaps, setup +3.1 ps SS, hold +2.6 ps FF; slew pins 35 to 2 in signoff-21; skew 102.1 ps (the accumulator's clock gate net 12.5 fF for 6.4)"
signoff-21,c6b5303 (b3),dice_engine,"sign-off of the b3 engine (eelec-1) on the signoff-17 partition, 8 jobs, from a copy of the tree",3.1,0.0,2.6,,1011 M4.W.3 (tool row),13339,83007,"SIGNOFF OPEN: 25 passed; open ir (tool row, 2.031%/2.414%), drc (tool row), electrical (2 slew pins, tbl_data[190] 85.6 ps and tbl_data[206] 82.3 ps against 80 ps); power 283.03 mW"
own-10,c6b5303 (b3),both,own checks on the databases of signoff-17 and signoff-21,3.8,,2.1,,,,,"flat timing FAIL on skew 102.1 ps SS (setup +3.8 ps, hold +2.1 ps FF pass); skew script FAIL 102.1 ps SS engine sinks; scan 38 chains and BIST pass; engine IR own PASS 1.725%/1.767%; insertion delay mean 642.3 ps SS"
eelec-2,c6b5303 (b4),dice_engine,"engine build b4: eelec-1 plus a BUFx4f 3 um outside the partition at each partition input more than 60 um from its driver (14 pins), at 10 threads",0.1,0.0,10.0,,0,,,"global route after the stage +0.1 ps, hold +10.0 ps (469 hold buffers); detailed route 0 violations in 40 min 31 s at 33.3 GB; VT ECO 630 swaps, setup +0.9 ps SS, hold +2.0 ps FF; electrical passes; skew 104.5 ps"
signoff-22,c6b5303 (b4),dice_engine,"sign-off of the b4 engine (eelec-2) on the signoff-17 partition, 8 jobs, from a copy of the tree",0.9,0.0,2.0,,1011 M4.W.3 (tool row),13313,82655,"SIGNOFF FAIL: 25 passed; failed electrical only on its stale pending row (every slew and capacitance item passes); open ir (tool row, 2.031%/2.414%), drc (tool row); power 282.93 mW"
signoff-22b,working tree on 472ee64 (b4),dice_engine,lock and electrical checks again on the b4 engine with the electrical pending row removed,,,,,,,,"lock PASS, electrical PASS (19 of 19)"
own-11,c6b5303 (b4),both,own checks on the databases of signoff-17 and signoff-22,0.9,,-0.2,,,,,"flat timing FAIL: skew 104.5 ps SS, hold -0.2 ps FF on partition 1 resp_code[124] into u_egress data_chain[252] (view +2.0 ps); skew script FAIL 104.5 ps; scan 38 chains, BIST pass; SLVT 4.20%; engine IR own PASS 1.725%/1.767%; insertion delay mean 643.5/483.1/393.4 ps"
eelec-3,23c7c2e (b5),dice_engine,"engine build b5: tie cells and partition pin buffers placed before the global route of 6_2_grt_repair, electrical repair after its rounds",-66.6,,9.7,,,,,round 1 began at -149.8 ps (b2: -116.5 ps); round 2 stopped on GRT-0232 routing congestion too high; flow reverted (7597da8)
ehold-1,7597da8 (b6),dice_engine,"engine build b6: b4 up to 6_5_vt_setup, then the hold step at a 5 ps margin, setup check, grid, final and GDS at 8 threads",0.9,0.0,2.7,,,,,"148 cells slower for hold (2 undone by the setup check); the crossing from partition 1 resp_code[124] reads +19.3 ps in the engine's session through the view and -0.2 ps flat, so the margin did not reach it"
signoff-23,7597da8 (b6),dice_engine,"sign-off of the b6 engine (ehold-1) on the signoff-17 partition, 8 jobs, from the checkout",0.9,0.0,3.3,,1011 M4.W.3 (tool row),13313,82655,"SIGNOFF OPEN: 27 passed; open only ir (tool row, 2.031%/2.414%) and drc (tool row); lock, electrical, slack, clocks, routing, LVS, levels pass; power 282.92 mW"
own-12,7597da8 (b6),both,own checks on the databases of signoff-17 and signoff-23,0.9,,-0.2,,,,,"flat timing FAIL: skew 104.5 ps SS, hold -0.2 ps FF (same crossing as own-11); skew script FAIL 104.5 ps; scan 38 chains, BIST pass; SLVT 4.20%; engine IR own PASS 1.725%/1.767%"
viewmin-1,working tree on 2a7f3e7,dice_gather,"earliest against latest arrival at the partition's 148 timed outputs at FF, routed partition of signoff-17 (make view-min-ratio)",,,,,,,,"earliest over latest 0.848 to 0.868 (resp_mask[3] lowest); the view's arc is the latest path with the late derate (resp_code[124]: 263.5 ps against an earliest path of 223.1 ps), so the engine's hold read it 19.5 ps optimistic; the engine's constraints give the view arcs an early derate of 0.84"
eelec-4,e160263 (b7),dice_engine,"engine build b7: b2 up to 6_2_grt_repair, then the electrical stage on the kept global routes with the view arcs at an early derate of 0.84 for hold, route, clock, VT, grid, final and GDS at 12 threads",3.1,0.0,5.0,0,0,13295,,"edits routed in 2 s, no overflow; 779 hold buffers; global route -3.7 ps, hold +10.0 ps; detailed route 0 violations in 35 min 40 s at 27.6 GB; flat timing (own-13) hold +2.6 ps at FF, crossings +11.7 ps; engine sinks 77.6 ps at SS; through the hierarchy 101.7 ps at SS (partition 2 pin 5.8 ps after partition 3)"
signoff-24,e160263 (b7),dice_engine,"sign-off of the b7 engine (eelec-4) on the signoff-17 partition, 8 jobs, from the checkout",3.1,0.0,5.0,,1011 M4.W.3 (tool row),13295,,"SIGNOFF OPEN: 27 passed; open only ir (tool row, 2.031%/2.415%) and drc (tool row); shift setup +22.5 ps; power 283.02 mW"
own-13,e160263 (b7),both,"flat timing, scan shift and BIST on the databases of signoff-17 and signoff-24 (skew, layout and engine IR not run)",3.1,,2.6,,,,,"flat timing FAIL on skew through the hierarchy 101.7 ps at SS (partition 2 latest 746.1 ps against the engine's first sink 644.4 ps); engine sinks 77.6 ps; setup +3.1 ps, hold +2.6 ps FF, crossings hold +11.7 ps; scan 38 chains and BIST pass; a make without the build folder named rewrote the partition's 4_pdn, 5_place and 6_1_cts databases and was stopped"
eclock-3,9999ed2 (b8),dice_engine,"engine build b8: the b7 route with the partitions' clock pins within 2 ps of the earliest at SS (was 6 ps), then VT, grid, final and GDS at 6 threads",3.0,0.0,5.0,,0,,,"pins 382.8 to 385.0 ps at SS (b7: 383.5 to 389.4 ps); 737 setup swaps, 12 cells slower for hold; flat timing (own-14) 97.6 ps through the hierarchy at SS and 95.5 ps at FF, crossings setup +11.0 ps"
vcompare-3,9999ed2 (b8),dice_engine,"engine hand-off views of the b8 database timed against flat timing at the ports (make engine-views view-compare)",,,,,,,,"func at SS: out_ready view -8.4 ps against flat +8.7 ps, in_valid +0.3 against +15.5 ps; inputs view less flat -27.6 to +537.5 ps, outputs -0.2 to +9.2 ps; hold at FF inputs +5.1 to +13.0 ps and outputs +11.4 to +19.1 ps optimistic"
signoff-25,9999ed2 (b8),dice_engine,"sign-off of the b8 engine (eclock-3) on the signoff-17 partition, 8 jobs, from the checkout",3.0,0.0,5.0,,1011 M4.W.3 (tool row),13295,,"SIGNOFF OPEN: 27 passed; open only ir (tool row, 2.031%/2.415%) and drc (tool row); lock, electrical, slack, clocks, routing, LVS, levels pass; shift setup +22.5 ps; power 283.03 mW"
own-14,9999ed2 (b8),both,"own checks on the databases of signoff-17 and signoff-25 (flat timing, skew, layout, scan shift, BIST and its stuck-bit cases, SLVT share, insertion delay, engine IR)",3.1,,2.6,,,,,"all PASS: flat setup +3.1 ps SS, shift +16.6 ps, hold +2.6 ps FF, crossings +11.0 ps setup and +12.4 ps hold; skew through the hierarchy 97.6 ps SS and 95.5 ps FF, engine sinks 77.6 ps; scan 38 chains, BIST and 3 stuck-bit cases; SLVT 2.06% and 4.37%; engine IR own 1.726%/1.767%; insertion delay mean 632.3/473.5/384.6 ps"
crossing-2,101453f (b8),both,"crossings between the engine and the partitions timed by the views and flat, SS and FF in func, on the databases of signoff-17 and signoff-25 (scripts/crossing_table.tcl)",,,,,,,,"0 crossings pass by the view and fail flat; out of the partitions the view reads hold 8.8 to 68.0 ps worse than flat at FF (resp_code[124] was 19.5 ps better before the derate); into the partitions hold up to 2.9 ps better by the view at FF and 24.8 ps at SS (flat worst 12.4 ps and 103.0 ps); setup at SS 5.8 ps or more worse by the view"
eelec-5,working tree on 636733a (b9),dice_engine,"electrical stage from the b2 stage in with the incremental route opened before the kept routes load (usage counted), 12 threads",-29.8,,-18.8,494,,,,"edits routed with 29.31% demand and 494 overflowed tracks; the first hold repair stopped on GRT-0183 (heap underflow in 3D maze routing); change not kept"
viewmin-2,working tree on cd2bff3,dice_gather,"earliest arrival over the view's own clock-to-output arc at 3 fF, SS, TT and FF, routed partition of signoff-17 (make view-min-ratio)",,,,,,,,"0.861 to 0.904 at SS, 0.874 to 0.909 at TT, 0.877 to 0.914 at FF; the engine's 0.84 stays under each; earliest over the script's own latest reads from 0.830 at SS"
signoff-26,c839137 (partition of signoff-17),dice_gather,"release bars (signoff run --release) on the partition of signoff-17, 4 jobs",3.25,0.0,2.0,0,0,5406,39293,"SIGNOFF PASS: 30 passed, not applicable frozen, antenna, rebuilt, levels; 17 min; the engine is not run under the release bars while its two tool rows are open"
release-1,"3562430, d700792 and 7f37c4e",both,"make signoff from an empty build folder, THREADS=6, -j2, four starts (runs/release-1.rst)",3.16,0,5.05,0,1011,,82107,"partition SIGNOFF PASS (29 passed; setup +2.42 ps SS, hold +2.46 ps FF); engine SIGNOFF OPEN (27 passed; only the ir and drc tool rows open; setup +3.16 ps SS, hold +5.05 ps FF) after the clock-branch stage of 7f37c4e, its first sign-off at d700792 having failed slack at -11.52 ps on clock gate _72609_ and the crossing table_word[160]; own checks: flat setup +3.2 ps SS, hold +3.5 ps FF, crossings +19.3/+18.7 ps; scan 38 chains, BIST and stuck-bit cases, SLVT 1.66%/4.78%, engine IR own 1.725%/1.767% pass; FAIL clock skew of the engine's own sinks 141.9 ps at SS (100.0 ps FF) and skew through the hierarchy 141.9 ps at SS, from u_remap.accumulator[48:59] behind _72547_ on two clock nets routed longer than on b8"
release-2,f8efb04,dice_engine,"make -j2 signoff THREADS=6 in a copy of release-1's build folder: clock-net stage 6_3_clock_nets after release-1's detailed route, then the stages after it (runs/release-2.rst)",3.4,0,5.3,,26,,,"stage flow figures: wire11691 to BUFx12f, _72547_ and _72539_ to ICGx4, 9 nets from fresh guides; detailed route stopped on DRT-1231 at u_egress.page_data[908]_reg/SE, lost the routed wires, full route ended at 26 violations; engine own sinks 70.2 ps SS and 44.4 ps FF (make skew), clock stage sinks 642.1-723.2 ps; engine SIGNOFF OPEN (27 passed, ir and drc tool rows only) and partition SIGNOFF PASS, but 18 of the router violations lie on net11691 (11 shorts) outside the sign-off's sampled windows; own checks all pass (flat setup +3.5 ps SS, hold +3.5 ps FF, skew through the hierarchy 87.1 ps SS and 76.1 ps FF); not kept in the flow"
release-3,d3c8f0e to HEAD (RTL equal throughout),dice_gather,"make gather-final gather-views THREADS=6 from an empty build folder, then make -j2 signoff THREADS=6 on it (runs/release-3.rst); stage reached when recorded: 6_7_wire",5.5,,10.0,33,0,,,"mended RTL; detailed route 0 violations in 2 h 12 min (348,814 um, 546,113 vias); 6_4_eco +5.5 ps setup, +10.0 ps hold before routing, 3,779 nets routed again to 0 violations; in progress"
release-3,d3c8f0e to HEAD (RTL equal throughout),dice_engine,"make engine-synth, then make -j2 signoff THREADS=6 beside the partition (runs/release-3.rst); stage reached when recorded: 6_2_electrical",-1.2,-1.2,10.0,0,,,,"mended RTL; after the global-route timing rounds (6_2_grt_repair; release-1: -42.8 ps, -59.9 ps, +10.0 ps); 6_2_grt -76.8 ps, -822.6 ps, -31.6 ps after its own rounds; in progress"
