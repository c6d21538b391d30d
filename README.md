# Daphnis-CU

Daphnis-CU is the load-store coalescer of one streaming multiprocessor of a data-center GPU. It takes warp loads and stores of 32 lanes from the SM's address generators, splits every lane into the 32-byte sectors it touches, merges the lanes that share an aligned 64-byte chunk, translates the chunk through an 8-entry micro-TLB and sends up to two sector requests per cycle to the L1. Returned sectors are staged in 16 SRAM macros and a byte-rotate crossbar assembles four 64-bit lanes per cycle for writeback. The block is built flat on ASAP7 at 943 ps (1.06 GHz) with 18 `fakeregfile_128x64` macros.

![Layout after global routing](runs/images/relief_pass.png)

Layout of run `relief-pass` after global routing: staging macros in two rows, lane-map macros on the west edge, the writeback engine (green) between the macro rows with the lower-density box under the middle pair, the crossbar (cyan) in the south-west, the coalescer (red) above the split unit (pink), the micro-TLB (purple) in the east and the keep-out at the north-east corner. Tree, repair and hold buffers are grey. Drawn by `make layout-image`.

## Status

The design is **not signed off**, and no whole sign-off run of the layout has been made yet. Two runs stand behind the figures below.

Run `full-pass` took the RTL of commit `41cc289` through timing repair after the clock tree, hold repair and a global route with no overflow, made with the scripts of commit `32df45c`. Its detailed routing, bounded at rounds 0 to 16 by commit `c25cb32`, ended with 675 violations. Fill stopped on the SLVT cells (DPL-0050) until commit `aaa93cc` named SLVT fillers too. With that, the final database was written, and sign-off's `placement`, `macros` and `grid` checks pass on it. Its timing group and the rest of the layout group had not ended when this README was written, so no sign-off timing of this design is known yet, and the stream has not run. The rule report on that database fails on clock trunks below M6 (1,635 shapes, most on M4 and M5).

Run `relief-pass` took the same netlist from global placement to global routing with the scripts of commit `64d98e9`: lower placement density under the middle macro pair, cloned clock gates, leaf clusters of 16, and setup repair on global-route parasitics before a fresh route. It stopped after global routing because setup there is still 354 ps short. Its record is `runs/relief-pass.rst`.

