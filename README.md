# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions (`dice_gather`) inside the engine top (`dice_engine`), about 102,000 instances and 41 SRAM macros.

![Engine floorplan: the four partitions, the hash and dictionary macros, the channels and the M6 fabric bands (GDS of the b8 engine of signoff-25)](doc/img/dice_engine_floorplan.png)

## Status

**The design is not signed off.** The partition `dice_gather` has SIGNOFF PASS; the engine `dice_engine` is SIGNOFF OPEN on the sign-off command's two `tool:` rows only.

- The partition's whole run `signoff-17` (flow of commit `fc3c94a`) is **SIGNOFF PASS** with 29 checks passed: setup +3.25 ps at SS, hold +2.0 ps at FF, no slew pin over the limit, IR 0.567% VDD and 0.541% VSS against 0.6%, routing, DRC and LVS clean.
- The engine build `b8` (flow of commit `9999ed2`) passes every check of the sign-off command except its two `tool:` rows: **SIGNOFF OPEN** in `signoff-25` with 27 checks passed and only ir and drc open. Setup is +3.0 ps at SS, hold +5.0 ps at FF, no pin is over its slew or capacitance limit, and clocks, routing, LVS and levels pass.
- Every own check passes on `b8` (`own-14`): flat timing through the hierarchy (setup +3.1 ps at SS, hold +2.6 ps at FF, crossings +11.0 ps setup and +12.4 ps hold), skew through the hierarchy 97.6 ps at SS and 95.5 ps at FF against 100 ps, the engine's own sinks 77.6 ps, scan shift through the 38 chains, BIST with a clear fail map and the three stuck-bit cases named, SLVT share and the engine's own IR check.
- What closed them: the electrical stage keeps the global routes of the stage before it and routes only its own edits (`eelec-4`), since its full global route had detoured one clock gate's net and set the skew at 104.5 ps; the engine's constraints read the partitions' view arcs at an early derate of 0.84 for hold, since the view's one arc is the latest path and the earliest arrival is 0.861 of it or more at every corner (`viewmin-1`, `viewmin-2`); and the clock stage brings the partitions' pins to within 2 ps of each other (`eclock-3`).

Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, partition, SS | slack at least 0 | +3.25 ps in `func` and `bist` (`resp_ready` into `pending[4]`), +7.2 ps in `shift` | `signoff-17`, `fc3c94a` |
| Hold, partition | slack at least 0 | +2.0 ps at FF | `signoff-17`, `fc3c94a` |
| Setup, engine, SS | slack at least 0 | +3.0 ps in `func` and `bist`, +22.5 ps in `shift` by the partition views; flat +3.1 ps in `func` and `bist`, +16.6 ps in `shift`; crossings +11.0 ps | `signoff-25`, `own-14`, `9999ed2` |
| Hold, engine | slack at least 0 | +5.0 ps at FF by the views; flat +2.6 ps at FF, crossings +12.4 ps | `signoff-25`, `own-14`, `9999ed2` |
| Static IR at virus power, partition | 0.6% | 0.567% VDD, 0.541% VSS (53.7 mW) | `signoff-17`, `fc3c94a` |
| Static IR at virus power, engine | 1.8% | own check 1.726% VDD, 1.767% VSS; the command reads 2.031% and 2.415% (its `tool:` row) | `own-14`, `signoff-25` |
| Clock skew | 80 ps in a partition, 100 ps through the hierarchy | partition 70.4 ps at SS, 56.0 ps at FF (own script); engine's own sinks 77.6 ps at SS, 58.8 ps at FF; through the hierarchy 97.6 ps at SS, 95.5 ps at FF (flat timing) | `own-14`, `9999ed2` |
| Slew | 320 ps | partition 0 pins (worst 282.5 ps); engine 0 pins (sign-off electrical passes) | `signoff-17`, `signoff-25` |
| Routing and DRC, engine | no violations | router 0; sign-off routing passes; DRC only the 1,011 M4.W.3 markers of its `tool:` row | `signoff-25` |
| Partition codes per cycle, sorted / clustered / random | 8.0 / 8.0 / 6.0 | 8.0 / 8.0 / 6.352 | `signoff-17` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | `signoff-17` |
| Engine codes per cycle, dictionary entries per cycle | 32.0, 1.0 | 32.0, 1.0 | engine bench |
| SLVT share of cells | at most 28% | 2.06% partition, 4.37% engine | `own-14` |
| Scan and BIST on the final netlists | pass | 38 chains shifted, BIST done with a clear fail map, and stuck bits named by the fail map (every bank, the remap buffer, one bank) | `own-14` |
| Coverage, lines and branches | at least 90% each | 100% and 100% at both levels | `signoff-17`, `signoff-25` |
| Mutants caught | 26 of 30 | partition 30 of 30, engine 29 of 30 (the survivor changes no engine output) | `signoff-17`, `signoff-25` |
| Outline | partition 13,133 um2, ratio 1.3 to 1.5; engine 108,084 um2 | 135.108 x 97.20 um (1.39); 279.936 x 386.10 um | `signoff-17`, `signoff-25` |

