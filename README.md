# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Layout after the clock tree](runs/images/clock_tree.png)

Layout of run `first-pass` after the clock tree: staging macros in two rows at the north, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer (red) above the split unit (pink), the micro-TLB (purple) in the east and the keep-out at the north-east corner. Drawn by `make layout-image`.

## Status

The design is **not signed off**. Its scan chains are stitched and its clock tree is built, but global routing had not converged when run `first-pass` was stopped, and timing repair after the tree does not yet run, so it has not been routed in detail, streamed or put through `make signoff`. The RTL has not changed since commit `d8995c9`. The figures below come from run `first-pass`, made with the scripts of commit `90284a3`, unless a row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode | WNS >= 0 at 943 ps | -132.5 ps, TNS -49.6 ns (built tree, placement parasitics, no timing repair) | `first-pass`, after the clock tree |
| Setup at placement, ideal clocks | WNS >= 0 | 0.0 ps | `first-pass` and `place-d8995c9`, detailed placement |
| Setup and hold at sign-off (extracted, OCV, SS and FF) | >= 0 | not run | |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload` |
| Address in to first sector request | <= 6 cycles | 5 | bench, worst over all runs |
| Last sector in to writeback | <= 8 cycles | 8 | bench, worst over all runs |
| Line and branch coverage | >= 90% | 100%, 100% | sign-off coverage in `make function` |
| SLVT share of cells | <= 28% | 15.1% | `first-pass`, after the clock tree |
| Static IR drop per rail | <= 2% | not run | |
| Routed-database rule report | clean | not run (not routed in detail) | |
| Scan shift through all 17 chains | passes | passes on the stitched and clock-tree netlists | `first-pass` |
| Placed instances (specification's estimate 49,000) | estimate | 112,580 at placement (planned size corrected to about 113,000) | `place-d8995c9` |

Closed: the full-size RTL, the reference model and the self-checking bench (12 runs, all passing), coverage (100% of lines and branches), the mutant check (28 of 30 and 20 of 20 caught), the Murphi protocol models, the constraints by mode, synthesis and our own floorplan, power grid, scan flop swap, placement, scan stitching and clock tree stages, the scan shift simulation, and the CI checks of the placed design (constraints, floorplan and scan targets, channel cuts, `signoff run --early`).

Open: global routing, which stayed in overflow removal, timing repair after the clock tree (it does not finish against port delays that refer to the tree's register pins), hold repair, detailed routing, fill, GDS, the hand-off views and the whole sign-off run, whose stages and `make signoff` target are written but not yet run; the four-state reset check in Icarus, which fails until three modules are rewritten in a form that Icarus elaborates (the rewrite is ready and goes in with the next synthesis, which also declares the RTL freeze); two surviving mutants; and the items in `signoff/pending`. Flat timing across a hierarchy does not apply, since the block is flat and has no partitions.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which is `make function` and then `make ci-flow` (35 minutes on this machine) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `global_route`, `detail_route`, `final` | One flow stage each, saved as `build/flow/STAGE.odb` |
| `make gds`, `make views` | The stream through the platform's layer map, and the hand-off views (GDS, LEF, Liberty and SPEF by corner, netlist, SDC) |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/daphnis_cu.toml --record`, then the checks below |
| `make reset-check`, `scan-shift`, `rule-report`, `design-figures` | The project's own checks: four-state reset in Icarus, scan shift through every chain, the routed-database rules, and the SLVT share, outline and bench figures |
| `make ci-flow` | Synthesis through global placement, then the constraint, floorplan, channel-cut and early sign-off checks |
| `make model` | The Murphi protocol models (outside CI, about 7 minutes) |
| `make layout-image` | The layout picture above, from a placed database |

`build/` holds every result and is never committed. A flow stage is redone when the content of its inputs changes, not their dates.

## Documents

The documents in `doc/` are the implementation plan (the specification with its floorplan, clocking and derived sizes), the Daphnis-CU interface (ports, registers, ordering and reset behaviour, enough to verify from), the integration notes (what the SM must do around the block), the design review (each finding and the test or run that covers it), the verification plan (the bench, its test plan and what it leaves out) and the protocol models. `runs/` holds the table of runs and a record of each run that decided something.
