# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Layout of run patch-pass's final database](runs/images/patch_pass.png)

Layout of run `patch-pass`'s final database: staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer (red) above the split unit (pink), the micro-TLB (purple) in the east and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**. Three runs give the figures below, each named in the last column.

Run `verdict-pass` is `make signoff` at commit `4da8b6c` from an empty build folder: the RTL of `d195242` with the array mapping of `3a0ab2a`, taken to GDS, with a whole sign-off run in both modes. Its sign-off run ended in the next working session on the same build folder with `SIGNOFF FAIL`: 21 checks pass, `routing`, `drc`, `lvs`, `slack`, `clocks` and `electrical` are open, and `rtl` and `ir` fail only because their pending rows had nothing left under them (both rows are now removed). Its figures are in `runs/signoff.csv`. Its routing check counted 66,745 markers over the whole die, and noted that no wire had a patch: the ECO stage wrote its database after extraction, which drops the detailed router's patches. Record `runs/verdict-pass.rst`.

Run `patch-pass` is the first run to GDS with commit `50945b1` (route repair routes its changes incrementally and keeps that route) and commit `34f62e2` (the ECO chooses its swaps on extracted parasitics and makes them on the routed database in a session of its own, keeping the patches; the final stage drops the route guides). It reused run `verdict-pass`'s stages to hold repair, whose inputs are unchanged. Sign-off ran on it as three `--only` runs side by side (routing, DRC and LVS; timing; power and IR drop), not as a whole run, so it has no verdict line. With the patches kept, the routing check reads 2,489 markers where it read 66,745, the DRC deck 73 markers where it read 27,386, and every database wire is in the GDS; setup at SS improved from -351.0 ps to -288.0 ps, but hold got worse, from -69.1 ps to -188.9 ps, mostly at the L1 return port's input registers, whose clocks arrive late, and clock slew at TT rose from 80.7 ps to 360.4 ps: the incremental route keeps the first route's clock wires. Record `runs/patch-pass.rst`.

