# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Final layout of run resaware-pass](runs/images/resaware_pass.png)

Cells of run resaware-pass's final database, whose placement is release 1.0's: staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer loop (red) in its region on the split unit's band (pink), the micro-TLB (purple) in its region beside the loop, the rest of the front end (lilac) in the north-east and east, and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

**Daphnis-CU is not signed off.** The latest whole sign-off run, of run `resaware-pass` (flow of `b8fbf5f`), ended with `SIGNOFF OPEN`, as release 1.0 (`155c9f1`) did. Every check that failed is on the list of open items in `signoff/pending`: setup, hold, slew, clock-pin slew, routing, the DRC deck, LVS and the address-latency goal of finding T1. The project's rule report fails too, on clock trunk wire below M6.

## Latest run: resaware-pass

Run `resaware-pass` (record `runs/resaware-pass.rst`) took release 1.0's databases up to hold repair through the flow of `b8fbf5f`: route repair that legalises only the cells its repairs changed and repairs hold at SS and FF, and a resistance-aware fresh global route (`runs/route-layers-trial.rst`), then detailed routing, the ECO, GDS and `make signoff`, whose sign-off run is recorded in `runs/signoff.csv`. Route repair and the global route ran as trial sessions with the committed stages' commands on their pinned thread counts, so this is not a run from an empty folder. The sign-off run ended with:

```
SIGNOFF OPEN daphnis_cu (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, record
```

