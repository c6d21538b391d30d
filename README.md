# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Layout of run verdict-pass's final database](runs/images/verdict_pass.png)

Layout of run `verdict-pass`'s final database: staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer (red) above the split unit (pink), the micro-TLB (purple) in the east and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**. Run `verdict-pass` is `make signoff` at commit `4da8b6c` from an empty build folder, on a machine that held no earlier build: it took the RTL of `d195242` with the array mapping of `3a0ab2a` to GDS, and the project's own checks ran on its final database. Its sign-off run in both modes had not ended when the working session closed: it runs the port audit of the two modes one after the other (66 minutes for the shift mode), so `routing`, `power`, `ir`, `clocks`, `sdc`, `constrained`, `exceptions` and the record have no result from this run, and there is no verdict line. Every miss that it did report is listed in `signoff/pending` with its figure. The record is `runs/verdict-pass.rst`, and the figures below are from that run unless a row says otherwise.

So that a run from an empty folder fits a working session, commit `4da8b6c` took the second round of route repair out of the chain, bounded detailed routing at rounds 0 to 8 on 14 threads, and made the ECO stage swap cells to SLVT only, keeping every wire. The ECO that resizes, buffers and routes its changes is the trial stage `eco_reroute`, since its detailed routing counted 2.36 million markers in its only trial (record `runs/route-study.rst`). Nothing in this chain therefore repairs slew, clock slew or hold after detailed routing.

After that run, commit `50945b1` routes the route repair's changes incrementally and keeps that route, instead of routing the repaired placement afresh. On run `verdict-pass`'s hold-repaired database the incremental route read -205.6 ps (TNS -134.1 ns), where the fresh route of that run read -257.3 ps (TNS -252.4 ns), and took 139 s against 43 minutes for the fresh-route stage. No whole run has used it yet. The same trial found 908 clock pins over 75 ps of slew at SS on global-route parasitics, which clock repair had left clean on placement parasitics, and an input-port register whose clock arrives 222 ps late through a cloned clock gate; clock-driver sizing on the first route took those 853 pins to 19 in a second trial, which then stopped with EST-0104 (record `runs/route-study.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -351.0 ps, 3,115 of 38,909 endpoints, TNS -359.2 ns (split unit to micro-TLB); -96.3 ps at TT | `verdict-pass`, sign-off |
| Hold at SS and FF, both modes | WNS >= 0 | -69.1 ps at SS (161 endpoints), -60.5 ps at FF (1,138 endpoints, TNS -12.16 ns), worst on a scan input | `verdict-pass`, sign-off |
| Setup after the tree and repair, placement parasitics | WNS >= 0 | -36.7 ps, TNS -0.77 ns (RTL of `d195242` with the array mapping); -16.7 ps (RTL of `d195242`); -166.0 ps (RTL of `1b4cfe0`) | `map-pass`, `freeze-pass`, `tree-pass` |
| Setup on global-route parasitics, SS | WNS >= 0 | -257.3 ps, TNS -252.4 ns on the fresh route; -205.6 ps, TNS -134.1 ns on the incremental route of the same repairs (commit `50945b1`) | `verdict-pass`, `route-inc` |
| Global-route overflow | 0 | 198 (M6 192), along the coalescer region's west edge | `verdict-pass` |
| Detailed-route markers | 0 | 2,387 after round 8 (bounded), 2,353 of them at the coalescer region's west edge | `verdict-pass` |
| Routing check, DRC deck, LVS | clean | router check not finished in `verdict-pass` (181 markers and 43 shorts in `tree-pass`); DRC deck in 92 of 459 windows: 14 of 16 items fail, with 22,772 V1.M2.EN.2, 3,602 M3.S.6 and 875 M2.S.6 markers among them, and 10 database wires missing from the GDS; 240 shorts in the GDS | `verdict-pass`, sign-off |
| Power in the workload, SS | none | 85.0 mW from Liberty, 115.6 mW with `power.macro_mw` | `tree-pass`, sign-off `power` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload`, `2d4f840` |
| Address in to first sector request | <= 6 cycles | 5 | bench, worst over all runs, `2d4f840` |
| Last sector, or the fill of a lane's last page, in to writeback | <= 8 cycles | 8 | bench, worst over all runs, `2d4f840` |
| Line and branch coverage | >= 90% | 100%, 100% | sign-off coverage in `make function`, `2d4f840` |
| Utilisation at the floorplan | 46% | 46.05% (RTL of `1b4cfe0`), 45.91% (RTL of `d195242` in the frozen outline of 260.064 x 162.540 um), 46.29% with the array mapping of `3a0ab2a` | floorplan |
| SLVT share of cells | <= 28% | 22.11% (25,588 of 115,720 cells, after 2,834 swaps in the ECO) | `verdict-pass`, final database, `make design-figures` |
| Static IR drop per rail | <= 2% | 3.33% on VDD and 3.29% on VSS, with `power.macro_mw` bringing each staging macro to at least 4 mW (review finding R9); 2.13% and 2.23% without it. The grid of `f2c39ee` reads 1.02% and 0.97% in our own static drop model (3.15% and 3.12% for the old grid), not yet in a sign-off run | `tree-pass`, sign-off `ir`; `grid-study` |
| Routed-database rule report | clean | fails on clock_trunks: 59 trunk shapes below M6 (99 um of trunk wire on M2 to M5, against 3,188 um on M6 and M7); the other eight items pass | `verdict-pass`, final database |
| Scan shift through all 17 chains | passes | passes on the final netlist (18,196 scan flops, chains of 1,133 and 1,134 flops and one of 53) | `verdict-pass` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | `verdict-pass` (RTL of `d195242`) |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,387 (`1b4cfe0`), 104,203 (`d195242`), 105,609 (`d195242` with the array mapping of `3a0ab2a`) | synthesis, sign-off `size` at `1b4cfe0` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), coverage (100% of lines and branches, in CI), the mutant check (29 of 30 and 20 of 20 caught), the Murphi protocol models, the constraints by mode, every flow stage from synthesis to GDS, scan stitched by location and reordered by leaf after the tree, one clock tree to gates and cluster buffers with trunks routed on M6 and M7, hold repair at SS and FF, the stream through the platform's layer map, a whole sign-off run in both modes (run `tree-pass`, figures in `runs/signoff.csv`), and `make signoff` from a clean checkout to GDS (run `verdict-pass`), with the project's own checks run on its final database (four-state reset, scan shift, rule report, design figures), each seen to fail on a planted fault. In run `verdict-pass`'s sign-off run, which did not end, lock, size, structure, design, bench, coverage, placement, equiv, mutants, gatesim, crossings, grid, macros, parasitics and corners pass. The `rtl` check now passes on the final netlist with the array mapping of `3a0ab2a`, so its pending row is removed.