Commit `f9de1cb`, after both runs, stands the coalescer region on the split unit's band. Run `region-pass` is `make global_route` on it: the route repair's first route left no overflow and read -279.3 ps, against an overflow of 166 and -507.6 ps with the old region, and after repair the incremental route read -208.3 ps (TNS -76.4 ns) and hold -66.2 ps, against -205.6 ps (TNS -134.1 ns) and -154.1 ps in run `patch-pass`; 989 clock pins are still over 75 ps of slew on that route (record `runs/route-study.rst`). It has not been routed in detail yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -288.0 ps, 2,413 of 38,909 endpoints, TNS -209.8 ns (split unit to micro-TLB); -33.2 ps at TT; -351.0 ps in `verdict-pass` | `patch-pass`, sign-off `slack` |
| Hold at SS, TT and FF, both modes | WNS >= 0 | -188.9 ps at SS (248 endpoints), -172.3 ps at FF (1,238 endpoints, TNS -29.53 ns), worst at the input port register `u_back.u_l1_return.return_data[231]`; -69.1 ps at SS in `verdict-pass` | `patch-pass`, sign-off `slack` |
| Slew and capacitance | Liberty's limits | 295 pins over 320 ps at SS, worst 881 ps; one pin at 57.6 fF against 46.1 fF | `patch-pass`, sign-off `electrical` |
| Setup after the tree and repair, placement parasitics | WNS >= 0 | -36.7 ps, TNS -0.77 ns (RTL of `d195242` with the array mapping); -86.6 ps with the region of `f9de1cb` (trial) | `verdict-pass`; route study |
| Setup on the route repair's first global route, SS | WNS >= 0 | -279.3 ps, overflow 0 (region of `f9de1cb`); -507.6 ps, overflow 166 | `region-pass`; `patch-pass` |
| Setup on the global route of the repaired placement, SS | WNS >= 0 | -208.3 ps, TNS -76.4 ns, hold -66.2 ps (region of `f9de1cb`); -205.6 ps, TNS -134.1 ns, hold -154.1 ps (incremental route); -257.3 ps on the fresh route of `verdict-pass` | `region-pass`; `patch-pass` |
| Detailed-route markers | 0 | 2,475 after round 8 (bounded), 2,423 of them at the coalescer region's west edge (x = 104 to 126 um, y = 0 to 60 um) | `patch-pass` |
| Routing check, DRC deck, LVS | clean | router check 2,489 markers and 781 shorts, no open net; DRC deck in 92 of 459 windows: 73 markers in 5 rules (M4 and M5 spacing, M4 bends), at the same region edge but 12; LVS 206 shorts, no database wire missing from the GDS | `patch-pass`, sign-off |
| Clock slew at TT, port-register skew | 60 ps; 5% of the period | 360.4 ps on 99 of 18,196 clock pins; port skew 188.6 ps at SS on 103 of 2,812 port registers (the incremental route keeps the first route's clock wires); 80.7 ps on 32 pins and 54.6 ps on 23 registers in `verdict-pass` | `patch-pass`, sign-off `clocks` |
| Power in the workload, SS | none | 115.4 mW with `power.macro_mw` (74.6 mW in the macros) | `patch-pass` and `verdict-pass`, sign-off `power` |
| Static IR drop per rail | <= 2% | 1.06% on VDD (7.4 mV) and 1.01% on VSS, with `power.macro_mw` bringing each staging macro to at least 4 mW (review finding R9), worst at a staging macro | `patch-pass` and `verdict-pass`, sign-off `ir` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload`, `verdict-pass` |
| Address in to first sector request | <= 6 cycles | 5 | bench, worst over all runs, `verdict-pass` |
| Last sector, or the fill of a lane's last page, in to writeback | <= 8 cycles | 8 | bench, worst over all runs, `verdict-pass` |
| Line and branch coverage | >= 90% | 100%, 100% | sign-off `coverage`, `verdict-pass` |
| Utilisation at the floorplan | 46% | 46.29% (RTL of `d195242` with the array mapping of `3a0ab2a`, outline 260.064 x 162.540 um) | floorplan |
| SLVT share of cells | <= 28% | 22.11% (25,588 of 115,720 cells, after 2,834 swaps in the ECO); 21.03% of 121,562 before fill after 2,828 swaps in `patch-pass` | `verdict-pass`, `make design-figures`; `patch-pass`, ECO log |
| Routed-database rule report | clean | fails on clock_trunks: 59 trunk shapes below M6 (99 um of trunk wire on M2 to M5, against 3,188 um on M6 and M7); the other eight items pass | `verdict-pass`, final database |
| Scan shift through all 17 chains | passes | passes on the final netlist (18,196 scan flops, chains of 1,133 and 1,134 flops and one of 53) | `verdict-pass` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | `verdict-pass` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,591 | `verdict-pass`, sign-off `size` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), coverage (100% of lines and branches, in CI), the mutant check (29 of 30 and 20 of 20 caught), the Murphi protocol models, the constraints by mode, every flow stage from synthesis to GDS, scan stitched by location and reordered by leaf after the tree, one clock tree to gates and cluster buffers with trunks routed on M6 and M7, hold repair at SS and FF, the stream through the platform's layer map, and `make signoff` from a clean checkout to GDS with a whole sign-off run in both modes to its verdict and its figures recorded (run `verdict-pass`), with the project's own checks run on its final database (four-state reset, scan shift, rule report, design figures), each seen to fail on a planted fault. In that run lock, size, structure, design, bench, coverage, placement, equiv, mutants, gatesim, crossings, grid, macros, parasitics, corners, power, sdc, constrained, exceptions, goals and faults pass. IR drop passes with the grid of `f2c39ee` (1.06% and 1.01%). The ECO no longer drops the router's patches (`34f62e2`). The final database is 318.7 MB in place of 452.5 MB, so by sign-off's own memory sizing two of its tool runs fit side by side where one did; no whole sign-off run has used it yet.

Open: setup (-288.0 ps at SS) and hold (-188.9 ps at SS, -172.3 ps at FF) at sign-off, 136 of the hold misses at SS on the L1 return port's input registers, whose clocks arrive late; slew after routing (295 pins over at SS), which the chain's ECO does not repair; the 2,475 routing markers and the 781 shorts at the coalescer region's west edge, with the DRC markers and the 206 LVS shorts there; clock slew at TT and port-register skew, both far worse on the incremental route (360.4 ps and 188.6 ps); the clock-trunk wire below M6; the rerouting ECO (trial stage `eco_reroute`); detailed routing and a whole sign-off run of `f9de1cb`; and the items in `signoff/pending`. One mutant survives (the staging arrived-bit clear with a full pair ring).

Next: clock wires routed afresh at the end of route repair, or clock drivers sized on the first route's parasitics before the incremental route starts, since the incremental route kept the first route's clock wires and with them 360.4 ps of clock slew and the late clocks that fail hold at the L1 return port; `make signoff` on commit `f9de1cb` or later; and an ECO that repairs hold and slew after routing: the rerouting ECO, tried again with the patches kept, routed without the millions of markers of its first trial but left 17,442 and read -476.8 ps after extraction (record `runs/route-study.rst`).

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