| Target (specification) | Limit | resaware-pass | Release 1.0 | Check |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -76.8 ps, 326 of 38,025 endpoints, TNS -5.61 ns (coalescer loop into the micro-TLB); met at TT and FF | -184.3 ps, 1,351 endpoints, TNS -49.43 ns | sign-off `slack` |
| Setup on the global route after route repair, SS | gate about -47 ps | -16.5 ps, TNS -0.3 ns, no overflow | -150.6 ps, TNS -21.7 ns | stage `global_route` |
| Hold at SS, TT and FF, both modes | WNS >= 0 | -17.3 ps at SS and -15.0 ps at TT (one scan input), -15.8 ps at FF (53 endpoints, TNS -0.27 ns) | -84.5 / -84.5 / -87.6 ps (712 at FF) | sign-off `slack` |
| Slew and capacitance | Liberty's limits | slew over 320 ps on 488 pins at SS (worst 594 ps), 209 at TT, 176 at FF; capacitance passes | 324 / 107 / 105 pins | sign-off `electrical` |
| Detailed-route markers | 0 | 2,008 after round 8 (bounded), 720 of them in the request former | 825 | stage `detail_route` |
| Routing check, DRC deck, LVS | clean | router check 2,015 markers and 600 shorts, no open net; DRC deck in 92 of 459 windows: 81 markers in 9 rules that stock blocks do not break; LVS 208 shorts | 827 and 230; 21 in 3 rules; 115 | sign-off `routing`, `drc`, `lvs` |
| Clock slew at TT | 60 ps | 66.2 ps on 11 of 17,764 clock pins (one crossbar leaf) | 117.2 ps on 54 pins | sign-off `clocks` |
| Port-register skew | 5% of the period (47.2 ps) | 41.5 ps at SS, passes | 101.6 ps | sign-off `clocks` |
| Power in the workload, TT | none | 113.6 mW with `power.macro_mw` (74.7 mW in the macros) | 113.4 mW | sign-off `power` |
| Static IR drop per rail | <= 2% | 1.07% (7.49 mV) on the worse rail | 1.07% | sign-off `ir` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8 | 8 | sign-off `bench`, `goals` |
| Address in to first sector request | <= 6 cycles | 5, 6 for a store whose first chunk faults on a read-only hit, and 7 for the T1 store that leaves two empty chunks (fails) | 5 and 6 (the T1 case came after) | sign-off `bench`, `goals` |
| Last sector, or the last fill that a group's chunks wait for, in to writeback | <= 8 cycles | 8 | 8 | sign-off `bench`, `goals` |
| Line and branch coverage | >= 90% | 100% (1,198 of 1,198 lines, 413 of 413 branches) | 100% | sign-off `coverage` |
| Mutants caught | all | 30 of 30, 20 of 20 in control logic | the same | sign-off `mutants` |
| Utilisation at the floorplan | 46% | 45.87% (frozen outline 260.064 x 162.540 um, die area 42,270.8 um2 against the goal of 42,271) | the same | floorplan, sign-off `goals` |
| SLVT share of cells | <= 28% | 20.62% (24,453 of 118,570 cells) | 21.64% | `make design-figures` |
| Routed-database rule report | clean | fails on clock_trunks: 131 trunk shapes below M6 (the detailed router's jogs); the other eight items pass | 220 shapes | `make rule-report` |
| Scan shift through all 17 chains | passes | passes (17,764 scan flops, 4,492 shift cycles) | passes | `make scan-shift` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | passes | `make reset-check` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,193 synthesised, 118,570 placed | 117,109 placed | sign-off `size`, `power` |

Closed by this run: setup on the global route is within the gate for detailed routing (-16.5 ps against about -47 ps), port-register skew passes, the worst hold miss is a fifth of release 1.0's and the worst setup miss under half of it.

Open, each with its figure and cause in `signoff/pending` and the record:

- Setup, -76.8 ps: detailed routing loses 77 ps against the global route, and the coalescer loop's paths into the micro-TLB are some 25 cells deep with the launching clock 56 ps after the capturing one.
- Hold: one scan input by 17 ps, and the L1 return port's inputs by about 10 ps at FF. The chain's ECO swaps thresholds only and repairs no hold.
- Slew on 488 pins at SS: small drivers on 60 um nets across the north macro row, repaired on the first route of route repair only.
- Clock-pin slew at TT, 66.2 ps behind one crossbar leaf.
- 2,008 detailed-route markers, 600 shorts and 208 LVS shorts, most in the request former's dense mux cells, in the writeback band and at the coalescer region's west edge. The resistance-aware route also loads M6 more.
- Clock trunk wire below M6: 131 shapes, the detailed router's jogs near the trunks' pins.
- Run time: route repair (79 minutes here on six threads beside other runs) and the global route stage, which now routes (32.5 minutes on four threads), make a run from an empty folder about an hour longer than release 1.0's 5 h 39 min. CI is unchanged at about 44 minutes against the aim of 20. A timed session of stage `global_place` on eight threads (release 1.0's scan database, beside sign-off's port audits) spent 1,282 s in `global_placement` and 19 s in the repair after it, so the timing- and routability-driven placer itself is what CI waits for, not the electrical repair as read before.

Next: a lower placement density over the request former; slew repair after the resistance-aware route; useful skew or a tree balance for the coalescer loop's paths into the micro-TLB; hold repair of the last endpoints in the ECO; and trunk wiring held on M6 and M7 through detailed routing.

## Release 1.0

Release 1.0 is the project's last release. Its figures below are those of its own run; the latest run's are above. Release 1.0 is commit `155c9f1`, built by `make signoff` on a fresh clone from an empty build folder and then `make views` on its final database (record `runs/release-1.0.rst`). The run took 5 h 39 min from the empty folder to the verdict, of which 3 h 45 min was the flow and 1 h 53 min the sign-off run, most of that in two single-threaded parts of the command (the port audits and one tile of the routing check, each over 70 minutes). Started 13 minutes into a working session, it ended 5 h 53 min into it, so a whole run fits a session but leaves no time to spare, against the aim of about five hours. Its design is that of run `bank-pass` (RTL of `9035ff6`). Every stage up to the global route came out the same as in that run, but detailed routing on 14 threads did not repeat exactly (825 markers after round 8 against 775), so the routed figures differ a little from that run's. The sign-off run ended with:

```
SIGNOFF OPEN daphnis_cu (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record
```

Setup on the global route after route repair has stayed short of the gate for detailed routing (about -47 ps) through four different attempts since run `region-pass`, each recorded with its figures (`runs/tlb-pass.rst`, `runs/bank-pass.rst`). The design was routed at -150.6 ps so that routing, clock, hold and the ECO could be judged and the views built.

| Target (specification) | Limit | Release 1.0 | Check |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -184.3 ps, 1,351 of 38,025 endpoints, TNS -49.43 ns (writeback engine into the staging read address registers); met at TT | sign-off `slack` |
| Setup on the global route after route repair, SS | WNS >= 0 | -150.6 ps, TNS -21.7 ns (writeback engine into the staging read registers); best worst slack -120.5 ps in run `tlb-pass` | stage `global_route` |
| Hold at SS, TT and FF, both modes | WNS >= 0 | -84.5 ps at SS (112 endpoints), -84.5 ps at TT (264), -87.6 ps at FF (712, TNS -10.62 ns) | sign-off `slack` |
| Slew and capacitance | Liberty's limits | slew over 320 ps on 324 pins at SS (worst 473 ps), 107 at TT, 105 at FF; capacitance passes | sign-off `electrical` |
| Detailed-route markers | 0 | 825 after round 8 (bounded), at two places: east of the macro rows and at the coalescer region's west edge | stage `detail_route` |
| Routing check, DRC deck, LVS | clean | router check 827 markers and 230 shorts, no open net; DRC deck in 92 of 459 windows: 21 markers in 3 rules that stock blocks do not break; LVS 115 shorts | sign-off `routing`, `drc`, `lvs` |
| Clock slew at TT, port-register skew | 60 ps; 5% of the period | 117.2 ps on 54 of 17,764 clock pins (worst behind a cloned clock gate of the split unit); port skew 101.6 ps at SS on 57 of 2,815 port registers (mean 382.4 ps, worst an L1 return register) | sign-off `clocks` |
| Power in the workload, TT | none | 113.4 mW with `power.macro_mw` (74.7 mW in the macros) | sign-off `power` |
| Static IR drop per rail | <= 2% | 1.07% (7.49 mV) on the worse rail | sign-off `ir` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8 | sign-off `bench`, `goals` |
| Address in to first sector request | <= 6 cycles | 5, and 6 for a store whose first chunk faults on a read-only hit (finding T1) | sign-off `bench`, `goals` |
| Last sector, or the last fill that a group's chunks wait for, in to writeback | <= 8 cycles | 8 | sign-off `bench`, `goals` |
| Line and branch coverage | >= 90% | 100% (1,198 of 1,198 lines, 413 of 413 branches) | sign-off `coverage` |
| Mutants caught | all | 30 of 30, 20 of 20 in control logic | sign-off `mutants` |
| Utilisation at the floorplan | 46% | 45.87% (frozen outline 260.064 x 162.540 um, die area 42,270.8 um2 against the goal of 42,271) | floorplan, sign-off `goals` |
| SLVT share of cells | <= 28% | 21.64% (25,342 of 117,109 cells) | `make design-figures` |
| Routed-database rule report | clean | fails on clock_trunks: 220 trunk shapes below M6; the other eight items pass | `make rule-report` |
| Scan shift through all 17 chains | passes | passes on the final netlist (17 chains, 17,764 scan flops, 4,492 shift cycles) | `make scan-shift` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | `make reset-check` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,193 synthesised, 117,109 placed | sign-off `size`, `power` |

Closed in this release: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), coverage and the mutant check (every mutant caught, both in CI), the Murphi protocol models, the constraints by mode, every flow stage from synthesis to GDS, `make signoff` from a clean checkout to its verdict in one working session, the project's own checks, each seen to fail on a planted fault in `tests/cases/`, the hand-off views with the abstract's read-back check and the timing models' comparison with the block's own port timing, and the integration notes (pin map with budgets, keep-out, reserved tracks, supply layers, the IR share left for the SM, resets, scan and the limits of the views).

