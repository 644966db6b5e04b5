# Bannerstone-SCH

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of a server SoC, built in ASAP7 at 1.05 GHz. Two mesh ports bring read and write requests, which are hashed onto four 32-bit subchannels. Each subchannel is scheduled by one copy of the hardened partition `subchannel_scheduler`, which drives a DFI 1:4 command port; the top `bannerstone_sch` holds the mesh ingress, the read trackers, the router, the responses, refresh staggering, the APB registers and test control. The design has 18 SRAM macros: four write-buffer macros in each partition and one tracker macro for each mesh port.

![Top level after routing: the four partitions in a row, the north strip with the two tracker macros, the thin south strip of DFI registers](doc/images/bannerstone_sch_final.png)

**Status: the partition is signed off, the top is not, on one listed item.** Both levels go from RTL to a routed, filled and merged GDS with zero router violations, and a clean checkout of commit 91a5f5d rebuilds them with `make signoff`, bit for bit the same as the stage-by-stage build. In that run the partition gave SIGNOFF PASS with all 28 checks that apply, its outline goal among them (`p-signoff-whole-6`). The top (`t-signoff-whole-4`) passed 28 checks, among them slack in both modes at every corner, clocks, IR drop, DRC, LVS, gate-level runs, mutants, power and levels, and its verdict is SIGNOFF OPEN: goals fails only on the sustained workload's share of column slots, the one item listed in `signoff/pending`. The top's outline goal and both utilization targets are met since the partition gave up its routing band (run record on the top outline). The project's own checks in the same `make signoff` all pass. Every figure below comes from those runs and checks, on the design of commit 91a5f5d (the layout of runs `p-route-noband` and `t-route-noband`); every figure that rests on the SRAM macros' abstract views (timing, power, IR drop) is an estimate. Release 1.0 (below) is the earlier layout with the routing band.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 952 ps at SS with 5% OCV, setup uncertainty 30 ps, hold 8 ps | sign-off slack check passes in both modes at SS, TT and FF (36 of 36 items), worst setup +15.6 ps, worst hold +12.9 ps; flow after ECO: setup +18.3 ps, hold +13.1 ps at FF | `p-signoff-whole-6` |
| core clock, top | as above | sign-off slack check passes in both modes at SS, TT and FF (42 of 42 items), worst setup +10.4 ps, worst hold +6.9 ps; flow after ECO: setup +9.5 ps, hold +6.9 ps at FF | `t-signoff-whole-4` |
| flat timing across the partitions' pins | as above | worst setup +9.5 ps at SS, worst hold +5.7 ps at FF | `flat-timing` in the same `make signoff` |
| scan shift | 10 ns | both levels pass in shift mode at sign-off | `p-signoff-whole-6`, `t-signoff-whole-4` |
| request to ACT, idle subchannel | at most 8 cycles | 8 cycles | testbench `latency` |
| column slots, sustained workload | at least 80% | 56% (best trial 63%, not in the design) | run record Throughput |
| partition size | about 72,000 cells | 84,207 routed | `p-route-noband` |
| top size | about 35,000 cells | 59,791 routed, 9,343 of them hold cells; 328,844 cells over both levels at sign-off | `t-route-noband`, `t-signoff-whole-4` |
| outline goals | partition at most 23,600 um², top at most 110,000 um² | partition 21,101 um² (107.352 x 196.560 um); top 107,985 um² (442.908 x 243.810 um) | `p-signoff-whole-6`, `t-signoff-whole-4` |
| utilization at placement | partition at least 63%, top at least 62% counted flat | partition 70.6%; top 63.2% flat | `check-utilization` in the same `make signoff` |
| channels | at most 10 um | 3.05 um; west strip 2.2 um, north strip 39 um | `check-utilization` |
| SLVT share | at most 35% of cells | routed: partition 2.5%, top 3.4% | `check-vt` |
| routing layers | partition M1 to M6, top to M7, M8 and M9 supply | as specified | sign-off routing check |
| static IR drop | 3% per rail at 1.25 times peak, shared 0.6% partition and 1.8% top | partition 0.256% VDD, 0.252% VSS; top 1.476% VDD, 1.559% VSS (estimates; maps in run record Static IR drop) | `p-signoff-whole-6`, `t-signoff-whole-4` |
| idle standard-cell power | at most 15% of full load | partition 5.71%, top with its partitions 12.38% (estimates) | `idle-power-partition`, `idle-power-top` in the same `make signoff` |
| power at the workload | plan: about 230 mW | 199.2 mW for the whole block at TT, of which 176.3 mW in the partitions and trackers (estimate); partition alone 42.58 mW | `t-signoff-whole-4`, `p-signoff-whole-6` |
| equivalence | last netlist equal to the RTL | both levels' routed netlists proved | `equivalence` in the same `make signoff` |
| scan shift simulation | every chain | partition 16 chains, top 17 chains of the routed netlists pass | `scan-shift-partition`, `scan-shift-top` |
| reset check | no control output unknown after reset | both levels' routed netlists pass | `reset-xcheck-*-netlist` |
| memory BIST on the final netlist | all 18 macros, started from APB and from the pin | both levels' routed netlists pass from APB, from the pin and with a planted macro fault; 2,568 cycles | `memory-bist` |
| mutants | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | `p-signoff-whole-6`, `t-signoff-whole-4` |
| coverage | 90% of lines and branches | passes at both levels | sign-off coverage |

