# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions. It is planned at about 102,000 instances and 41 SRAM macros as placed.

**The design is not signed off.** Both levels are routed and streamed to GDS, and each has a whole sign-off run on record. The partition (`signoff-4`, commit `0d1de18`) is OPEN: func setup -2.6 ps on one endpoint, shift setup -2.2 ps, a static drop of 0.71% against its 0.6% share, and slew on the scan enable tree's far ends. The engine's first whole run (`signoff-5`, commit `5ac911e`) is FAIL: its final database comes straight from detailed routing with no ECO stage, so it misses setup by 66.7 ps and hold by 5.1 ps, keeps 43 router violations (shorts between `in_data` pins on M6 and the grid's straps at the west edge), drops 2.09% against 1.8%, and failed crossings, constrained, macros (the east partitions lie 36 nm past the die edge, and the engine was built with the placed partition's LEF) and clocks (clock slew 139 ps at TT on 96 pins). With the partition views written with their scan arcs (`signoff-6`) and the BIST registers named as the routed netlist names them, the same database reaches SIGNOFF OPEN (`signoff-7`, commit `e722a44`): every failing check stands in [signoff/pending](signoff/pending). Flat timing through the hierarchy on the final netlists fails (`own-2`: -130.7 ps setup at SS, -7.5 ps hold at FF, skew 165.7 ps through the hierarchy). A second ECO stage on the partition (`eco2-1`) fixed slew at its own analysis but detoured the top edge's input nets to -276 ps and was not taken. The figures below come from commits `6e03db9` to `e722a44`, each from the run named: a record in [runs/](runs/runs.csv), or a testbench run of the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS in `func` and `bist`, partition | slack at least 0 | **-2.6 ps** on 1 endpoint after the ECO stage (`signoff-4`); -40.3 ps without it (`signoff-3`) | `signoff-4`, `signoff-3` |
| Hold in `func` and `bist`, partition | slack at least 0 | +8.3 ps | `signoff-4` |
| Setup and hold in `shift`, partition | slack at least 0 | **-2.2 ps** setup at SS on 14 bank SE pins (-25.7 ps without the ECO stage, -1,297.6 ps in `signoff-1`), hold passes (was -55.9 ps) | `signoff-4`, `signoff-3`, `signoff-1` |
| Setup at SS in `func`, engine | slack at least 0 | **-66.7 ps** on 70 endpoints, routed with no ECO stage (`signoff-5`); flat through the hierarchy **-130.7 ps** (`own-2`) | `signoff-5`, `own-2` |
| Hold, engine | slack at least 0 | **-5.1 ps** at FF on 7 endpoints (`signoff-5`); flat **-7.5 ps** on 23 (`own-2`) | `signoff-5`, `own-2` |
| Partition sorted codes per cycle | at least 8.0 | 8.0 | partition bench `sorted` |
| Partition clustered codes per cycle | at least 8.0 | 8.0 | partition bench `clustered` |
| Partition random codes per cycle | at least 6.0 | 6.352 at `REORDER_DEPTH` 64 | partition bench `random` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | partition bench `latency` |
| Engine codes per cycle | at least 32.0 | 32.0 | engine bench `sorted` |
| Dictionary entries per cycle | at least 1.0 | 1.0 | engine bench `dictionary` |
| Static IR per rail | partition 0.6%, engine 1.8% at virus power | partition **0.713%** VDD and **0.670%** VSS (51.1 mW; was 2.65% and 2.41%); engine **2.09%** VDD and **2.13%** VSS (268 mW) | `signoff-4`, `signoff-5` |
| Clock skew | at most 80 ps in a partition, 100 ps through the hierarchy | partition 56.8 ps (sign-off); own sink spread **95.8 ps** at SS, 69.5 ps at FF; through the hierarchy **165.7 ps** at SS and 140.2 ps at FF (flat timing) | `signoff-1`, `own-2` |
| SLVT share of cells | at most 28% | 0.86% in the routed partition | `own-2` |
| Scan chains | 8 per partition, 6 in the engine | 8 of 576 or 577 flops in the partition; the engine's 38 chains (6 own, 32 through the partitions) shifted through on the final netlists | `own-2` |
| BIST through the TAP | passes on the final netlists | done after 25,248 cycles, fail map clear | `own-2` |
| Partition outline | about 1.4:1 at 54% starting utilization | 135.11 x 97.20 um (1.39:1), 55.2% at the scan swap, 62.5% routed | `own-2` |
| Partition cells | 21,000 planned | 30,152 synthesized, 36,853 routed | `synth-3`, `own-2` |
| Engine cells, own logic | 18,000 planned, ceiling 36,000 | 47,999 (size check allows 54,000 logic cells) | `synth-3` |
| Coverage, lines and branches | at least 90% each | partition 100% and 100%, engine 100% and 100% | `signoff-1`, `signoff-5` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 20 of 20, engine 27 of 30 and 20 of 20 | `signoff-1`, `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS at every level | partition OPEN in ir, slack and electrical (`signoff-4`); engine OPEN in slack, electrical, clocks, macros, routing, drc, lvs, ir and levels (`signoff-7`; FAIL in `signoff-5` and `signoff-6`); every miss in [signoff/pending](signoff/pending) | `signoff-4`, `signoff-7` |

Closed so far: the specification and interface, the reference and protocol models, the RTL of both levels with their testbenches, coverage and mutants, both syntheses and placements, both levels' clock trees, routing and GDS, the partition's hand-off views, whole sign-off runs at both levels, the own checks on both final databases (`own-2`: scan shift, BIST through the TAP, utilization, outline, SLVT share pass; skew and flat timing fail), and the RTL freeze, declared in the specification (RTL freeze) with both outlines fixed: the partition at 135.108 x 97.20 um and the engine at 279.936 x 386.10 um.

Open, with what it needs:
- The engine's ECO stage (electrical round, setup sizing, hold) has not run on the routed engine; its misses in slack and electrical wait for it.
- The partitions' `scan_out` are gated by `test_mode` inside the partition, which a timing view cannot express, so the engine times them in `func` and `bist` against the scan ports' 9 ns budget (-8.84 ns, `signoff-6`); gating them at the engine would let case analysis hold them. In `shift`, the engine's `scan_en` reaches a partition's pin 175 ps late.
- The engine's floorplan places the east partitions 36 nm outside the die (place_macro snaps up to the track grid), and its `in_data` pins on M6 at the west edge short to the grid's straps; both need the engine's floorplan and everything after it again, now with the routed partition's LEF.
- The engine's three large clock gates (about 515 flops each) see their clock about 250 ps before their flops, and their enables come through 20 logic levels from `describe_size`; registering the enable or cloning the gates lower in the tree is the fix.
- Clock slew at TT on 96 engine clock pins, the engine's static drop (2.09%) and the partition's (0.71%), and skew through the hierarchy (165.7 ps flat).
- The partition's last 2.6 ps of setup and its slew misses; the second ECO stage needs its incremental route kept free of overflow on the top edge (`eco2-1`).

![Routed gather partition, from its GDS (run signoff-3)](doc/img/dice_gather_routed.png)

![Routed engine, from its GDS with the partitions merged (run signoff-5)](doc/img/dice_engine_routed.png)

The IR maps at the virus vector are in [doc/img/ir/](doc/img/ir): the partition's `dice_gather_virus_*_before.png` from `signoff-1` and `dice_gather_virus_*_signoff3.png` from `signoff-3`, and the engine's `dice_engine_virus_*_signoff5.png` from `signoff-5` (the partitions show as holes; their own maps stand beside).

The placed pictures are [doc/img/dice_gather_placed.png](doc/img/dice_gather_placed.png) and [doc/img/dice_engine_placed.png](doc/img/dice_engine_placed.png).

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench and mutant checks on both levels, the partition's flow through placement with its constraint checks, `signoff run --early` on both levels, the four-state reset check and the floorplan check, and closes with a line of passed and failed steps. `make model` runs the protocol models (rumur, outside CI). `make signoff` builds both levels to GDS and runs the whole sign-off of each, and `make own-checks` runs the project's own checks on the final netlists and databases (scan shift, BIST through the TAP, utilization and outline, clock skew, flat timing through the hierarchy). `make signoff` from a clean checkout has not been run end to end: both levels' final databases were built stage by stage (the engine's detailed route alone takes about 2.5 hours at 8 threads).

## Tools

| Tool | Use |
|---|---|
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing |
| Verilator | testbenches |
| OpenSTA (`sta`) | flat timing through the hierarchy |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| rumur | protocol models, outside CI |
| Python 3 | reference model and scripts |
| `signoff` | the project's sign-off, in which only SIGNOFF PASS is signed off |

The documents are in [doc/](doc/index.rst).