Closed: the specification, the RTL (frozen) with its testbenches, coverage and mutants, both syntheses, the partition to GDS with SIGNOFF PASS (`signoff-17`), its views with derate margins, the engine `b8` to GDS with every check of the sign-off command passing but its two `tool:` rows (`signoff-25`), flat timing and skew through the hierarchy (`own-14`), the engine's slew (`eelec-2`) and its own IR share (`irjoin-1`), the engine's hand-off views timed against flat timing at its ports (`vcompare-3`), scan, BIST and the stuck-bit cases on the final netlists, the IR document with its maps ([doc/power.rst](doc/power.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open, with what each needs:
- The sign-off command's engine IR and M4.W.3 checks are faulty (the `tool:` rows in the pending list); the project's own IR check and the partition's own DRC run stand in. Until the command passes them, the engine is not signed off.
- Thin margins on `b8`: skew through the hierarchy has 2.4 ps to spare at SS and 4.5 ps at FF, where partition 0's latest register comes 18.6 ps after partition 3's, because the clock stage aligns the partitions' pins at SS only; setup has 3.0 ps at SS.
- The electrical stage routes its own edits and repair buffers globally without the kept routes' demand, because the routes load before the incremental route opens; loading them inside it stopped the first hold repair on a router fault (`eelec-5`, design review H2). `b8`'s detailed route still ends with 0 violations.
- The release run `release-1` ([runs/release-1.rst](runs/release-1.rst)) is not finished: `make signoff` from an empty build folder, started on commit `3562430` and continued on `d700792`, after the engine's global route timing rounds stopped twice on a router fault (GRT-0228, an edge usage below zero) that `d700792` avoids by keeping buffers in those rounds' setup repair. Its partition is **SIGNOFF PASS** (29 passed; setup +2.42 ps at SS, hold +2.46 ps at FF). Its engine routes clean, but its sign-off **fails setup at SS** on two endpoints: the enable of clock gate `_72609_` at -11.5 ps (its launching register `next_table_left[8]` is clocked 362 ps after the gate, 327 ps on `b8`) and the crossing `table_word[160]` into partition 0 at -5.2 ps (+83.1 ps on `b8`). The engine's sign-off of the run is **SIGNOFF FAIL** (26 passed; failed: slack; open: the two `tool:` rows). Both misses need a new clock stage or wire fix and the stages after it again. The own checks and hand-off figures of the run are still to come. Every other figure in this README comes from `signoff-17`, `signoff-25` and `own-14` (`b8`), not from the release run.

The other pictures are in [doc/img/](doc/img): the routed partition, the routed engine of `signoff-16` and the IR maps.

## Test

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels in one lane beside the partition's flow through placement in another, `signoff run --early` on both levels, the four-state reset check, the floorplan check and the fault cases of the project's own checks. `make signoff` builds both levels to GDS from whatever the build folder holds (an empty one too), runs the whole sign-off of the partition and then of the engine, whose levels check reads the partition's run, then `make own-checks` and `make handoff`; stopped part-way, it goes on from its last finished stage when started again on the same build folder, and a checkout laid anew keeps the stages whose inputs' content is unchanged (`scripts/source_dates.py`). `make own-checks` runs scan shift, BIST through the TAP with its stuck-bit cases, utilization and outline, clock skew, flat timing, the engine's own IR check, the SLVT share and the four-state reset check on the final databases; `make handoff` writes the views of both levels and the figures of the integration notes (insertion delay, view ratios, crossing table, view comparison, IR maps, pictures); `make engine-views` and `make gather-views` write the hand-off views, and `make view-compare` times the engine's view against flat timing at its ports; `make view-min-ratio` measures the partition's earliest against latest output arrival, which sets the early derate of the partition's view in the engine's constraints; `make ir-maps` draws the IR maps of a sign-off run.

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
