# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Placement of run regpage-pass after detailed placement](runs/images/regpage_pass_placed.png)

Cells of the mended RTL after detailed placement in run `regpage-pass`: staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) in the west column, the staging logic and L1 return port (blue) in their region over the staging buffer, the crossbar (cyan) in the south-west of the LSU band and the south row's channels, the coalescer loop (red) in its region on the band, the micro-TLB (purple) in its region east of it, the split unit (salmon) across the band, the store check (pink) in the band's east half, the input register (orange) along the LSU pins, the rest of the back end (light blue) in the south-west corner, the rest of the front end (lilac) in the north-east, and the keep-out at the north-east corner. Repair buffers are grey. Drawn by `make layout-image`.

**Daphnis-CU is not signed off, and the mended RTL has no finished layout.** Three defects seen at the ports are mended in the RTL of `208b350` (a later instruction written back with the previous occupant's context, `STATUS.IDLE` reading 1 at a hand-over, and a store's address latency growing with the chunks that faults leave empty), and the mended RTL passes the function checks. Its layout reached detailed routing and no further: the router did not converge on the placement of run `regpage-pass` (99,839 markers after round 3) and was stopped, so no routed database, ECO, GDS, sign-off run or hand-off view of the mended RTL exists. The last finished layout and sign-off is run `resaware-pass` (RTL of `9035ff6`, `SIGNOFF OPEN`), and the hand-off views of record are release 1.0's (`155c9f1`). Both still hold the three defects, the instruction-table reuse among them. A `make signoff` of `2557da9` from a clean checkout, made on other machines, did route the mended RTL and ended `SIGNOFF FAIL` on items that `signoff/pending` lists with that run's figures (rows marked "clean run of 2557da9"). Three of its DRC rules were not named in its report, and the row `daphnis_cu:drc:rule/*` stands for them, so it also covers any DRC rule that a later layout breaks without a row of its own.

## Status

Figures of the RTL are from `make function` at `4916792` (RTL of `208b350`). Layout figures of the mended RTL are from run `regpage-pass` (RTL of `208b350`, flow of `51c4a2c`), which run `regpage-repeat` repeated exactly to the global route. The sign-off figures are from run `resaware-pass` (RTL of `9035ff6`, flow of `b8fbf5f`), whose sign-off run ended with:

```
SIGNOFF OPEN daphnis_cu (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, record
```

Its `goals` item was the address latency of finding T1, which the mended RTL meets.

| Target (specification) | Limit | Mended RTL (`208b350`): function checks, run `regpage-pass` | Run `resaware-pass` (RTL of `9035ff6`) | Check |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | not signed off; not routed in detail here. Clean run of `2557da9` elsewhere: output setup -7.9 ps at `lsu_req_ready` from the core reset synchroniser (its other slack figures were covered by `signoff/pending` and not seen) | -76.8 ps, 326 of 38,025 endpoints, TNS -5.61 ns; met at TT and FF | sign-off `slack` |
| Setup on the global route after route repair, SS | gate about -47 ps | -35.8 ps, TNS -1.6 ns, no overflow (route repair ended at -77.0 ps on its incremental route); worst a gating check into a lane-map clock gate whose clock is 125 ps early | -16.5 ps, TNS -0.3 ns, no overflow | stage `global_route` |
| Hold at SS, TT and FF, both modes | WNS >= 0 | not signed off; +5.3 ps at SS on the global route, -2.8 ps at FF after route repair | -17.3 / -15.0 / -15.8 ps | sign-off `slack` |
| Slew and capacitance | Liberty's limits | not read here. Clean run of `2557da9` elsewhere: capacitance over on 6 pins, worst 26.0 fF against 23.04 fF at `u_front.u_store_check._68578_/Y` | slew over 320 ps on 488 pins at SS | sign-off `electrical` |
| Detailed-route markers, routing check, DRC deck, LVS | clean | detailed routing stopped after round 3 at 99,839 markers (181,459 / 128,712 / 132,568 / 99,839 after rounds 0 to 3). Clean run of `2557da9` elsewhere: DRC deck M3.W.1 2, M5.AUX.3 6 and M6.AUX.3 4 markers on the south edge among the LSU pins, and three more rules not named here | 2,008 markers; router check 2,015 markers and 600 shorts; DRC deck 81 in 9 rules; LVS 208 shorts | stage `detail_route`, sign-off `routing`, `drc`, `lvs` |
| Clock slew at TT, port-register skew | 60 ps; 47.2 ps | not read | 66.2 ps on 11 pins; 41.5 ps (passes) | sign-off `clocks` |
| Power in the workload at TT, static IR drop | none; <= 2% per rail | not read | 113.6 mW; 1.07% | sign-off `power`, `ir` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8 | 8 | sign-off `bench`, `goals` |
| Address in to first sector request | <= 6 cycles | 5 for a load and 6 for a store on every measured case, the T1 stores and stores with 31 read-only lanes ahead included | 7 for the T1 store (fails) | sign-off `bench`, `goals`; the bench fails any case over 6 |
| Last sector, or the last fill that a group's chunks wait for, in to writeback | <= 8 cycles | 8 | 8 | sign-off `bench`, `goals` |
| Line and branch coverage | >= 90% | 100% (1,239 of 1,239 lines, 427 of 427 branches) | 100% | sign-off `coverage` |
| Mutants caught | all | 30 of 30, 20 of 20 in control logic | the same | sign-off `mutants` |
| Floorplan | frozen outline (46% at the RTL freeze) | 260.064 x 162.540 um; 49.84% of the core filled | 45.87% | floorplan check in CI, sign-off `goals` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | passes | `make reset-check` |
| SLVT share, rule report, scan shift | <= 28%; clean; passes | not run | 20.62%; fails on clock trunks (131 shapes); passes | `make design-figures`, `rule-report`, `scan-shift` |
| Synthesised cells (planned 98,000) | 1.5 x 98,000 | 117,571 | 105,193 | sign-off `size` |