Open at the release (the latest figures are in the section above):

- Setup at SS, -184.3 ps after extraction. The writeback engine spreads across the band between the macro rows, its launching clocks arrive up to 70 ps after the capturing ones across the tree's two halves, and the coalescer loop feeds the micro-TLB in one cycle. Four attempts since run `region-pass` have not brought the global route within the gate.
- Hold, -87.6 ps at FF, mostly at the L1 return port registers, whose clock arrives late, and at the staging macros' write data. On run `bank-pass` the routed ECO repaired most of it in its own extraction, but its incremental detailed route left 3,072 markers against 775, so it is a trial stage outside the chain.
- Slew on 324 pins at SS, mostly in the staging read path.
- Clock-pin slew at TT behind one cloned clock gate, and the L1 return port registers up to 102 ps from the mean clock arrival at SS.
- 825 detailed-route markers, 230 shorts in the router check and 115 LVS shorts, at two places: east of the macro rows and at the coalescer region's west edge.
- Clock trunk wire below M6 (rule report).
- CI takes about 44 minutes against the aim of 20; global placement alone takes 25 to 30. On 12 threads it took 31.8 minutes (from the scan database of release 1.0, beside two single-threaded sign-off jobs) against 30.6 on 8 in the release run, so more threads do not shorten it. At its 30th minute it was in the electrical repair after placement, using little more than one core.

Next, as written at the release: hold the writeback engine compact around the bank channels, or change the plan's placement of it with the reason; balance the tree's two halves so that launching and capturing clocks agree on the engine's and the loop's paths; repair hold on the routed wire lengths without letting the incremental route move the setup paths it touches (run `route-hold-trial` fixed hold at the global route but lost 149 ps of setup that way); and keep the clock trunks off M5 in the global route.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

### Hand-off views

The views of record are release 1.0's; run `resaware-pass` built none. `make views` builds every view from the final database into `build/flow/views/` (after `make signoff`, or `make gds` for the views alone). Nothing there is committed.

