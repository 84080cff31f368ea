# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions. It is planned at about 102,000 instances and 41 SRAM macros as placed.

**The design is not signed off.** The figures below are those of commit `caa8b61`; the closure build with this stop's fixes has reached global route at both levels (runs/egrt-3.rst). Both levels are routed, streamed to GDS and judged by whole sign-off runs on commit `caa8b61`, and both close timing at the level's own sign-off in every mode and corner. The partition's whole run (`signoff-11`) is SIGNOFF OPEN in two checks only: 97 pins over the slew limit at SS (worst 377 ps) and a static drop of 0.695% against its 0.6% share; setup is +5.5 ps in func and bist and +3.3 ps in shift at SS, hold +6.9 ps at FF. The engine, rebuilt on that partition, routed to 8 router violations (`eroute-2`), and its final database comes from a threshold-voltage ECO that reroutes nothing (`evt-2`: -33.4 to +3.2 ps setup and -11.6 to +2.2 ps hold); its whole run `signoff-12` passes every slack item (its verdict, FAIL, came only from the pending row for slack, which no longer held) and is open in routing, drc, ir, clocks, electrical and levels; the run again on the same database with the pending rows rewritten (`signoff-13`) is SIGNOFF OPEN, 23 passed. Flat timing through the hierarchy on the same final netlists still fails (`own-4`: -54.6 ps setup at SS on crossings from the engine into the partitions, -2.8 ps hold at FF, skew 172.9 ps). The figures below come from commits `6e03db9` to `caa8b61`, each from the run named: a record in [runs/](runs/runs.csv), or a testbench run of the sign-off command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS in `func` and `bist`, partition | slack at least 0 | +5.5 ps after the threshold-voltage ECO (`signoff-11`); -3.7 ps without it (`signoff-8`) | `signoff-11`, `signoff-8` |
| Hold in `func` and `bist`, partition | slack at least 0 | +6.9 ps at FF | `signoff-11` |
| Setup and hold in `shift`, partition | slack at least 0 | +3.3 ps setup at SS, hold +6.9 ps at FF (-2.2 ps in `signoff-4`, -1,297.6 ps in `signoff-1`) | `signoff-11`, `signoff-4`, `signoff-1` |
| Setup at SS in `func`, engine | slack at least 0 | +3.2 ps at the engine's sign-off, the partitions timed by their views (`signoff-12`; -33.4 ps before the threshold-voltage ECO, `evt-2`); flat through the hierarchy **-54.6 ps** on 59 crossings into the partitions (`own-4`) | `signoff-12`, `own-4` |
| Hold, engine | slack at least 0 | +2.2 ps at FF (`signoff-12`; -11.6 ps before the ECO); flat **-2.8 ps** at FF on 6 endpoints (`own-4`) | `signoff-12`, `own-4` |
| Partition sorted codes per cycle | at least 8.0 | 8.0 | partition bench `sorted` |
| Partition clustered codes per cycle | at least 8.0 | 8.0 | partition bench `clustered` |
| Partition random codes per cycle | at least 6.0 | 6.352 at `REORDER_DEPTH` 64 | partition bench `random` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | partition bench `latency` |
| Engine codes per cycle | at least 32.0 | 32.0 | engine bench `sorted` |
| Dictionary entries per cycle | at least 1.0 | 1.0 | engine bench `dictionary` |
| Static IR per rail | partition 0.6%, engine 1.8% at virus power | partition **0.695%** VDD and **0.654%** VSS (51.0 mW; was 2.65% and 2.41% in `signoff-1`); engine **2.05%** VDD and **2.12%** VSS (268.6 mW) | `signoff-11`, `signoff-12` |
| Clock skew | at most 80 ps in a partition, 100 ps through the hierarchy | partition 76.6 ps and engine 163.8 ps (sign-off figures, `signoff-11` and `signoff-13`); partition's own sink spread **80.4 ps** at SS (limit 80) and 53.6 ps at FF; through the hierarchy **172.9 ps** at SS and 137.8 ps at FF (flat timing); the engine's port skew **93.0 ps** at SS on 30 port registers against 45.5 ps (`signoff-12`) | `signoff-11`, `signoff-13`, `own-4`, `signoff-12` |
| SLVT share of cells | at most 28% | 0.98% in the final partition, 1.33% in the final engine | `own-4` |
| Scan chains | 8 per partition, 6 in the engine | 8 of 576 or 577 flops in the partition; the engine's 38 chains (6 own, 32 through the partitions) shifted through on the final netlists | `own-4` |
| BIST through the TAP | passes on the final netlists | done after 25,248 cycles, fail map clear | `own-4` |
| Partition outline | about 1.4:1 at 54% starting utilization | 135.11 x 97.20 um (1.39:1), 55.2% at the scan swap, 63.0% routed | `signoff-11`, `own-4` |
| Partition cells | 21,000 planned | 30,144 synthesized, 37,296 routed | `signoff-11` |
| Engine cells, own logic | 18,000 planned, ceiling 36,000 | 48,037 cells and 17,610 flip-flops (45,336 without buffers and ties; the size check allows 54,000) | `synth-4` |
| Coverage, lines and branches | at least 90% each | partition 100% and 100%, engine 100% and 100% | `signoff-1`, `signoff-5` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20 (the survivor, in the partition's combine stage, changes only a masked lane's leader, whose response is forced at retirement; the command's proof timed out on it) | `signoff-1`, `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS at every level | partition OPEN in ir and electrical (`signoff-11`); engine OPEN in routing, drc, ir, clocks, electrical and levels, with slack, lvs and macros passing (`signoff-13`; the same figures in `signoff-12`); every miss in [signoff/pending](signoff/pending) | `signoff-11`, `signoff-13` |

Closed so far: the specification and interface, the reference and protocol models, the RTL of both levels with their testbenches, coverage and mutants, both syntheses and placements, both levels' clock trees, routing and GDS, the partition's hand-off views, whole sign-off runs at both levels with timing closed at each level's sign-off in every mode and corner, the own checks on both final databases (`own-4`: scan shift, BIST through the TAP, utilization, outline and SLVT share pass; skew and flat timing fail), and the RTL freeze, declared in the specification (RTL freeze) with both outlines fixed: the partition at 135.108 x 97.20 um and the engine at 279.936 x 386.10 um.

Both final databases come from a threshold-voltage ECO (`flow/scripts/eco_vt.tcl`), which swaps cells between the kit's flavours, whose pins and metal are the same, in three sessions of one corner each (setup at SS, hold at FF, a setup check at SS); no net is routed again. The partition takes it on its sizing ECO stage, which routes the whole block again (about an hour); the engine takes it straight on its detailed route, since the same stage would take about two hours there. The partition's second, electrical ECO stage stays in the Makefile off the final path (`eco2-2`).

Open, with what it needs. The causes below are fixed in the flow (commits `fbb5c7b` and `14f1a6f`), but the rebuild that carries the fixes has reached only global route at both levels (`egrt-3`: engine -19.2 ps setup and +6.5 ps hold at global route; `grt-4`: partition -51.2 ps and +3.1 ps, with 153 overflowed tiles left to detailed routing), so none of the figures above has moved yet:
- Engine slew (121 pins at SS, worst 2.59 ns on the test_mode tree, which case analysis hid from repair): the shift-tree repair now frees test_mode for its slew repair (2,626 buffers in `ects-6`). Partition slew (97 pins, worst 377 ps): repair_design now aims 20% under the limit and splits wires over 60 um at both levels.
- Engine clocks: the 30 early port registers and the TT clock slew come from leaf nets shared with long-wire buffers and a leaf buffer 25 um from its flops (`eclock-1`); the flow now splits and centres such leaves before the balance. Not yet built.
- Engine routing: the stacked hash code macros now have a 1.08 um gap and the south pins keep 1 um from the partitions.
- Engine drc: the 1,011 M4.W.3 markers are all on the partition's bank-grid pads inside the empty kit SRAM cells, which the command takes as LEF pins only where the engine places the SRAM itself (`drc-1`); this is listed as a fault of the command, with the partition's own run standing in.
- Static drop: the command feeds each partition's current at the midpoints of its 18 pin shapes (`ir-2`), a fault of the command; the project's own check (`make engine-ir-own`, `ir-3`) draws it at the partition's pin vias and gives 2.233% on VDD and 1.347% on VSS against 1.8%, worst at the die's corners, farthest from a VDD bump. The partition's M5 straps are now every 1.8 um (0.695% against 0.6% before), at the cost of about 150 overflowed global routing tiles left to detailed routing.
- Through the hierarchy: the partition's inputs keep a minimum delay of 0, because the sign-off's port check takes no larger one (a 30 ps minimum failed it), and the engine holds every partition pin to 80 ps of slew, the slew at which the slow views are characterized. The views still carry no derate (`eviews-1`), which makes them read crossings better than flat timing (`crossing-1`: 127.9 ps on `own-4`'s worst crossing, of which 104.6 ps come from a 741 ps edge at the pin against the view's 14 ps and 25.3 ps from the derate that the view leaves out). A per-pin derate margin in the views, measured in `crossing-1`, is the next fix; it is not yet in the flow. Skew through the hierarchy stays 172.9 ps at SS until the engine's tree is rebuilt; the leaf-net fix is expected to take about 57 ps off it.

![Routed gather partition, from its GDS, M4 to M9 (run signoff-11)](doc/img/dice_gather_routed.png)

![Routed engine, from its GDS with the partitions merged, M4 to M9 (run signoff-12)](doc/img/dice_engine_routed.png)

The IR maps at the virus vector are in [doc/img/ir/](doc/img/ir): the partition's `dice_gather_virus_*_before.png` from `signoff-1`, `dice_gather_virus_*_signoff3.png` from `signoff-3` and `dice_gather_virus_*_signoff8.png` from `signoff-8` (the same grid and power as `signoff-11`: 0.695% and 0.654%), and the engine's `dice_engine_virus_*_signoff5.png` from `signoff-5` and `dice_engine_virus_*_signoff12.png` from `signoff-12` (the partitions show as holes; their own maps stand beside).

The floorplan of the engine, with the partitions, macros, channels and M6 bands named, is [doc/img/dice_engine_floorplan.png](doc/img/dice_engine_floorplan.png) (run `signoff-13`'s database). The integration notes for the accelerator's top are in [doc/integration.rst](doc/integration.rst).

The placed pictures are [doc/img/dice_gather_placed.png](doc/img/dice_gather_placed.png) and [doc/img/dice_engine_placed.png](doc/img/dice_engine_placed.png) (the rebuilt engine, run `eplace-7`).

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels in one lane beside the flow steps in another, the partition's flow through placement with its constraint checks, `signoff run --early` on both levels, the four-state reset check, the floorplan check and the fault cases of the engine's partition master check, and closes with a line of passed and failed steps. `make model` runs the protocol models (rumur, outside CI). `make signoff` builds both levels to GDS and runs the whole sign-off of each, and `make own-checks` runs the project's own checks on the final netlists and databases (scan shift, BIST through the TAP, utilization and outline, clock skew, flat timing through the hierarchy). The partition has been built from an empty build folder in one make (`route-2`), and `make ci` passed 17 of 17 steps with an empty build folder on commit `caa8b61`; with coverage and two lanes it has 19 steps and took 21.9 min at THREADS=3 on a loaded machine; the engine's stages after placement have run from its placed database in the build folder, not yet in one make from an empty one.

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
