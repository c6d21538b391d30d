# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Layout of run tree-pass after detailed routing](runs/images/tree_pass.png)

Layout of run `tree-pass` after detailed routing and fill: staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer (red) above the split unit (pink), the micro-TLB (purple) in the east and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**. Run `tree-pass` is the first to reach GDS and a whole sign-off run (`SIGNOFF FAIL`, every miss listed in `signoff/pending`). It took the RTL of commit `1b4cfe0` from synthesis to GDS with the flow scripts of commit `7520d17` on eight threads, and sign-off ran on a checkout of commit `09ee45e`, whose RTL and flow scripts are the run's. Its record is `runs/tree-pass.rst`. The sign-off run was started by hand and not by `make signoff`, because the RTL on `main` had moved on by then.

After that run, commit `d195242` changed the writeback engine for the worst setup path that run `tree-pass` reported after detailed placement (-100.2 ps), as listed in the implementation plan, section "RTL freeze", and commit `7994c4f` holds the frozen outline as fixed figures. Run `freeze-pass` took that RTL to global routing (-164.1 ps on the fresh global route) and was stopped in detailed routing once commit `3a0ab2a` changed synthesis.

Run `map-pass` took the current RTL with the array mapping of `3a0ab2a` from synthesis to global routing with the flow scripts of commit `bcd812f` (record `runs/map-pass.rst`). It added slew repair on the first global route (commit `22e0fb9`, 398 buffers on 222 nets, -285.0 to -210.8 ps before setup repair) and reached -147.7 ps after repair, but the fresh global route read -321.2 ps (TNS -306.1 ns) with an overflow of 203 in 11 gcells, and 322 pins over their slew limit again. Its detailed routing was stopped in round 1.

Run `clean-pass` is `make signoff` at commit `2b29861` from an empty build folder (record `runs/clean-pass.rst`), the first run with the clock-driver sizing of `3f4ca75`, the ECO stage of `3d7c151` and the grid of `f2c39ee` together. It repeated run `map-pass` exactly up to hold repair, read -405.1 ps (TNS -327.2 ns) with an overflow of 170 on its fresh global route, and was in detailed routing (965 markers after round 13 of 20, the late rounds taking up to 20 minutes each) when the working session closed, so no sign-off figure of the current RTL exists yet. Its stage databases stay in its build folder on this machine, and `make signoff` at `2b29861` continues from the last finished stage.