| View | File | Made by |
|---|---|---|
| GDS | `daphnis_cu.gds` | `make gds`: the platform's stream step on the final DEF |
| Netlist, and netlist with supply pins | `daphnis_cu.v`, `daphnis_cu.pg.v` | stage `final` |
| SDC of each mode, and the flow's SDC | `daphnis_cu.func.sdc`, `daphnis_cu.shift.sdc`, `daphnis_cu.flow.sdc` | `constraints/` |
| LEF abstract, with the keep-out and the reserved M7 tracks open | `daphnis_cu.lef` | `flow/abstract.tcl`, read back by `scripts/abstract_check.tcl` |
| Timing models at SS, TT and FF, functional mode | `daphnis_cu.SS.lib`, `.TT.lib`, `.FF.lib` | `flow/views.tcl`, one corner a session, compared with the block's own port timing by `scripts/liberty_compare.py` |
| SPEF at SS, TT and FF | `daphnis_cu.SS.spef`, `.TT.spef`, `.FF.spef` | `flow/views.tcl` |
| Rule report | `daphnis_cu.rule_report.txt` | `scripts/rule_report.tcl` |

`make views` fails while the rule report fails, after it has written every view. The integration notes (`doc/integration.rst`) say how the SM top level uses each view and what rests on the register file's typical-only model.

## After the release

- `482dd02`: the bench builds the store of design review finding T1 whose lane 0 crosses alone from a writable into a read-only page and leaves two empty chunks. It reads 7 cycles against the limit of 6, so sign-off's goal on the address latency fails from this commit on (listed in `signoff/pending`). The bench, coverage and the mutant check still pass (sign-off run of the function checks with the two-empty-chunk case).

- Route repair and global route: route repair now legalises only the cells that its repairs changed, where `detailed_placement` and `optimize_mirroring` had turned and flipped some 44,000 cells after the first route, and it repairs hold at SS and FF on the global route. Stage `global_route` routes the repaired placement afresh with the router's resistance-aware layer assignment, which moves the critical long nets from the resistive lower layers to M6 and M7. On release 1.0's hold-repaired database this read -16.5 ps (TNS -0.3 ns) at the global route, with no hold miss at SS and no overflow, against -150.6 ps in release 1.0; the clock trunks' guides kept to M6 and M7 (record `runs/route-layers-trial.rst`). Run `resaware-pass` took this flow to sign-off (section above).

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which runs `make function` beside the flow of `make ci-flow` and then that target's checks side by side (44 minutes at `8a81b00` on a clean clone with an empty HOME, beside a detailed route of 14 threads: function checks 8 minutes, synthesis to global placement and the placed-design checks 44; they took 49 one after another; global placement alone takes 25 to 29 minutes, so the specification's aim of 20 is not met) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `route_repair`, `global_route`, `detail_route`, `eco`, `final` | One flow stage each, saved as `build/flow/STAGE.odb`. `eco` swaps threshold voltages on the extracted parasitics of the routed database and keeps every wire and the router's patches |
| `make route_repair_2` | Trial stage outside the chain: a second round of route repair |
| `make eco_route` | Trial stages outside the chain (`eco_route_repair`, `eco_route_detail`, `eco_route`): the routed ECO sizes, buffers and routes its changes on `eco.odb`, and keeps the routed result only if its extraction is no worse in any figure. On run `bank-pass` it was not kept and took 62 minutes, so the chain left it out from `155c9f1` |
| `make gds`, `make views` | The stream through the platform's layer map, and the hand-off views in `build/flow/views/`: GDS, the LEF abstract (read back and checked by `scripts/abstract_check.tcl`), timing models and SPEF at SS, TT and FF (each model compared with the block's own port timing by `scripts/liberty_compare.py`), netlists with and without supply pins, the SDC of each mode and the rule report |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/daphnis_cu.toml --record` on 12 cores with the reset check, scan shift and rule report beside it, then the design figures |
| `make reset-check`, `scan-shift`, `rule-report`, `design-figures` | The project's own checks: four-state reset in Icarus, scan shift through every chain, the routed-database rules, and the SLVT share, outline and bench figures |
| `tests/cases/abstract/run` | The abstract check on the built abstract and on six planted bad abstracts, after `make views` |
| `make ci-flow` | Synthesis through global placement, then the constraint, floorplan, channel-cut and early sign-off checks |
| `make model` | The Murphi protocol models (outside CI, about 7 minutes) |
| `make layout-image` | The layout picture above, from a placed or routed database |

`build/` holds every result and is never committed. The planted faults of the project's own checks are kept in `tests/cases/`. A flow stage is redone when the content of its inputs changes, not their dates.

## Documents

The documents in `doc/` are the implementation plan (the specification with its floorplan, clocking and derived sizes), the Daphnis-CU interface (ports, registers, ordering and reset behaviour, enough to verify from), the integration notes (what the SM must do around the block), the design review (each finding and the test or run that covers it), the verification plan (the bench, its test plan and what it leaves out) and the protocol models. `runs/` holds the table of runs and a record of each run that decided something.