Closed since run `resaware-pass`:

- The writeback engine takes each instruction-table entry exactly once per allocation.
- `STATUS.IDLE` reads 0 from the cycle after an acceptance.
- A store's first request leaves 6 cycles after acceptance on a micro-TLB hit however many of its lanes lie on read-only pages, and a load's after 5. A store stays two cycles in the input register while the store check compares its lanes' pages with the micro-TLB's entries, and a lane found on a read-only page faults there and has no need.
- The bench fails a run on any measured address latency over 6 cycles, judges `l1_rsp_ready` from the first cycle out of reset, and has directed cases for each of the three mends, each seen to fail on the RTL before them and passing on the RTL of `208b350` (Verification, sections Test plan and Mutants).
- Stage `global_route` repairs slew and capacitance again on its fresh route, in an incremental route (`2f6466a`). On run `regpage-repeat`'s route-repair database it buffered or resized 81 nets (80 slew violations, 1 capacitance) and left setup (-35.8 ps) and hold (+5.3 ps) as they were (record `runs/caprepair-route.rst`).

Open:

- Detailed routing of the mended RTL does not converge. In run `regpage-pass`, 45% of the markers of round 1 lie in the LSU band's south 20 um east of x = 120 um, where the store check's compare cells sit with the input register's flops under the LSU pins (10,300 to 11,400 pins in each 20 um bin after global placement), and 24% in the staging region's north-west channels, 73 to 88% full. The coalescer's and the micro-TLB's regions above the band hold half of their area empty, since the placer keeps other cells out of a region and each region carries the placer's fixed charge of about 1,400 um2 (record `runs/regpage-pass.rst`). Four placement trials did not help (record `runs/storecheck-room.rst`): the store check in the micro-TLB's region took 12 to 19% of the pins off the south strip, but pulled the micro-TLB away from the loop (-122.3 ps after hold repair against -65.4 ps), spread the crossbar along the south edge, and overflowed the first route of route repair on 3,450 tracks against 152; one site of padding on every store check cell changed nothing, since the global placer does not read it and the detailed placer moved no cell further for it.
- The items of the clean run of `2557da9`, each a row of `signoff/pending` with that run's figure: DRC M3.W.1 (2 markers at (158.13, 4.61) um), M5.AUX.3 (6) and M6.AUX.3 (4) on the south edge among the LSU pins, and three more DRC rules whose names are not known, under the row `daphnis_cu:drc:rule/*`; capacitance over 23.04 fF on 6 pins (worst 26.0 fF at an AOI21x1 of the store check 58 um from its one load); output setup -7.9 ps from the core reset synchroniser's second flop to `lsu_req_ready`, whose synchroniser sits at the west edge and reaches the input register's ready gate through four buffers. None of them was reproduced here, since no layout of the mended RTL has been routed in detail on this machine. The capacitance repair on the fresh global route (`2f6466a`) does not reach the item's two drivers, which that route estimates at 11.6 and 18.3 fF.
- Regressions against run `resaware-pass` that stay open against the store check's mend (`8252c57`, `ec3124c`, `8c5c3d2`, with `208b350`): detailed-route markers (99,839 after round 3 against 8,050), setup on the global route (-35.8 ps against -16.5 ps) and the outline's fill (49.84% against 45.87%, with the coalescer's region 127.7 by 28.5 um, more than twice as wide as tall, `FLW-0019`).
- Sign-off of the mended RTL. The other rows of `signoff/pending` carry the figures of run `resaware-pass` on the RTL before the mends: setup -76.8 ps, hold -17.3 ps, slew on 488 pins, clock-pin slew 66.2 ps, 2,015 router markers and 600 shorts, 81 DRC markers in 9 rules, 208 LVS shorts. The rule report fails on 131 clock-trunk shapes below M6.
- The hand-off views of record are release 1.0's, which predate the mends.
- The worst path on the mended RTL's global route is a gating check into a clock gate of the lane map, whose clock arrives about 125 ps before the launching register's.
- A run from an empty folder does not fit a working session: synthesis to the global route takes about 2 h 30 min, detailed routing about 3 h 30 min for nine rounds where it does not converge, and the sign-off run about 103 minutes. Later sessions resume from the build folder.
- CI takes 43 to 48 minutes beside a flow run and 32 minutes alone, against the aim of 20.

Next: a place for the store check between the band and the micro-TLB that keeps the micro-TLB against the loop, and a place for the crossbar off the band, judged by the first rounds of detailed routing on the global-route database, since the global route showed no overflow where the router failed. Then the chain through detailed routing, the ECO, GDS, `make signoff` and `make views`, with `signoff/pending`, the targets table and the views of record brought to its figures.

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

- Route repair legalises only the cells that its repairs changed and repairs hold at SS and FF on the global route, and stage `global_route` routes the repaired placement afresh with the router's resistance-aware layer assignment (`runs/route-layers-trial.rst`). Run `resaware-pass` took this flow to sign-off on release 1.0's RTL.
- The RTL mends and the store check (section Status), with the plan's freeze table and the design review's findings U1 to U8 for them, and the bench's directed cases and address-latency check.
- Route repair's first global route takes five rounds against overflow (`51c4a2c`): thirty cost the timing that the repairs could not take back (record `runs/staging-pass.rst`).
- The micro-TLB registers the page that the store check compares with each entry in the next cycle (`208b350`), which took the store check's broadcast nets off the LSU band (record `runs/regpage-pass.rst`).
- The floorplan gives the input register, split unit and store check one band along the LSU pins, with the coalescer's region on it and the micro-TLB's east of that (`38a9678`), and holds the staging logic and the L1 return port in a region over the staging buffer (`1f45699`, record `runs/band-trial.rst`). The floorplan check holds every region's members inside it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which runs `make function` beside the flow of `make ci-flow` and then that target's checks side by side (43 minutes 27 seconds at `2f6466a` on a clean clone with an empty HOME, beside a four-thread global route, the function checks taking 10 minutes of it; 32 minutes 20 seconds at `c183250` alone on the machine, so the specification's aim of 20 is not met) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `route_repair`, `global_route`, `detail_route`, `eco`, `final` | One flow stage each, saved as `build/flow/STAGE.odb`. `eco` swaps threshold voltages on the extracted parasitics of the routed database and keeps every wire and the router's patches |
| `make route_repair_2` | Trial stage outside the chain and CI: a second round of route repair, last run in run `clean-pass` at `2b29861` (record `runs/route-study.rst`); the chain has not needed it since the five-round first route of `51c4a2c` and the registered compare pages of `208b350` |
| `make eco_route` | Trial stages outside the chain (`eco_route_repair`, `eco_route_detail`, `eco_route`): the routed ECO sizes, buffers and routes its changes on `eco.odb`, and keeps the routed result only if its extraction is no worse in any figure. On run `bank-pass` (flow of `8a81b00`) it was not kept and took 62 minutes, so the chain left it out from `155c9f1`; it is outside CI and has not run since `8a81b00` |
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
