# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Placement of run tlb-pass after its global route](runs/images/tlb_pass.png)

Placement of run `tlb-pass` after the global route of route repair (commit `0680bcd`): staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer loop (red) in its region on the split unit's band (pink), the micro-TLB (purple) in its region beside the loop, and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**. The figures below come from the runs named in the last column, of two generations of the design.

The last sign-off figures are those of runs `verdict-pass` and `patch-pass`, on the RTL of `d195242`. Run `verdict-pass` is `make signoff` at `4da8b6c` from an empty build folder, with a whole sign-off run in both modes that ended `SIGNOFF FAIL`: 21 checks pass, and `routing`, `drc`, `lvs`, `slack`, `clocks` and `electrical` are open (`runs/signoff.csv`, record `runs/verdict-pass.rst`). Run `patch-pass` took the incremental route of route repair and the patch-keeping ECO to GDS and ran sign-off's layout, timing and power checks by group (record `runs/patch-pass.rst`).

Since then the worst path groups of the global route were cut at their cause (record `runs/tlb-pass.rst`). Commit `236608d` registers the writeback engine's pass in each staging bank and in the crossbar before it reaches a macro or a clock gate, merges the crossbar's word select and byte rotate so that the return latency stays at 7 cycles (8 on a bank clash), and leaves the port modules without clock gates. An output register after the coalescer loop was tried and withdrawn, because a store whose first chunk loses every byte to a fault on a micro-TLB hit would then send its first request in cycle 7 (design review, finding T1); the micro-TLB is held in a region beside the loop instead (`1d22e55`, `0680bcd`). Run `tlb-pass` took this design to the global route of route repair: setup -120.5 ps (TNS -49.4 ns) and hold -36.9 ps at SS, against -208.3 ps (TNS -76.4 ns) and -66.2 ps in run `region-pass`, with no overflow and every port register within 38.0 ps of their mean clock. It has not been routed in detail, so it has no sign-off figures, and its global route is still short of the -47 ps at which detailed routing should start.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -288.0 ps, 2,413 of 38,909 endpoints, TNS -209.8 ns (split unit to micro-TLB); -33.2 ps at TT | `patch-pass`, sign-off `slack` |
| Setup on the global route after route repair, SS | WNS >= 0 | -120.5 ps, TNS -49.4 ns (coalescer loop into the micro-TLB, writeback engine); -122.5 ps, TNS -21.0 ns with an output register after the loop (withdrawn); -208.3 ps, TNS -76.4 ns before `236608d` | `tlb-pass`; `outreg-trial`; `region-pass` |
| Hold at SS, TT and FF, both modes | WNS >= 0 | -188.9 ps at SS (248 endpoints), -172.3 ps at FF (1,238 endpoints, TNS -29.53 ns) at sign-off; -36.9 ps at SS on the global route of `tlb-pass` | `patch-pass`, sign-off `slack`; `tlb-pass` |
| Slew and capacitance | Liberty's limits | 295 pins over 320 ps at SS, worst 881 ps; one pin at 57.6 fF against 46.1 fF | `patch-pass`, sign-off `electrical` |
| Detailed-route markers | 0 | 2,475 after round 8 (bounded), 2,423 of them at the coalescer region's west edge | `patch-pass` |
| Routing check, DRC deck, LVS | clean | router check 2,489 markers and 781 shorts; DRC deck in 92 of 459 windows: 73 markers in 5 rules; LVS 206 shorts | `patch-pass`, sign-off |
| Clock slew at TT, port-register skew | 60 ps; 5% of the period | 360.4 ps on 99 of 18,196 clock pins and port skew 188.6 ps at sign-off; on the global route of `tlb-pass` 85 of 19,346 clock pins over 60 ps at TT (worst 122.1 ps at the root buffer's input) and no port register beyond 47.2 ps (worst +38.0 ps, probe script) | `patch-pass`, sign-off `clocks`; `tlb-pass` |
| Power in the workload, SS | none | 115.4 mW with `power.macro_mw` (74.6 mW in the macros) | `patch-pass` and `verdict-pass`, sign-off `power` |
| Static IR drop per rail | <= 2% | 1.06% on VDD (7.4 mV) and 1.01% on VSS | `patch-pass` and `verdict-pass`, sign-off `ir` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload`, `make function` at `dfd0620` |
| Address in to first sector request | <= 6 cycles | 5; 6 for a store whose first chunk faults on a read-only hit (finding T1); a store lane alone in two chunks that cross into a read-only page is not built and would read 7 | bench, `make function` at `dfd0620` |
| Last sector, or the last fill that a group's chunks wait for, in to writeback | <= 8 cycles | 8 | bench, `make function` at `dfd0620` |
| Line and branch coverage | >= 90% | 100% (1,198 of 1,198 lines, 413 of 413 branches) | sign-off `coverage`, `make function` at `dfd0620` |
| Mutants caught | all | 30 of 30, 20 of 20 in control logic | sign-off `mutants`, `make function` at `dfd0620` |
| Utilisation at the floorplan | 46% | 45.90% (RTL of `1d22e55`, frozen outline 260.064 x 162.540 um) | floorplan of `tlb-pass` |
| SLVT share of cells | <= 28% | 22.11% (25,588 of 115,720 cells) | `verdict-pass`, `make design-figures` |
| Routed-database rule report | clean | fails on clock_trunks: 59 trunk shapes below M6; the other eight items pass | `verdict-pass`, final database |
| Scan shift through all 17 chains | passes | passes on the final netlist | `verdict-pass` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | `verdict-pass` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 104,328 | synthesis of `tlb-pass` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), coverage and the mutant check (every mutant caught, both in CI), the Murphi protocol models, the constraints by mode, every flow stage from synthesis to GDS, `make signoff` from a clean checkout to a whole sign-off run with its figures recorded (run `verdict-pass`), with the project's own checks run on its final database and each seen to fail on a planted fault. In that run lock, size, structure, design, bench, coverage, placement, equiv, mutants, gatesim, crossings, grid, macros, parasitics, corners, power, sdc, constrained, exceptions, goals and faults pass, and IR drop passes (1.06% and 1.01%). The engine's pass and the staging reads are registered, and the port registers take the clock straight from the tree (`236608d`). The third review of the plan, for the changes after the freeze, is in the design review with its fixes (findings T1 to T9), and the bench's new cases cover findings T1 and B3 and catch the arrived-bit mutant that had survived every earlier draw.

Open: setup on the global route (-120.5 ps), where the coalescer loop's launching clocks arrive up to 103 ps after the capturing ones and the writeback engine's done test and context select lead into every bit of the pass; a cycle for the loop's output register elsewhere in the address path, which run `outreg-trial` showed is worth about 80 ps to the front; clock-pin slew over 60 ps at TT on 85 pins of the global route, and the clock-trunk wire below M6; detailed routing, the ECO, GDS and a whole sign-off run of the current design; an ECO that resizes and buffers on the routed database (its incremental detailed routing grew to 21 GB in round 0 on run `patch-pass`'s database, record `runs/route-study.rst`); the store whose one lane crosses alone from a writable into a read-only page, which leaves two empty chunks and would send its first request in cycle 7 (design review, finding T1); and the items in `signoff/pending`.

Commit `9035ff6`, after these runs, lets the staging banks select write address and data by bank alone, so that the stray check's lookup of 512 arrived bits reaches only the write enables (bench, coverage and mutants pass); it has not yet run in the flow. Two clock trials on run `tlb-pass`'s databases stayed off the main line (record `runs/tlb-pass.rst`): sizing the clock drivers on the route cut the clock pins over 60 ps at SS from 6,354 to 280 but cost 56 ps of setup, and clusters of 16 registers within 30 um brought the pins over 60 ps at TT from 85 to 11 while the incremental route read -165.5 ps, its worst path through the staging buffer's stray check into the macros' write data.

Next: balance the tree's leaf and root drivers so that launching and capturing clocks of the loop and the engine agree, and take the smaller clusters once the incremental route keeps what the repair gains; take the engine's done test off the pass choice's path; win a cycle in the address path so that the loop's output register can return; then detailed routing once the global route reads about -47 ps, and `make signoff`.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which runs `make function` beside the flow of `make ci-flow` and then that target's checks side by side (44 minutes at `8a81b00` on a clean clone with an empty HOME, beside a detailed route of 14 threads: function checks 8 minutes, synthesis to global placement and the placed-design checks 44; they took 49 one after another; global placement alone takes 25 to 29 minutes, so the specification's aim of 20 is not met) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `route_repair`, `global_route`, `detail_route`, `eco`, `eco_route`, `final` | One flow stage each, saved as `build/flow/STAGE.odb`. `eco` swaps threshold voltages on the extracted parasitics of the routed database and keeps every wire and the router's patches. `eco_route` then sizes, buffers and routes its changes, and keeps the routed result only if its extraction is no worse than `eco.odb` in any figure |
| `make route_repair_2` | Trial stage outside the chain: a second round of route repair |
| `make gds`, `make views` | The stream through the platform's layer map, and the hand-off views in `build/flow/views/`: GDS, the LEF abstract (read back and checked by `scripts/abstract_check.tcl`), timing models and SPEF at SS, TT and FF (each model compared with the block's own port timing by `scripts/liberty_compare.py`), netlists with and without supply pins, the SDC of each mode and the rule report |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/daphnis_cu.toml --record`, then the checks below |
| `make reset-check`, `scan-shift`, `rule-report`, `design-figures` | The project's own checks: four-state reset in Icarus, scan shift through every chain, the routed-database rules, and the SLVT share, outline and bench figures |
| `tests/cases/abstract/run` | The abstract check on the built abstract and on six planted bad abstracts, after `make views` |
| `make ci-flow` | Synthesis through global placement, then the constraint, floorplan, channel-cut and early sign-off checks |
| `make model` | The Murphi protocol models (outside CI, about 7 minutes) |
| `make layout-image` | The layout picture above, from a placed or routed database |

`build/` holds every result and is never committed. The planted faults of the project's own checks are kept in `tests/cases/`. A flow stage is redone when the content of its inputs changes, not their dates.

## Documents

The documents in `doc/` are the implementation plan (the specification with its floorplan, clocking and derived sizes), the Daphnis-CU interface (ports, registers, ordering and reset behaviour, enough to verify from), the integration notes (what the SM must do around the block), the design review (each finding and the test or run that covers it), the verification plan (the bench, its test plan and what it leaves out) and the protocol models. `runs/` holds the table of runs and a record of each run that decided something.
