# Bannerstone-SCH

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of a server SoC, built in ASAP7 at 1.05 GHz. Two mesh ports bring read and write requests, which are hashed onto four 32-bit subchannels. Each subchannel is scheduled by one copy of the hardened partition `subchannel_scheduler`, which drives a DFI 1:4 command port; the top `bannerstone_sch` holds the mesh ingress, the read trackers, the router, the responses, refresh staggering, the APB registers and test control. The design has 18 SRAM macros: four write-buffer macros in each partition and one tracker macro for each mesh port.

![Top level after routing: the four partitions in a row, the north strip with the two tracker macros, the thin south strip of DFI registers](doc/images/bannerstone_sch_final.png)

**Status: not signed off.** Both levels go from RTL to a routed, filled and merged GDS with zero router violations. The partition is signed off: its fifth whole sign-off run (`p-signoff-whole-5`) gave SIGNOFF PASS with all 28 checks that apply, its outline goal among them. The top's third whole run (`t-signoff-whole-3`) passed 27 checks, among them slack in both modes at every corner, clocks, DRC, LVS, gate-level runs, mutants, power and levels; its goals check is open on the two listed items, and its IR check could not run, because the configuration still gave the old die's bump feed points (`runs/top_signoff.rst`). The items still open at the top are listed in `signoff/pending`: the sustained workload's share of column slots and the top's outline goal with its utilization. All figures come from the design of commit e832065 (partition run `p-route-band16`, top run `t-route-band-34c`), in the runs that `runs/README.rst` names; every figure that rests on the SRAM macros' abstract views (timing, power, IR drop) is an estimate. Both levels were rebuilt in one build folder stage by stage, not from a clean checkout with `make signoff`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 952 ps at SS with 5% OCV, setup uncertainty 30 ps, hold 8 ps | sign-off slack check passes in both modes at SS, TT and FF (36 of 36 items), worst setup +16.1 ps, worst hold +13.9 ps; flow after ECO: setup +14.7 ps, hold +14.3 ps at FF | `p-signoff-whole-5` |
| core clock, top | as above | sign-off slack check passes in both modes at SS, TT and FF (42 of 42 items), worst setup +49.4 ps, worst hold +4.6 ps; flow after ECO: setup +47.1 ps, hold +4.6 ps at FF | `t-signoff-whole-3` |
| flat timing across the partitions' pins | as above | worst setup +14.7 ps at SS, worst hold +6.1 ps at FF | `flat-timing` on `t-route-band-34c` |
| scan shift | 10 ns | both levels pass in shift mode at sign-off | `p-signoff-whole-5`, `t-signoff-whole-3` |
| request to ACT, idle subchannel | at most 8 cycles | 8 cycles | testbench `latency` |
| column slots, sustained workload | at least 80% | 56% (best trial 63%, not in the design) | run record Throughput |
| partition size | about 72,000 cells | 84,782 routed | `p-route-band16` |
| top size | about 35,000 cells | 57,643 routed, 8,434 of them hold cells | `t-route-band-34c` |
| outline goals | partition at most 23,600 um², top at most 110,000 um² | partition 22,840 um²; top 113,008 um² (missed, listed) | sign-off goals |
| utilization at placement | partition at least 63%, top at least 62% counted flat | partition 70.2% of its rows (65.1% of its core); top 60.3% flat (missed, listed) | `check-utilization` |
| channels | at most 10 um | 3.05 um; west strip 2.2 um, north strip 34 um over a 16 um routing band | `check-utilization` |
| SLVT share | at most 35% of cells | routed: partition 1.9%, top 6.1% | flow figures |
| routing layers | partition M1 to M6, top to M7, M8 and M9 supply | as specified | sign-off routing check |
| static IR drop | 3% per rail at 1.25 times peak, shared 0.6% partition and 1.8% top | partition 0.256% VDD, 0.252% VSS (estimates); top: not read on the final layout, see sign-off below | `p-signoff-whole-5`, `t-signoff-whole-3` |
| idle standard-cell power | at most 15% of full load | not measured on the final databases; on the previous ones partition 5.61%, top with its partitions 12.35% (estimates) | `p-idle-power-3`, `t-idle-power-1` |
| power at the workload | plan: about 230 mW | 198.1 mW for the whole block at TT, of which 174.7 mW in the partitions and trackers (estimate) | `t-signoff-whole-3` |
| equivalence | last netlist equal to the RTL | both levels' routed netlists proved | `equivalence` |
| scan shift simulation | every chain | partition 16 chains, top 17 chains of the routed netlists pass | `scan-shift-partition`, `scan-shift-top` |
| reset check | no control output unknown after reset | both levels' routed netlists pass | `reset-xcheck-*-netlist` |
| memory BIST on the final netlist | all 18 macros, started from APB and from the pin | both levels' routed netlists pass from APB, from the pin and with a planted macro fault; 2,568 cycles | `memory-bist` |
| mutants | 26 of 30, 14 of 20 in control | both levels pass at sign-off; top: 29 of 30 and 20 of 20 | `p-signoff-whole-5`, `t-signoff-whole-3` |
| coverage | 90% of lines and branches | passes at both levels | sign-off coverage |