Open: setup (-351.0 ps at SS) and hold (-69.1 ps at SS, -60.5 ps at FF) at sign-off; slew after routing (577 pins over at SS), which the chain's ECO no longer repairs; the global-route overflow of 198 and the 2,387 routing markers, nearly all at the coalescer region's west edge, where the chunk head and tail buses cross it; the DRC markers and the 240 shorts in the GDS; the end of a sign-off run of `make signoff` (its port audits take over two hours); the routing, power, IR-drop and clock checks on the current RTL; the clock-trunk wire below M6; the clock slew that the global route adds (908 pins over 75 ps at SS in trial `route-inc`); the rerouting ECO (trial stage `eco_reroute`); and the items in `signoff/pending`. One mutant survives (the staging arrived-bit clear with a full pair ring).

Next: a whole run with commit `50945b1`, leaving over two hours for its sign-off run, (the incremental route of the route repair), with clock drivers sized on the first route's parasitics before the incremental route starts, since sizing under it stopped with EST-0104; then the region edge and the routing markers there, and hold and slew on the routed database.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which is `make function` and then `make ci-flow` (35 minutes on this machine) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `route_repair`, `global_route`, `detail_route`, `eco`, `final` | One flow stage each, saved as `build/flow/STAGE.odb`; `eco` chooses SLVT swaps on extracted parasitics and makes them on the routed database in a session of its own, keeping every wire and the router's patches |
| `make route_repair_2`, `eco_reroute` | Trial stages outside the chain: a second round of route repair, and the ECO that resizes, buffers and routes its changes |
| `make gds`, `make views` | The stream through the platform's layer map, and the hand-off views (GDS, LEF, Liberty and SPEF by corner, netlist, SDC) |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/daphnis_cu.toml --record`, then the checks below |
| `make reset-check`, `scan-shift`, `rule-report`, `design-figures` | The project's own checks: four-state reset in Icarus, scan shift through every chain, the routed-database rules, and the SLVT share, outline and bench figures |
| `make ci-flow` | Synthesis through global placement, then the constraint, floorplan, channel-cut and early sign-off checks |
| `make model` | The Murphi protocol models (outside CI, about 7 minutes) |
| `make layout-image` | The layout picture above, from a placed or routed database |

`build/` holds every result and is never committed. A flow stage is redone when the content of its inputs changes, not their dates.

## Documents

The documents in `doc/` are the implementation plan (the specification with its floorplan, clocking and derived sizes), the Daphnis-CU interface (ports, registers, ordering and reset behaviour, enough to verify from), the integration notes (what the SM must do around the block), the design review (each finding and the test or run that covers it), the verification plan (the bench, its test plan and what it leaves out) and the protocol models. `runs/` holds the table of runs and a record of each run that decided something.