## What is closed and what is open

Closed: the interface specification, the specification and the review table; both Murphi models (`make model`); the RTL of both levels, frozen, and the macro views with their generator; the testbench with twelve runs and both levels' smoke benches as unit tests; synthesis, scan insertion, clock trees, routing, the scripted ECO, fill, GDS merge and hand-off views at both levels; the top's outline and utilization, reached by taking the partition's routing band out and cutting the partition's core by its height (run record on the top outline); hold repair on the extraction that sign-off makes (run record Hold cells of the top); the flow's extraction correlated with sign-off's (run record Flow timing against sign-off at the top); equivalence proofs, the scan shift simulation, the four-state reset check and memory BIST on both levels' routed netlists; flat timing; the utilization checks, which hold both targets at placement; the rebuild of both levels from a clean checkout with `make signoff`.

Sign-off: the partition, SIGNOFF PASS (`p-signoff-whole-6`). At the top (`t-signoff-whole-4`), every check but goals: slack in both modes at every corner (worst setup +10.4 ps, worst hold +6.9 ps), clocks (clock slew 35.4 ps at TT, port skew 44.5 ps at SS against 47.6), IR drop (1.476% VDD, 1.559% VSS against the top's 1.8%), DRC, LVS, crossings, exceptions, electrical, routing, power, gate-level runs, coverage, mutants, bench and levels. Goals passes the outline and fails on its one listed item, so the verdict is SIGNOFF OPEN.

Open:

- listed in `signoff/pending` with its figure: the sustained workload gives 56% of column slots against 80%. Four trials missed: an open-page policy (63%, but the workload then issues no refresh management), write watermarks and write holding (61 to 63%), read holding registers at the ports (56%), and ACTs for entries outside the write batch (51%, with more turnarounds and two failing bench runs), in the run record Throughput. It needs a change to the partitions' scheduling, which RTL freeze admits on this report, and with it a new sign-off of both levels;
- the top's release run on this layout (`t-signoff-release-3`, `signoff run --release`) passed 29 checks and failed goals on the open column-slot item alone, which a release run counts as a failure; the partition's release run on this layout was stopped unfinished and not repeated (run record Release 1.0). Release 1.0 below is the earlier layout;
- the top's mesh inputs keep 5,902 hold cells. They are needed: an input that changes at the mean clock arrival needs about 44 ps of delay at FF under 5% derates on unshared clock paths of about 250 ps (run record Hold cells of the top);
- not a sign-off item: one of the top's mutants survives (a write-buffer search that only acts with every line taken); an assertion in every RTL bench run of the partition shows that state is never reached, but the mutants check simulates without assertions (run record Mutants of the top level);
- CI runs mutants no longer, only in the whole sign-off runs. A local run of `.ci/run` on a clean checkout of commit 99ebf6b passed all 16 steps with no listed miss in 1,805 s, against a budget of about 30 minutes, with the unit tests moved beside the function lanes; those two lanes (the sign-off command's lock, design, bench and coverage checks at three cores each) took about 30 minutes each and set the time (`ci-local-noband`).

Weaknesses found and not yet answered:

- a `clk` reset alone loses each rank's refresh debt, so the DRAM can pass the postponement or pull-in limit by up to that debt unless it is re-initialized (integration notes);
- the testbench's DRAM model closed a bank after a RD with auto-precharge without waiting out the write recovery of an earlier WR, which the interface now states and the RTL always did; the model was corrected, and the case that showed it (an ordering round whose random draws put it there) is not among the bench's runs;
- the partition still extracts with the router's own extractor, which read the top's wires with 9.6% more capacitance than sign-off's; the partition's flow and sign-off slacks agree within a few ps, but the cause was not measured there;
- the top's DFI outputs took 1,091 more hold cells on this layout (2,500), because its DFI port registers are clocked up to 20.8 ps before the mean arrival at FF, against 8 ps on the band layout; the port skew at SS is 44.5 ps against the 47.6 allowed (run record Hold cells of the top);
- after an all-bank refresh that ended behind a closed root gate, the first ACT to that rank takes 8 cycles from the mesh pin, at the bound, one more than the specification's latency table, because an activate-ready register on the gated clock is stale when the request arrives; this is also the latency run's eighth cycle, and removing it needs an RTL change (run record Smoke benches).

## Release 1.0

Commit 917e852 is release 1.0. From a clean checkout of it, `make signoff SIGNOFF_FLAGS="-j 14 --release"` rebuilt both levels to GDS and their hand-off views, ran the sign-off command with `--release` on each level, drew the IR maps and ran the project's checks on the final netlists. The partition is signed off (SIGNOFF PASS). The top is not: its release run fails goals on the two items of `signoff/pending` (column slots, 56% against 80%; die area, 113,008 against 110,000 um²), and the project's floorplan and utilization checks fail on its utilization (60.3% against 62%, `check_floorplan_top`). Everything else that the release run judges passes at both levels. Commit 91a5f5d and those after it change the floorplan of both levels, so the figures above are not those of the release; the release's figures are in the run record Release 1.0. To rebuild: check out the commit, link `build/` to an empty folder, and run `make signoff` (about three and a half hours on 15 cores, most of it the two sign-off runs). The run record Release 1.0 gives the runs, their verdicts and their figures.

## Using the repository

| command | what it does |
|---|---|
| `make handoff-partition`, `make handoff-top` | each level from RTL to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode) in `build/` |
| `make signoff` | both levels rebuilt, the sign-off command on each (its options in `SIGNOFF_FLAGS`, such as `-j 14 --release`), then both levels' IR maps and the project's own checks |
| `make unit`, `make check-views check-sram-models` | unit tests and the macro views' checks |
| `make check-floorplan check-vt check-utilization` | the project's floorplan, Vt and utilization checks |
| `make equivalence` | both levels' last netlists against the RTL |
| `make scan-shift-partition scan-shift-top`, `make reset-xcheck` | scan shift through every chain, the four-state reset check |
| `make memory-bist` | memory BIST on both levels' final netlists, from APB, from the pin and with a planted macro fault |
| `make flat-timing`, `make idle-power-partition idle-power-top`, `make ir-maps-partition ir-maps-top` | flat timing, idle power and the IR-drop maps |
| `make hold-classes` | the routed top's hold cells by the class of path that they pad |
| `make model` | the Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

The sign-off command `signoff` is a tool that this project needs and does not contain; its configurations are `signoff/subchannel_scheduler.toml` and `signoff/bannerstone_sch.toml`, open items stand in `signoff/pending`, and `runs/signoff.csv` holds the figures that the command's record check compares against, written by it. The synthesis, place-and-route, simulation and equivalence tools and their versions are listed in `tools/README.rst`. The documents are in `doc/`: the specification, the interface, the review table and the integration notes.