After the freeze, commit `1b4cfe0` changed the RTL for a failing bench goal (review finding B2), as listed in the implementation plan, section "RTL freeze". Neither run contains that change, and the bench figures below come from `make function` at that commit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, func mode | WNS >= 0 at 943 ps | -354.0 ps, TNS -204.2 ns (global-route parasitics, after repair on the previous route) | `relief-pass` |
| | | -303.6 ps, TNS -226.7 ns (global-route parasitics, no repair after routing) | `full-pass` |
| Setup after the tree and repair, placement parasitics | WNS >= 0 | -108.8 ps, end-point TNS -46.0 ns | `relief-pass` |
| Hold at SS and FF after hold repair | WNS >= 0 | -43.0 ps, TNS -4.58 ns, read with derates on placement parasitics | `relief-pass` |
| Global-route overflow | 0 | 0 | both runs |
| Detailed-route violations | 0 | 675 after round 16 (rounds bounded at 0 to 16) | `full-pass` |
| Setup and hold at sign-off (extracted, OCV, SS and FF) | >= 0 | not run | |
| Warp interval, coalesced loads hitting the micro-TLB | <= 8 cycles | 8.0 | bench `test=workload`, `1b4cfe0` |
| Address in to first sector request | <= 6 cycles | 5 | bench, worst over all runs, `1b4cfe0` |
| Last sector, or the fill of a lane's last page, in to writeback | <= 8 cycles | 8 (13 before `1b4cfe0`) | bench, worst over all runs, `1b4cfe0` |
| Line and branch coverage | >= 90% | 100%, 100% | sign-off coverage in `make function`, `1b4cfe0` |
| Utilisation at the floorplan | 46% | 46.02% (RTL of `41cc289`), 46.05% (RTL of `1b4cfe0`), die 260.064 x 162.540 um in both | floorplan |
| SLVT share of cells | <= 28% | 15.35% (20,690 of 134,800 cells) | `full-pass`, global route, `make design-figures` |
| Static IR drop per rail | <= 2% | not run | |
| Routed-database rule report | clean | fails on clock_trunks: 1,635 trunk shapes below M6; the other eight items pass | `full-pass`, final database |
| Scan shift through all 17 chains | passes | passes on the stitched netlist | `full-pass` |
| Four-state reset check (Icarus) | no unknown control output | passes, 369 core and 32 APB samples | RTL of `41cc289` |
| Synthesised cells (specification's estimate 49,000 placed) | 1.5 x 98,000 | 105,031 (`41cc289`), 105,387 (`1b4cfe0`) | synthesis, sign-off `size` at `41cc289` |

Closed: the full-size RTL and its freeze, the reference model and the self-checking bench (12 runs, all passing), the return latency after a faulting fill (8 cycles since `1b4cfe0`), coverage (100% of lines and branches, in CI), the mutant check (28 of 30 and 20 of 20 caught), the Murphi protocol models, the constraints by mode, the flow stages from synthesis to global routing, timing repair after the tree and on global-route parasitics, hold repair at SS and FF read with derates, the four-state reset check in Icarus, the scan shift simulation, and the CI checks of the placed design (constraints, floorplan and scan targets, channel cuts, `signoff run --early`).

Open: detailed routing to zero violations (the router's last rounds take 25 to 30 minutes each in the writeback band), fill, the stream, the hand-off views and the whole sign-off run (`make signoff`); setup and hold closure, now limited by the skew between registers behind clock gates and ungated ones (the tree builder puts every gate on a tree of its own, and gated registers arrive from about 420 to 640 ps at SS against about 520 ps for the rest); about 17,700 hold buffers, most of them on scan inputs, because the chains are stitched before the tree; the IR drop with `power.macro_mw`, the rule report on a routed database and the scan shift on the final netlist; gate-level simulation and equivalence of the RTL of `1b4cfe0`; two surviving mutants, which the bench's new cases for them did not catch and which look equivalent at the ports; the bench's slot check, which is stricter than the interface on when a load's slots are given out again; and the items in `signoff/pending`.

Next: one arrival for gated and ungated registers, the chains reordered by leaf after the tree, then detailed routing of the RTL of `1b4cfe0`, and an ECO stage on the routed database for the last violations.

Flat timing across a hierarchy does not apply, since the block is flat and has no partitions. The SDC sets no slew limit on clock paths, so no clock-pin slew script of our own is needed. Sign-off's `clocks` check holds every clock pin to 60 ps at typical.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout. `make model` installs Debian's `rumur` if it is missing.

## Commands

| Command | What it does |
|---|---|
| `make function` | The test command: `signoff run signoff/daphnis_cu.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | CI: `make ci`, which is `make function` and then `make ci-flow` (35 minutes on this machine) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `detail_place`, `scan_stitch`, `clock_tree`, `clock_repair`, `hold_repair`, `route_repair`, `global_route`, `detail_route`, `final` | One flow stage each, saved as `build/flow/STAGE.odb` |
| `make gds`, `make views` | The stream through the platform's layer map, and the hand-off views (GDS, LEF, Liberty and SPEF by corner, netlist, SDC) |
| `make signoff` | Rebuilds to GDS, runs `signoff run signoff/daphnis_cu.toml --record`, then the checks below |
| `make reset-check`, `scan-shift`, `rule-report`, `design-figures` | The project's own checks: four-state reset in Icarus, scan shift through every chain, the routed-database rules, and the SLVT share, outline and bench figures |
| `make ci-flow` | Synthesis through global placement, then the constraint, floorplan, channel-cut and early sign-off checks |
| `make model` | The Murphi protocol models (outside CI, about 7 minutes) |
| `make layout-image` | The layout picture above, from a placed database |

`build/` holds every result and is never committed. A flow stage is redone when the content of its inputs changes, not their dates.

## Documents

The documents in `doc/` are the implementation plan (the specification with its floorplan, clocking and derived sizes), the Daphnis-CU interface (ports, registers, ordering and reset behaviour, enough to verify from), the integration notes (what the SM must do around the block), the design review (each finding and the test or run that covers it), the verification plan (the bench, its test plan and what it leaves out) and the protocol models. `runs/` holds the table of runs and a record of each run that decided something.
