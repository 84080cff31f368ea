# Dahlgren-DICE

Dahlgren-DICE is the dictionary re-encode engine of a columnar scan accelerator, built in ASAP7 for 1.1 GHz. It evaluates each chunk's dictionary through a short expression, gives every distinct result a new dense code, and translates the chunk's row codes at 32 codes a cycle through four hardened gather partitions (`dice_gather`) inside the engine top (`dice_engine`), about 102,000 instances and 41 SRAM macros.

![Engine floorplan: the four partitions, the hash and dictionary macros, the channels and the M6 fabric bands (database of signoff-16)](doc/img/dice_engine_floorplan.png)

## Status

**The design is not signed off.** The partition `dice_gather` has SIGNOFF PASS; the engine `dice_engine` has not.

- The partition's whole run `signoff-17` (flow of commit `fc3c94a`) is **SIGNOFF PASS** with 29 checks passed: setup +3.25 ps at SS, hold +2.0 ps at FF, no slew pin over the limit, IR 0.567% VDD and 0.541% VSS against 0.6%, routing, DRC and LVS clean. It came from a wire ECO on the database of `signoff-14` that buffers slew nets without sizing flip-flops, lifts the late capturing leaves and clock gates by threshold voltage in place, and gives the late endpoints' own cells a faster flavour (`wire-4`). Its sink spread is 70.4 ps at SS (own script, limit 80 ps).
- The engine build `b2`, with an in-place stage that balances its clock branches by threshold voltage (`6_4_clock`) and the partition's new views, is **SIGNOFF OPEN** in `signoff-18` with 26 checks passed: setup +4.5 ps at SS and hold +2.5 ps at FF by the partition views, routing, LVS, clocks and levels (the partition's run passes on the same GDS) pass. Open are slew (35 pins), and IR and M4.W.3 under the command's `tool:` rows.
- Flat timing through the hierarchy on those databases (`own-7`): setup +1.5 ps at SS in `func` and `bist`, **-4.8 ps** in `shift` (the engine's scan enable tree into one clock gate), hold +1.2 ps at FF; skew through the hierarchy **116.4 ps** at SS (99.1 ps at FF) against 100 ps, now set by partition 0's clock pin, 23 ps later than partition 3's. Scan shift through all 38 chains and BIST through the TAP pass on these netlists.
- A rerouting ECO of the engine for its 35 slew pins left 558 routing violations (`eeco-1`) and was not taken; balancing the partitions' clock pins met the skew in flat timing (95.4 ps) but made the view read a table crossing into partition 0 at -6.5 ps (`own-8`), and is left off.

Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, partition, SS | slack at least 0 | +3.25 ps in `func` and `bist` (`resp_ready` into `pending[4]`), +7.2 ps in `shift` | `signoff-17`, `fc3c94a` |
| Hold, partition | slack at least 0 | +2.0 ps at FF | `signoff-17`, `fc3c94a` |
| Setup, engine, SS | slack at least 0 | +4.5 ps by the partition views (+8.3 ps in `shift`); flat +1.5 ps in `func` and `bist`, **-4.8 ps** in `shift`; crossings +27.1 ps | `signoff-18`, `own-7`, `fc3c94a` |
| Hold, engine | slack at least 0 | +2.5 ps at FF by the views; flat +1.2 ps at FF | `signoff-18`, `own-7`, `fc3c94a` |
| Static IR at virus power, partition | 0.6% | 0.567% VDD, 0.541% VSS (53.7 mW) | `signoff-17`, `fc3c94a` |
| Static IR at virus power, engine | 1.8% | own check **1.835%** VDD, 1.767% VSS on the previous engine database; the command reads 2.043% and 2.414% (its `tool:` row) | `ir-7`, `signoff-18` |
| Clock skew | 80 ps in a partition, 100 ps through the hierarchy | partition 70.4 ps at SS, 56.0 ps at FF (own script), 68.2 ps in flat timing; through the hierarchy **116.4 ps** at SS, 99.1 ps at FF | `wire-4`, `own-7` |
| Slew | 320 ps | partition 0 pins (worst 282.5 ps); engine **35 pins** (27 TAP set pins up to 356 ps, 5 partition table inputs over the view's 80 ps) | `signoff-17`, `signoff-18` |
| Routing and DRC, engine | no violations | router 0; sign-off routing passes; DRC only the 1,011 M4.W.3 markers of its `tool:` row | `signoff-18` |
| Partition codes per cycle, sorted / clustered / random | 8.0 / 8.0 / 6.0 | 8.0 / 8.0 / 6.352 | `signoff-17` |
| Gather latency without conflicts | at most 10 cycles | 7 cycles | `signoff-17` |
| Engine codes per cycle, dictionary entries per cycle | 32.0, 1.0 | 32.0, 1.0 | engine bench |
| SLVT share of cells | at most 28% | 0.98% partition, 1.33% engine | `own-4` |
| Scan and BIST on the final netlists | pass | 38 chains shifted, BIST done with a clear fail map | `own-7`, `fc3c94a` |
| Coverage, lines and branches | at least 90% each | 100% and 100% at both levels | `signoff-17`, `signoff-18` |
| Mutants caught | 26 of 30 | partition 30 of 30, engine 29 of 30 (the survivor changes no engine output) | `signoff-17`, `signoff-18` |
| Outline | partition 13,133 um2, ratio 1.3 to 1.5; engine 108,084 um2 | 135.108 x 97.20 um (1.39); 279.936 x 386.10 um | `signoff-17`, `signoff-18` |

Closed: the specification, the RTL (frozen) with its testbenches, coverage and mutants, both syntheses, the partition to GDS with SIGNOFF PASS (`signoff-17`), its views with derate margins, the engine `b2` to GDS with clean routing, its hand-off views' scripts (`eviews-2`), the IR document with its maps ([doc/power.rst](doc/power.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open, with what each needs:
- Engine slew: 27 TAP set pins on one TIEHI with 114 loads, 5 table inputs of partition 0 at the end of 133 um crossings, 3 pins of one ingress feed register. They need buffers and a reroute that converges: the rerouting ECO of `eeco-1` left 558 violations.
- Skew through the hierarchy (116.4 ps at SS): partition 0's clock pin is 23 ps late; bringing it forward (`own-8`) needs the table crossings into partition 0 shortened first.
- Flat `shift` setup (-4.8 ps): the engine's scan enable tree into the clock gate `_72630_`.
- Engine IR: the project's own check reads 1.835% on VDD against 1.8% (`ir-7`, previous engine database). The sign-off command's engine IR and M4.W.3 checks are faulty (the `tool:` rows in the pending list).
- No release run: `make signoff` has not run from an empty build folder on one commit for both levels.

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
