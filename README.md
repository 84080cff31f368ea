# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions (`dice_gather`) inside the engine top (`dice_engine`), about 102,000 instances and 41 SRAM macros.

![Engine floorplan: the four partitions, the hash and dictionary macros, the channels and the M6 fabric bands (database of signoff-13)](doc/img/dice_engine_floorplan.png)

## Status

**The design is not signed off.** No level has SIGNOFF PASS.

- The partition's latest whole run, `signoff-14` (the flow of commit `6c8f963`, the closure build of runs `place-5` to `vt-3`), is SIGNOFF OPEN: 27 checks pass, among them IR (0.568% VDD and 0.542% VSS against 0.6%), routing, DRC, LVS and hold. Open are setup (-12.3 ps at SS on 5 endpoints from the unregistered input `resp_ready`) and slew (18 pins at SS, worst 416 ps).
- The engine's latest whole run is still `signoff-13` (commit `caa8b61`, on the partition of `signoff-11`), SIGNOFF OPEN in routing, drc, ir, clocks, electrical and levels. The engine build on the new partition's views (`b2`: the tree settings of `eclock-2`) has reached global route in a scratch build folder; its detailed route, grid ECO (`ir-5`) and sign-off are still to run.
- Flat timing and skew through the hierarchy were last measured on the `caa8b61` databases (`own-4`: -54.6 ps setup at SS, -2.8 ps hold at FF, skew 172.9 ps) and fail.

Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, partition, SS | slack at least 0 | **-12.3 ps** in `func` and `bist` (5 endpoints, `resp_ready` into `pending[4:0]`); `shift` +9.0 ps | `signoff-14`, `6c8f963` |
| Hold, partition | slack at least 0 | +9.6 ps at FF | `signoff-14`, `6c8f963` |
| Setup, engine, SS | slack at least 0 | +3.2 ps by the partition views; **-54.6 ps** flat through the hierarchy | `signoff-12`, `own-4`, `caa8b61` |
| Hold, engine | slack at least 0 | +2.2 ps at FF by the views; **-2.8 ps** flat | `signoff-12`, `own-4`, `caa8b61` |
| Static IR at virus power, partition | 0.6% | 0.568% VDD, 0.542% VSS (53.6 mW) | `signoff-14`, `6c8f963` |
| Static IR at virus power, engine | 1.8% | own check **2.233%** VDD, 1.347% VSS as built; 1.752% and 1.743% with the grid ECO, not yet on a routed build | `ir-3`, `ir-5` |
| Clock skew | 80 ps in a partition, 100 ps through the hierarchy | partition **87.8 ps** at SS, 58.5 ps at FF (own script); through the hierarchy **172.9 ps** at SS (`own-4`), about 70 ps estimated at placement with the new tree settings | `own-5`, `own-4`, `eclock-2` |
| Slew | 320 ps | partition **18 pins** at SS (worst 416 ps, 97 pins before); engine **121 pins** (`signoff-12`) | `signoff-14`, `signoff-12` |
| Partition codes per cycle, sorted / clustered / random | 8.0 / 8.0 / 6.0 | 8.0 / 8.0 / 6.352 | partition bench |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | partition bench |
| Engine codes per cycle, dictionary entries per cycle | 32.0, 1.0 | 32.0, 1.0 | engine bench |
| SLVT share of cells | at most 28% | 0.98% partition, 1.33% engine | `own-4` |
| Scan and BIST on the final netlists | pass | 38 chains shifted, BIST done with a clear fail map | `own-4`, `caa8b61` |
| Coverage, lines and branches | at least 90% each | 100% and 100% at both levels | `signoff-14`, `signoff-13` |
| Mutants caught | 26 of 30 | partition 30 of 30, engine 29 of 30 | `signoff-14`, `signoff run --only mutants` |
| Outline | partition 13,133 um2, ratio 1.3 to 1.5; engine 108,084 um2 | 135.108 x 97.20 um (1.39); 279.936 x 386.10 um | `signoff-14`, `signoff-13` |

Closed: the specification, the RTL (frozen) with its testbenches, coverage and mutants, both syntheses, the partition to GDS with IR, routing, DRC and LVS passing, its views with derate margins, the engine to GDS on the older partition, the engine's hand-off views with derate margins, supplies and clock tree paths (`eviews-2`), the IR document with its maps ([doc/power.rst](doc/power.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open, with what each needs:
- Partition setup on `resp_ready`: the input's budget counts from the late arrival of a reference register on the capture flop's own leaf, so the derate spread of that leaf (51.4 ps) counts against the path. The partition's skew (87.8 ps at SS) needs its own balance target raised, as the engine's was.
- Engine: detailed routing, the grid ECO and sign-off of the `b2` build, then flat timing and skew through the hierarchy on it. The large clock gates' enables (-67.6 ps at global route in `egrt-4`) are not yet fixed; two tree trials did not fix them (`eclock-3`).
- The sign-off command's engine IR and M4.W.3 checks are faulty (the rows that begin with `tool:` in the pending list); the project's own IR check stands in.
- No release run: `make signoff` has not run from an empty build folder on one commit for both levels.

The other pictures are in [doc/img/](doc/img): the routed partition of `signoff-14`, the routed engine of `signoff-12` and the IR maps.

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels in one lane beside the partition's flow through placement in another, `signoff run --early` on both levels, the four-state reset check, the floorplan check and the fault cases of the project's own checks. `make signoff` builds both levels to GDS and runs the whole sign-off of each; `make own-checks` runs scan shift, BIST through the TAP, utilization and outline, clock skew, flat timing and the engine's own IR check on the final databases; `make engine-views` and `make gather-views` write the hand-off views; `make ir-maps` draws the IR maps of a sign-off run.

## Tools

| Tool | Use |
|---|---|
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing, views |
| Verilator | testbenches |
| OpenSTA (`sta`) | flat timing through the hierarchy |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| rumur | protocol models, outside CI |
| Python 3 | reference model and scripts |
| `signoff` | the project's sign-off, in which only SIGNOFF PASS is signed off |

The documents are in [doc/](doc/index.rst) and the run records in [runs/](runs/runs.csv).
