# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions (`dice_gather`) inside the engine top (`dice_engine`), about 102,000 instances and 41 SRAM macros.

![Engine floorplan: the four partitions, the hash and dictionary macros, the channels and the M6 fabric bands (GDS of the b6 engine of signoff-23)](doc/img/dice_engine_floorplan.png)

## Status

**The design is not signed off.** The partition `dice_gather` has SIGNOFF PASS; the engine `dice_engine` has not.

- The partition's whole run `signoff-17` (flow of commit `fc3c94a`) is **SIGNOFF PASS** with 29 checks passed: setup +3.25 ps at SS, hold +2.0 ps at FF, no slew pin over the limit, IR 0.567% VDD and 0.541% VSS against 0.6%, routing, DRC and LVS clean.
- The engine build `b6` passes every check of the sign-off command except its two `tool:` rows: **SIGNOFF OPEN** in `signoff-23` with 27 checks passed and only ir and drc open (flow of commit `7597da8`, on the route of `b4`). Setup is +0.9 ps at SS, hold +3.3 ps at FF, no pin is over its slew or capacitance limit, and clocks, routing, LVS and levels pass. The electrical repair now runs on the global route, ahead of detailed routing (`eelec-2`): tie cells per group of the TAP's set pins, buffers beside the partitions' far inputs and a slew margin for the estimate, so the 35 slew pins of `signoff-20` are gone.
- Two of the project's own checks fail on `b6` (`own-12`). The engine's clock tree ends 104.5 ps after its first sink at SS against 100 ps, because the electrical stage's second global route lengthened one clock gate's output net, and flat timing reads one crossing out of partition 1 at -0.2 ps of hold at FF, which the engine's session reads at +19.3 ps through the partition's view (`ehold-1`). Scan shift, BIST, SLVT share and the engine's own IR check pass, the last at 1.725% VDD and 1.767% VSS after the grid ECO joined the corner M9 straps (`irjoin-1`).
- The earlier build `b2` (`signoff-20`, `own-9`) passes flat timing and skew through the hierarchy but keeps 35 slew pins. A build that moved the electrical edits ahead of the one global route of `6_2_grt_repair` stopped on routing congestion (`eelec-3`).

Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, partition, SS | slack at least 0 | +3.25 ps in `func` and `bist` (`resp_ready` into `pending[4]`), +7.2 ps in `shift` | `signoff-17`, `fc3c94a` |
| Hold, partition | slack at least 0 | +2.0 ps at FF | `signoff-17`, `fc3c94a` |
| Setup, engine, SS | slack at least 0 | +0.9 ps in `func` and `bist`, +22.0 ps in `shift` by the partition views; flat +0.9 ps in `func` and `bist`, +19.0 ps in `shift`; crossings +21.8 ps | `signoff-23`, `own-12`, `7597da8` |
| Hold, engine | slack at least 0 | +3.3 ps at FF by the views; flat **-0.2 ps** at FF (partition 1 `resp_code[124]` into the egress) | `signoff-23`, `own-12`, `7597da8` |
| Static IR at virus power, partition | 0.6% | 0.567% VDD, 0.541% VSS (53.7 mW) | `signoff-17`, `fc3c94a` |
| Static IR at virus power, engine | 1.8% | own check 1.725% VDD, 1.767% VSS; the command reads 2.031% and 2.414% (its `tool:` row) | `own-12`, `signoff-23` |
| Clock skew | 80 ps in a partition, 100 ps through the hierarchy | partition 70.4 ps at SS, 56.0 ps at FF (own script); engine's own sinks **104.5 ps** at SS, 62.3 ps at FF; through the hierarchy **104.5 ps** at SS, 79.4 ps at FF (flat timing) | `own-12`, `7597da8` |
| Slew | 320 ps | partition 0 pins (worst 282.5 ps); engine 0 pins (sign-off electrical passes) | `signoff-17`, `signoff-23` |
| Routing and DRC, engine | no violations | router 0; sign-off routing passes; DRC only the 1,011 M4.W.3 markers of its `tool:` row | `signoff-23` |
| Partition codes per cycle, sorted / clustered / random | 8.0 / 8.0 / 6.0 | 8.0 / 8.0 / 6.352 | `signoff-17` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | `signoff-17` |
| Engine codes per cycle, dictionary entries per cycle | 32.0, 1.0 | 32.0, 1.0 | engine bench |
| SLVT share of cells | at most 28% | 2.06% partition, 4.20% engine | `own-12` |
| Scan and BIST on the final netlists | pass | 38 chains shifted, BIST done with a clear fail map (`own-12`); stuck bits named by the fail map (every bank, the remap buffer, one bank) on the `b2` netlists (`own-9`) | `own-12`, `own-9` |
| Coverage, lines and branches | at least 90% each | 100% and 100% at both levels | `signoff-17`, `signoff-23` |
| Mutants caught | 26 of 30 | partition 30 of 30, engine 29 of 30 (the survivor changes no engine output) | `signoff-17`, `signoff-23` |
| Outline | partition 13,133 um2, ratio 1.3 to 1.5; engine 108,084 um2 | 135.108 x 97.20 um (1.39); 279.936 x 386.10 um | `signoff-17`, `signoff-23` |

Closed: the specification, the RTL (frozen) with its testbenches, coverage and mutants, both syntheses, the partition to GDS with SIGNOFF PASS (`signoff-17`), its views with derate margins, the engine `b6` to GDS with every check of the sign-off command passing but its two `tool:` rows (`signoff-23`), the engine's slew (`eelec-2`) and its own IR share (`irjoin-1`), the engine's hand-off views timed against flat timing at its ports (`vcompare-2`, on `b2`), scan and BIST on the final netlists, the IR document with its maps ([doc/power.rst](doc/power.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open, with what each needs:
- Skew through the hierarchy on `b6`: 104.5 ps at SS against 100 ps. The electrical stage routes the whole design globally a second time, which gave the accumulator's clock gate an output net of 12.5 fF for 6.4 fF, and the clock stage has no faster flavour left on that branch. The fix is in the tree (a stronger gate or no delay buffers on that branch) or in a stage that keeps the clock nets' global routes.
- Flat hold at FF on `b6`: -0.2 ps on one crossing out of partition 1, which the partition's view reads 19.5 ps optimistic, so the engine's hold step needs that output read flat.
- The sign-off command's engine IR and M4.W.3 checks are faulty (the `tool:` rows in the pending list).
- No release run: `make signoff` has not run from an empty build folder on one commit for both levels. It takes longer than a working session (about five hours for the engine alone).

The other pictures are in [doc/img/](doc/img): the routed partition, the routed engine of `signoff-16` and the IR maps.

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
