# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Layout after global routing](runs/images/full_pass.png)

Layout of run `full-pass` after global routing: staging macros in two rows at the north, lane-map macros on the west edge, the writeback engine (green) between the macro rows, the crossbar (cyan) in the south-west, the coalescer (red) above the split unit (pink), the micro-TLB (purple) in the east and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**. Run `full-pass` took the frozen RTL from synthesis through timing repair after the clock tree, hold repair and a global route with no overflow, into detailed routing. The RTL is frozen at commit `41cc289`, and the outline that it fixes is in the implementation plan, section "RTL freeze". The figures below come from run `full-pass`, made with the scripts of commit `32df45c`, unless a row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode | WNS >= 0 at 943 ps | -303.6 ps, TNS -226.7 ns (global-route parasitics, no repair after routing); -139.7 ps after setup repair on placement parasitics | `full-pass` |
| Hold at SS and FF | WNS >= 0 | -51.2 ps after hold repair, read without derates on placement parasitics | `full-pass`, hold repair |
| Setup at placement, ideal clocks | WNS >= 0 | -1.3 ps | `full-pass`, detailed placement |
| Global-route overflow | 0 | 0 gcells (13 rounds) | `full-pass` |
| Setup and hold at sign-off (extracted, OCV, SS and FF) | >= 0 | not run | |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload` |
| Address in to first sector request | <= 6 cycles | 5 | bench, worst over all runs |
| Last sector in to writeback | <= 8 cycles | 8 | bench, worst over all runs |
| Line and branch coverage | >= 90% | 100%, 100% | sign-off coverage in `make function` |
| Utilisation at the floorplan (frozen outline) | 46% | 46.02%, die 260.064 x 162.540 um | `full-pass`, floorplan |
| SLVT share of cells | <= 28% | 15.35% (20,690 of 134,800 cells) | `full-pass`, global route, `make design-figures` |
| Static IR drop per rail | <= 2% | not run | |
| Routed-database rule report | clean | not run | |
| Scan shift through all 17 chains | passes | passes on the stitched netlist | `full-pass` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | RTL of `41cc289` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,031 | `full-pass`, sign-off `size` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), coverage (100% of lines and branches, in CI), the mutant check (28 of 30 and 20 of 20 caught), the Murphi protocol models, the constraints by mode, the flow stages from synthesis to global routing, timing repair after the tree (setup at SS, hold at SS and FF), the four-state reset check in Icarus, the scan shift simulation, and the CI checks of the placed design (constraints, floorplan and scan targets, channel cuts, `signoff run --early`).

Open: detailed routing, which was still in its search-and-repair rounds when the figures above were written (76,018 violations after the first round, 938 after round 12, nearly all in the writeback band beside the middle macro pair); fill, the stream, the hand-off views and the whole sign-off run (`make signoff`), which have not yet run on this design; setup and hold closure, limited by clock skew (the worst paths lose about 200 ps between a late launch and an early capture or clock gate, and the tree spreads most registers over 75 ps and a tail over 150 ps); setup repair after global routing, which is left out because the incremental route after it stops with GRT-0228; the IR drop with `power.macro_mw`, the rule report on a routed database and the scan shift on the final netlist; two surviving mutants; and the items in `signoff/pending`.

Next: less placement density in the writeback band beside the middle macro pair, where the detailed router's markers gather, a tree with a narrower spread (the trial trees in the run record cut the late tail from 648 registers to 3 to 6), clock gates cloned nearer their registers now that timing repair runs, setup repair after global routing followed by a full route instead of an incremental one, and an ECO stage on the routed database for the last violations.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which is `make function` and then `make ci-flow` (35 minutes on this machine) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `global_route`, `detail_route`, `final` | One flow stage each, saved as `build/flow/STAGE.odb` |
| `make gds`, `make views` | The stream through the platform's layer map, and the hand-off views (GDS, LEF, Liberty and SPEF by corner, netlist, SDC) |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/daphnis_cu.toml --record`, then the checks below |
| `make reset-check`, `scan-shift`, `rule-report`, `design-figures` | The project's own checks: four-state reset in Icarus, scan shift through every chain, the routed-database rules, and the SLVT share, outline and bench figures |
| `make ci-flow` | Synthesis through global placement, then the constraint, floorplan, channel-cut and early sign-off checks |
| `make model` | The Murphi protocol models (outside CI, about 7 minutes) |
| `make layout-image` | The layout picture above, from a placed database |

`build/` holds every result and is never committed. A flow stage is redone when the content of its inputs changes, not their dates.

## Documents

The documents in `doc/` are the implementation plan (the specification with its floorplan, clocking and derived sizes), the Daphnis-CU interface (ports, registers, ordering and reset behaviour, enough to verify from), the integration notes (what the SM must do around the block), the design review (each finding and the test or run that covers it), the verification plan (the bench, its test plan and what it leaves out) and the protocol models. `runs/` holds the table of runs and a record of each run that decided something.