## What is closed and what is open

Closed: the interface specification, the specification and the review table; both Murphi models (`make model`); the RTL of both levels, frozen, and the macro views with their generator; the testbench with twelve runs; synthesis, scan insertion, clock trees, routing, the scripted ECO, fill, GDS merge and hand-off views at both levels; the partition's routing band for the top's buses; hold repair on the extraction that sign-off makes, which halved the top's hold cells (run record Hold cells of the top); the flow's extraction correlated with sign-off's (run record Flow timing against sign-off at the top); equivalence proofs, the scan shift simulation, the four-state reset check and memory BIST on both levels' routed netlists; flat timing; the utilization checks, which hold both targets at placement; `make signoff`.

Sign-off: the partition, SIGNOFF PASS (`p-signoff-whole-5`, `runs/partition_signoff.rst`). At the top (`t-signoff-whole-3`, `runs/top_signoff.rst`), every check but goals and IR drop: slack in both modes at every corner (worst setup +49.4 ps, worst hold +4.6 ps), clocks, DRC, LVS, crossings, exceptions, electrical, routing, power, gate-level runs, coverage, mutants, bench and levels. Goals is open on the two listed items; IR drop could not run in the whole run, because the configuration still gave the old die's bump feed points; the configuration now takes the new die's points, and a run of the IR check alone was started but not finished in this session, so the top's IR drop on the final layout is not read.

Open:

- listed in `signoff/pending` with its figure: the sustained workload gives 56% of column slots against 80%. Four trials missed: an open-page policy (63%, but the workload then issues no refresh management), write watermarks and write holding (61 to 63%), read holding registers at the ports (56%), and ACTs for entries outside the write batch (51%, with more turnarounds and two failing bench runs), in the run record Throughput. It needs a change to the partitions' scheduling, which RTL freeze admits on this report, and with it a new sign-off of both levels;
- listed in `signoff/pending`: the top's die is 113,008 um² against its goal of 110,000, and it places at 60.3% flat against 62%, so the project's floorplan and utilization checks fail on the top. The partitions now leave a 16 um band to the top's buses, and the north strip narrowed from 39 to 34 um; at 26 and 32 um the top's global route overflowed, because the strip is set by its cells and the two trackers as much as by the buses (run record Top outline and the routing band). Closing it needs the trackers or part of the top's logic out of the north strip;
- the top's mesh inputs keep 5,756 hold cells. They are needed: an input that changes at the mean clock arrival needs about 44 ps of delay at FF under 5% derates on unshared clock paths of about 250 ps (run record Hold cells of the top);
- not a sign-off item: one of the top's mutants survives (a write-buffer search that only acts with every line taken); an assertion in every RTL bench run shows that state is never reached, but the mutants check simulates without assertions (run record Mutants of the top level);
- CI runs mutants no longer, only in the whole sign-off runs, to come nearer its 30 minute budget; the bench and coverage builds at both levels still take about 20 minutes each;
- the hand-off views, the integration notes and BIST on the final netlists have landed, but idle power and the IR maps were not measured again on the final databases, and no `signoff run --release` was made.

Weaknesses found and not yet answered:

- a `clk` reset alone loses each rank's refresh debt, so the DRAM can pass the postponement or pull-in limit by up to that debt unless it is re-initialized (integration notes);
- the testbench's DRAM model closed a bank after a RD with auto-precharge without waiting out the write recovery of an earlier WR, which the interface now states and the RTL always did; the model was corrected, and the case that showed it (an ordering round whose random draws put it there) is not among the bench's runs;
- the partition still extracts with the router's own extractor, which read the top's wires with 9.6% more capacitance than sign-off's; the partition's flow and sign-off slacks agree within a few ps, but the cause was not measured there;

## Using the repository

| command | what it does |
|---|---|
| `make handoff-partition`, `make handoff-top` | each level from RTL to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode) in `build/` |
| `make signoff` | both levels rebuilt, the sign-off command on each, then the project's own checks |
| `make unit`, `make check-views check-sram-models` | unit tests and the macro views' checks |
| `make check-floorplan check-vt check-utilization` | the project's floorplan, Vt and utilization checks |
| `make equivalence` | both levels' last netlists against the RTL |
| `make scan-shift-partition scan-shift-top`, `make reset-xcheck` | scan shift through every chain, the four-state reset check |
| `make memory-bist` | memory BIST on both levels' final netlists, from APB, from the pin and with a planted macro fault |
| `make flat-timing`, `make idle-power-partition idle-power-top`, `make ir-maps-top` | flat timing, idle power and the IR-drop maps |
| `make hold-classes` | the routed top's hold cells by the class of path that they pad |
| `make model` | the Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

The sign-off command `signoff` is a tool that this project needs and does not contain; its configurations are `signoff/subchannel_scheduler.toml` and `signoff/bannerstone_sch.toml`, open items stand in `signoff/pending`, and `runs/signoff.csv` holds the figures that the command's record check compares against, written by it. The synthesis, place-and-route, simulation and equivalence tools and their versions are listed in `tools/README.rst`. The documents are in `doc/`: the specification, the interface, the review table and the integration notes.
