# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Final layout of run bank-pass](runs/images/bank_pass.png)

Cells of run `bank-pass`'s final database (RTL of `9035ff6`, flow of `8a81b00`): staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer loop (red) in its region on the split unit's band (pink), the micro-TLB (purple) in its region beside the loop, and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**. The figures below come from run `bank-pass` unless a row names another run (record `runs/bank-pass.rst`). That run took the RTL of `9035ff6` from synthesis to the global route and the flow of `8a81b00` through detailed routing, the ECO, fill and the stream, and sign-off ran on its final database in four groups side by side (`--only`, each with its own output folder). No whole `make signoff` run has been made on this design, so there is no verdict line and no new row in `runs/signoff.csv`; the last whole run is `verdict-pass` (`make signoff` at `4da8b6c` on the RTL of `d195242`, `SIGNOFF FAIL`).

In those groups size, structure, placement, grid, macros, power, ir, equiv, crossings, gatesim, parasitics, corners, sdc, constrained and exceptions pass. Antenna does not apply (the kit has no antenna rules), and goals measured the die area only, since the bench did not run in the group. Routing, drc, lvs, slack, electrical and clocks fail, with every miss listed in `signoff/pending`.

Setup on the global route after route repair has stayed short of the gate for detailed routing (about -47 ps) through four different attempts since run `region-pass`, each recorded with its figures (`runs/tlb-pass.rst`, `runs/bank-pass.rst`). Run `bank-pass` was routed at -150.6 ps so that routing, clock, hold and the ECO could be judged on the current design. Setup after extraction is -187.8 ps at SS, against -288.0 ps on run `patch-pass`, and met at TT.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -187.8 ps, 1,350 of 38,025 endpoints, TNS -54.39 ns (split unit through the coalescer loop to the micro-TLB); met at TT | sign-off `slack` |
| Setup on the global route after route repair, SS | WNS >= 0 | -150.6 ps, TNS -21.7 ns (writeback engine into the staging read registers); best worst slack -120.5 ps in `tlb-pass` | `bank-pass`; `tlb-pass` |
| Hold at SS, TT and FF, both modes | WNS >= 0 | -82.1 ps at SS (116 endpoints), -84.4 ps at TT (262), -86.2 ps at FF (772, TNS -11.02 ns) | sign-off `slack` |
| Slew and capacitance | Liberty's limits | slew over 320 ps on 345 pins at SS (worst 461 ps), 122 at TT, 119 at FF; capacitance passes | sign-off `electrical` |
| Detailed-route markers | 0 | 775 after round 8 (bounded), 389 of them in one 20 um square east of the macro rows | detailed route |
| Routing check, DRC deck, LVS | clean | router check 776 markers and 216 shorts, no open net; DRC deck in 92 of 459 windows: 27 markers in 5 rules; LVS 94 shorts | sign-off `routing`, `drc`, `lvs` |
| Clock slew at TT, port-register skew | 60 ps; 5% of the period | 113.2 ps on 59 of 17,764 clock pins (worst behind a cloned clock gate of the split unit); port skew 102.1 ps at SS on 57 of 2,815 port registers (mean 381.9 ps, worst an L1 return register) | sign-off `clocks` |
| Power in the workload, TT | none | 113.4 mW with `power.macro_mw` (74.7 mW in the macros) | sign-off `power` |
| Static IR drop per rail | <= 2% | 1.07% (7.49 mV) on the worse rail | sign-off `ir` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload`, `make function` at `dfd0620` |
| Address in to first sector request | <= 6 cycles | 7 for a store whose lane 0 crosses alone from a writable into a read-only page and leaves two empty chunks (finding T1), so the goal fails; 6 for a store whose first chunk faults on a read-only hit; 5 for every other shape | bench, sign-off run of the function checks with the two-empty-chunk case |
| Last sector, or the last fill that a group's chunks wait for, in to writeback | <= 8 cycles | 8 | bench, `make function` at `dfd0620` |
| Line and branch coverage | >= 90% | 100% (1,198 of 1,198 lines, 413 of 413 branches) | sign-off `coverage`, `make function` at `dfd0620` |
| Mutants caught | all | 30 of 30, 20 of 20 in control logic | sign-off `mutants`, `make function` at `dfd0620` |
| Utilisation at the floorplan | 46% | 45.87% (frozen outline 260.064 x 162.540 um, die area 42,270.8 um2 against the goal of 42,271) | floorplan |
| SLVT share of cells | <= 28% | 21.39% (25,046 of 117,109 cells) | `make design-figures` |
| Routed-database rule report | clean | fails on clock_trunks: 264 trunk shapes below M6; the other eight items pass | `make rule-report` |
| Scan shift through all 17 chains | passes | passes on the final netlist (17,764 scan flops) | `make scan-shift` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | `make reset-check` at `98c3be5` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,193 synthesised, 117,109 placed | sign-off `size`, `power` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing, with the address-latency miss of finding T1 reported as a figure), coverage and the mutant check (every mutant caught, both in CI), the Murphi protocol models, the constraints by mode, every flow stage from synthesis to GDS with the routed ECO stage, `make signoff` from a clean checkout to a whole sign-off run (run `verdict-pass`), the project's own checks on the final database, each seen to fail on a planted fault in `tests/cases/`, and the hand-off views by `make views` with the abstract's read-back check and the timing models' comparison with the block's own port timing (tried on run `patch-pass`'s final database). The integration notes give the pin map with budgets, the keep-out, the reserved tracks, the supply layers, the IR share left for the SM, resets, scan and the limits of the views.

Open: setup at SS (-187.8 ps after extraction), whose causes are the writeback engine spread across the band between the macro rows, launching clocks up to 70 ps after capturing ones across the tree's two halves, and the coalescer loop into the micro-TLB; hold (-86.2 ps at FF) and slew, which the routed ECO repairs but whose incremental detailed route leaves 3,072 markers against 775 and costs 46 ps of setup, so the chain keeps the swap-only result; 775 routing markers and 94 LVS shorts in two places, east of the macro rows and at the coalescer region's west edge; clock trunk wire below M6; CI at 44 minutes against the aim of 20; the store whose one lane crosses alone from a writable into a read-only page, which leaves two empty chunks and sends its first request in cycle 7 (design review, finding T1; the bench case reads 7 and sign-off's address-latency goal fails); a whole `make signoff` run and the release run of the current design; and the items in `signoff/pending`.

Next: hold the writeback engine compact around the bank channels, or change the plan's placement of it with the reason; balance the tree's two halves so that launching and capturing clocks agree on the engine's and the loop's paths; find why the incremental detailed route converges so slowly, so that the routed ECO can be kept; then the release run.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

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