The route study (record `runs/route-study.rst`) read run `map-pass`'s fresh route again: the misses lie mostly at the register files' inputs, on a few hundred nets that the fresh route detoured far beyond the first route (one write-data net from 143 to 392 um). Judged at global routing on run `map-pass`'s placement, a second round of route repair (commit `508cf45`, stage `route_repair_2`) took the fresh route from -321.2 to -217.3 ps, and keeping the relief region's extra reserve to M2 (commit `d354b39`) ended 29 M3 gcell edges that the router read as 65,535 tracks, with -300.2 ps on that placement but -507.6 ps against -387.0 ps on the first route of the next placement it met. Timing-driven global routing gave nothing. Run `repair2-pass`, at `508cf45` from global placement with the `clean-pass` stages up to scan reused, was in its second round of route repair when the session closed: the route that opens that round read -257.3 ps (TNS -252.4 ns) with an overflow of 198, against -405.1 ps for run `clean-pass`'s fresh route of a nearly equal placement. The bench figures below are from `make function` at the current RTL.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode, extracted, OCV | WNS >= 0 at 943 ps | -621.8 ps, 4,455 of 39,050 endpoints, TNS -679.2 ns | `tree-pass`, sign-off |
| Hold at SS and FF, both modes | WNS >= 0 | -37.7 ps at SS (scan inputs), -89.3 ps at FF (staging macros' write data) | `tree-pass`, sign-off |
| Setup after the tree and repair, placement parasitics | WNS >= 0 | -36.7 ps, TNS -0.77 ns (RTL of `d195242` with the array mapping); -16.7 ps (RTL of `d195242`); -166.0 ps (RTL of `1b4cfe0`) | `map-pass`, `freeze-pass`, `tree-pass` |
| Setup on global-route parasitics, SS | WNS >= 0 | -405.1 ps, TNS -327.2 ns, and -321.2 ps, TNS -306.1 ns (RTL of `d195242` with the array mapping); -217.3 ps with a second round of route repair on `map-pass`'s placement; -164.1 ps (RTL of `d195242`); -599.4 ps (RTL of `1b4cfe0`) | `clean-pass`, `map-pass`, `route-study`, `freeze-pass`, `tree-pass` |
| Global-route overflow | 0 | 170 (`clean-pass`); 203 in 11 gcells (`map-pass`); 0 (`tree-pass`, `freeze-pass`) | `clean-pass`, `map-pass`, `tree-pass`, `freeze-pass` |
| Detailed-route markers | 0 | 965 after round 13 of 20, still routing (`clean-pass`); 179 after round 12 (bounded at 12 rounds, `tree-pass`) | `clean-pass`, `tree-pass` |
| Routing check, DRC deck, LVS | clean | 181 router markers and 43 shorts; 19 DRC markers in 92 of 459 windows; 26 shorts in the GDS | `tree-pass`, sign-off |
| Power in the workload, SS | none | 85.0 mW from Liberty, 115.6 mW with `power.macro_mw` | `tree-pass`, sign-off `power` |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload`, `2d4f840` |
| Address in to first sector request | <= 6 cycles | 5 | bench, worst over all runs, `2d4f840` |
| Last sector, or the fill of a lane's last page, in to writeback | <= 8 cycles | 8 | bench, worst over all runs, `2d4f840` |
| Line and branch coverage | >= 90% | 100%, 100% | sign-off coverage in `make function`, `2d4f840` |
| Utilisation at the floorplan | 46% | 46.05% (RTL of `1b4cfe0`), 45.91% (RTL of `d195242` in the frozen outline of 260.064 x 162.540 um), 46.29% with the array mapping of `3a0ab2a` | floorplan |
| SLVT share of cells | <= 28% | 18.40% (21,807 of 118,512 cells) | `tree-pass`, final database, `make design-figures` |
| Static IR drop per rail | <= 2% | 3.33% on VDD and 3.29% on VSS, with `power.macro_mw` bringing each staging macro to at least 4 mW (review finding R9); 2.13% and 2.23% without it. The grid of `f2c39ee` reads 1.02% and 0.97% in our own static drop model (3.15% and 3.12% for the old grid), not yet in a sign-off run | `tree-pass`, sign-off `ir`; `grid-study` |
| Routed-database rule report | clean | fails on clock_trunks: 236 trunk shapes below M6; the other eight items pass | `tree-pass`, final database |
| Scan shift through all 17 chains | passes | passes on the routed netlist (18,199 flops) | `tree-pass` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | RTL of `1b4cfe0` and of `d195242` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,387 (`1b4cfe0`), 104,203 (`d195242`), 105,609 (`d195242` with the array mapping of `3a0ab2a`) | synthesis, sign-off `size` at `1b4cfe0` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), coverage (100% of lines and branches, in CI), the mutant check (29 of 30 and 20 of 20 caught), the Murphi protocol models, the constraints by mode, every flow stage from synthesis to GDS, scan stitched by location and reordered by leaf after the tree, one clock tree to gates and cluster buffers with trunks routed on M6 and M7, hold repair at SS and FF, the stream through the platform's layer map, a whole sign-off run in both modes with its figures in `runs/signoff.csv`, and the project's own checks (four-state reset, scan shift on the routed netlist, rule report, design figures), each seen to fail on a planted fault. In that sign-off run the bench, coverage, mutants, gate-level simulation of both netlists, size, equivalence, structure, crossings, placement, macros, grid, antenna (the kit has no antenna rules), power, parasitics, corners, constrained and exceptions pass, and sdc passes on the same database with the scan-port budgets that commit `2fa7762` adds.

Open: setup and hold at sign-off; the fresh global route, which gives back the repair made on the first route (runs `map-pass` and `clean-pass`: -147.7 and -201.6 ps repaired, -321.2 and -405.1 ps on the fresh route, with overflows of 203 and 170 at the coalescer region's west edge), for which commits `d354b39` and `508cf45` are judged only at global routing and not yet in a whole run; slew after routing; the last routing markers, the DRC markers and the shorts that LVS finds (run `tree-pass`); the clock slew at TT (42 pins in run `tree-pass`; commit `3f4ca75` sizes clock drivers after the tree and in the ECO stage, which on placement parasitics left no pin over 60 ps); the `rtl` check on a final netlist built with the array mapping of `3a0ab2a`; the clock-trunk wire below M6; the IR drop at sign-off with the grid of `f2c39ee` (record `runs/grid-study.rst`); and the items in `signoff/pending`. The ECO stage's detailed routing has not yet finished on any database: on a database routed for two rounds (25,528 markers) it counted 2,359,302 markers after 30% of round 0, with and without the guides of untouched nets, and was stopped; its bound of rounds 0 to 2, which leave nets with wires alone, cannot repair markers between old wires. One mutant survives (the staging arrived-bit clear with a full pair ring).

Next: let run `clean-pass` finish with `make signoff` at `2b29861`, watching the ECO stage's detailed routing, for the first sign-off figures of the current RTL; then run `repair2-pass` from its last finished stage, judged at its fresh global route before detailed routing.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which is `make function` and then `make ci-flow` (35 minutes on this machine) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `route_repair`, `global_route`, `detail_route`, `eco`, `final` | One flow stage each, saved as `build/flow/STAGE.odb`; `eco` swaps cells to SLVT on extracted parasitics and keeps every wire |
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
