# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions. It is planned at about 102,000 instances and 41 SRAM macros as placed.

**The design is not signed off.** The partition was rebuilt from an empty build folder in one make (`route-2`, commit `64c789a`, 3 h at 6 threads) and its whole sign-off run (`signoff-8`) is OPEN in three checks only: func and bist setup -3.7 ps on two endpoints, 97 pins over the slew limit at SS (worst 377 ps), and a static drop of 0.695% against its 0.6% share; shift timing, the port buffers and the 23 other checks pass. The engine was rebuilt on that partition with the fixes that its last sign-off called for (RTL: the partitions' `scan_out` gated with `test_mode` at the engine, and the ingress's entries-left registers for the `describe_size` path; flow: edge pins on M4, every switching port buffered, the partitions' `scan_en` on a branch of its own, SRAM clocks from twins of their leaf buffers, the routed partition's abstract from the floorplan on). It reaches global routing at -1.8 ps setup and +9.9 ps hold with 4 overflowed tracks (`egrt-2`, commit `7694994`); its detailed route was still running when this state was committed (2,506 violations after three of its twelve iterations, `eroute-2`), so its ECO stage, final database, GDS and sign-off on this commit have not run. The engine's last whole sign-off (`signoff-7`, commit `e722a44`, SIGNOFF OPEN in slack, electrical, clocks, macros, routing, drc, lvs, ir and levels) is of the earlier engine database, built on the earlier partition (`signoff-4`) and the RTL before the two changes above; its rows in [signoff/pending](signoff/pending) name those runs. Flat timing through the hierarchy on those earlier final netlists fails (`own-2`: -130.7 ps setup at SS, -7.5 ps hold at FF, skew 165.7 ps). The figures below come from commits `6e03db9` to `7694994`, each from the run named: a record in [runs/](runs/runs.csv), or a testbench run of the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS in `func` and `bist`, partition | slack at least 0 | **-3.7 ps** on 2 endpoints (`signoff-8`); -2.6 ps on the earlier build (`signoff-4`), -40.3 ps without the ECO stage (`signoff-3`) | `signoff-8`, `signoff-4`, `signoff-3` |
| Hold in `func` and `bist`, partition | slack at least 0 | +6.9 ps at FF | `signoff-8` |
| Setup and hold in `shift`, partition | slack at least 0 | +3.3 ps setup at SS, hold passes (-2.2 ps in `signoff-4`, -1,297.6 ps in `signoff-1`) | `signoff-8`, `signoff-4`, `signoff-1` |
| Setup at SS in `func`, engine | slack at least 0 | global route of the rebuilt engine -1.8 ps (flow's own figure, `egrt-2`); last sign-off **-66.7 ps** on the earlier database, routed with no ECO stage (`signoff-5`); flat through the hierarchy **-130.7 ps** (`own-2`) | `egrt-2`, `signoff-5`, `own-2` |
| Hold, engine | slack at least 0 | **-5.1 ps** at FF on 7 endpoints (`signoff-5`); flat **-7.5 ps** on 23 (`own-2`) | `signoff-5`, `own-2` |
| Partition sorted codes per cycle | at least 8.0 | 8.0 | partition bench `sorted` |
| Partition clustered codes per cycle | at least 8.0 | 8.0 | partition bench `clustered` |
| Partition random codes per cycle | at least 6.0 | 6.352 at `REORDER_DEPTH` 64 | partition bench `random` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | partition bench `latency` |
| Engine codes per cycle | at least 32.0 | 32.0 | engine bench `sorted` |
| Dictionary entries per cycle | at least 1.0 | 1.0 | engine bench `dictionary` |
| Static IR per rail | partition 0.6%, engine 1.8% at virus power | partition **0.695%** VDD and **0.654%** VSS (51.0 mW; was 2.65% and 2.41% in `signoff-1`); engine **2.09%** VDD and **2.13%** VSS (268 mW, earlier database) | `signoff-8`, `signoff-5` |
| Clock skew | at most 80 ps in a partition, 100 ps through the hierarchy | partition 76.6 ps (sign-off figure); own sink spread **80.4 ps** at SS (limit 80) and 53.6 ps at FF on the `signoff-8` database (95.8 ps at SS in `own-2`); through the hierarchy **165.7 ps** at SS and 140.2 ps at FF (flat timing, earlier databases) | `signoff-8`, `own-2` |
| SLVT share of cells | at most 28% | 0.86% in the routed partition | `own-2` |
| Scan chains | 8 per partition, 6 in the engine | 8 of 576 or 577 flops in the partition; the engine's 38 chains (6 own, 32 through the partitions) shifted through on the final netlists | `own-2` |
| BIST through the TAP | passes on the final netlists | done after 25,248 cycles, fail map clear | `own-2` |
| Partition outline | about 1.4:1 at 54% starting utilization | 135.11 x 97.20 um (1.39:1), 55.2% at the scan swap, 63.0% routed | `signoff-8` |
| Partition cells | 21,000 planned | 30,144 synthesized, 37,296 routed | `signoff-8` |
| Engine cells, own logic | 18,000 planned, ceiling 36,000 | 47,999 (size check allows 54,000 logic cells) | `synth-3` |
| Coverage, lines and branches | at least 90% each | partition 100% and 100%, engine 100% and 100% | `signoff-1`, `signoff-5` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 20 of 20, engine 27 of 30 and 20 of 20 | `signoff-1`, `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS at every level | partition OPEN in ir, slack and electrical (`signoff-8`); engine OPEN in slack, electrical, clocks, macros, routing, drc, lvs, ir and levels on the earlier database (`signoff-7`; FAIL in `signoff-5` and `signoff-6`), not yet run on the rebuilt engine; every miss in [signoff/pending](signoff/pending) | `signoff-8`, `signoff-7` |

Closed so far: the specification and interface, the reference and protocol models, the RTL of both levels with their testbenches, coverage and mutants, both syntheses and placements, both levels' clock trees, routing and GDS, the partition's hand-off views, whole sign-off runs at both levels, the own checks on both final databases (`own-2`: scan shift, BIST through the TAP, utilization, outline, SLVT share pass; skew and flat timing fail), and the RTL freeze, declared in the specification (RTL freeze) with both outlines fixed: the partition at 135.108 x 97.20 um and the engine at 279.936 x 386.10 um.

Open, with what it needs:
- The rebuilt engine's detailed route, ECO stage (electrical round, setup sizing, hold), final database, GDS and whole sign-off, then the own checks and flat timing on both final databases. `make signoff` runs them in order; the engine's detailed route alone took 2.5 hours at 8 threads on the earlier database (`eroute-1`).
- The partition's last 3.7 ps of setup (a clock gate's enable in the reorder window) and 97 slew pins on data nets that placement buffers drive; the second ECO stage, whose electrical round sizes them, needs its incremental route kept free of overflow on the top edge (`eco2-1`).
- Static drop: the partition's grid (0.695% against 0.6%) and the engine's (2.09% on the earlier database against 1.8%). The engine draws about 2.5 W/mm2 at the virus vector against the plan's 1.8, and its M8 and M9 straps already cover 30% each per rail.
- Skew: 80.4 ps inside the partition at SS (0.4 ps over), and through the hierarchy (165.7 ps flat on the earlier databases).
- Whether the changes to the engine close what `signoff-7` found (the partitions' `scan_out` in func and bist, `scan_en` 175 ps late into a partition in shift, clock slew at TT, the east partitions 36 nm outside the die, the pins on M6 shorting to the straps, the placed partition's LEF, the `describe_size` enable paths) is known only once the rebuilt engine has its sign-off run.

![Routed gather partition, from its GDS (run signoff-8)](doc/img/dice_gather_routed.png)

![Routed engine of the earlier database, from its GDS with the partitions merged (run signoff-5)](doc/img/dice_engine_routed.png)

The IR maps at the virus vector are in [doc/img/ir/](doc/img/ir): the partition's `dice_gather_virus_*_before.png` from `signoff-1`, `dice_gather_virus_*_signoff3.png` from `signoff-3` and `dice_gather_virus_*_signoff8.png` from `signoff-8`, and the engine's `dice_engine_virus_*_signoff5.png` from `signoff-5` (the partitions show as holes; their own maps stand beside).

The placed pictures are [doc/img/dice_gather_placed.png](doc/img/dice_gather_placed.png) and [doc/img/dice_engine_placed.png](doc/img/dice_engine_placed.png) (the rebuilt engine, run `eplace-7`).

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench and mutant checks on both levels, the partition's flow through placement with its constraint checks, `signoff run --early` on both levels, the four-state reset check, the floorplan check and the fault cases of the engine's partition master check, and closes with a line of passed and failed steps. `make model` runs the protocol models (rumur, outside CI). `make signoff` builds both levels to GDS and runs the whole sign-off of each, and `make own-checks` runs the project's own checks on the final netlists and databases (scan shift, BIST through the TAP, utilization and outline, clock skew, flat timing through the hierarchy). The partition has been built from an empty build folder in one make (`route-2`), and `make ci` passed 16 of 16 steps with an empty build folder on commit `1e23685`, before the seventeenth step (`partition-master-fault`, which passes alone) was added; the engine's stages after global routing have not yet run from an empty build folder.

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
