# Bannerstone-SCH

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of a server SoC, built in ASAP7 at 1.05 GHz. Two mesh ports bring read and write requests, which are hashed onto four 32-bit subchannels. Each subchannel is scheduled by one copy of the hardened partition `subchannel_scheduler`, which drives a DFI 1:4 command port; the top `bannerstone_sch` holds the mesh ingress, the read trackers, the router, the responses, refresh staggering, the APB registers and test control. The design has 18 SRAM macros: four write-buffer macros in each partition and one tracker macro for each mesh port.

![Top level after routing: the four partitions in a row, the north strip with the two tracker macros, the thin south strip of DFI registers](doc/images/bannerstone_sch_final.png)

**Status: not signed off.** Both levels go from RTL to a routed, filled and merged GDS with zero router violations, and RTL freeze is declared in the specification with both outlines. The partition is signed off: its third whole sign-off run gave SIGNOFF PASS with all 27 checks that apply. The top's second whole run (`t-signoff-whole-2`) passed 26 checks; every item of its clock and DRC checks passed as well, and those two failed only on their own pending rows, which the command then asked to remove and which are gone; run alone without them (`t-signoff-cd`), both checks pass. The one item still open at the top is the sustained workload's share of column slots, listed in `signoff/pending`. The partition's figures come from the design of commit bdb3d4f and the top's from commit f748207, in the runs that `runs/README.rst` names; every figure that rests on the SRAM macros' abstract views (timing, power, IR drop) is an estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 952 ps at SS with 5% OCV, setup uncertainty 30 ps, hold 8 ps | sign-off slack check passes in both modes at SS, TT and FF (36 of 36 items); flow after ECO: setup +12.1 ps, hold +12.9 ps at FF (estimates) | `p-signoff-whole-3` |
| core clock, top | as above | sign-off slack check passes in both modes at SS, TT and FF (42 of 42 items), worst setup +36.6 ps, worst hold +5.8 ps; flow after ECO: setup +15.5 ps, hold +6.4 ps at FF (estimates) | `t-signoff-whole-2` |
| flat timing across the partitions' pins | as above | worst setup +16.9 ps at SS, worst hold +37.2 ps at FF (estimates) | `flat-timing` on `t-route-m9` |
| scan shift | 10 ns | both levels pass in shift mode at sign-off | `p-signoff-whole-3`, `t-signoff-whole-2` |
| request to ACT, idle subchannel | at most 8 cycles | 8 cycles | testbench `latency` |
| column slots, sustained workload | at least 80% | 56% (best trial 63%, not in the design) | `runs/throughput.rst` |
| partition size | about 72,000 cells | 84,208 routed | `p-route-scanband` |
| top size | about 35,000 cells | 64,654 routed | `t-route-m9` |
| utilization | partition 63%, top 62% counted flat | partition 65.1% placed, 66.6% routed; top 59.1% placed, 61.7% routed, flat | `check-utilization` on `t-route-m9` |
| channels | at most 10 um | 3.05 um; west strip 2.2 um, north strip 39 um | `check-utilization` |
| SLVT share | at most 35% of cells | placed: partition 2.6%, top 2.6%; routed: partition 1.6%, top 3.4% | `check-vt`, flow figures |
| routing layers | partition M1 to M6, top to M7, M8 and M9 supply | as specified | sign-off routing check |
| static IR drop | 3% per rail at 1.25 times peak, shared 0.6% partition and 1.8% top | partition 0.256% VDD, 0.252% VSS; top 1.344% VDD, 1.399% VSS; both pass at sign-off (estimates) | `p-signoff-whole-3`, `t-signoff-whole-2` |
| idle standard-cell power | at most 15% of full load | partition 5.61% (1.625 of 28.977 mW); top with its partitions 12.35% (17.828 of 144.312 mW) (estimates) | `p-idle-power-3`, `t-idle-power-1` |
| power at the workload | plan: about 230 mW | 198.3 mW for the whole block at TT, of which 175.1 mW in the partitions and trackers (estimate) | `t-signoff-whole-2` |
| equivalence | last netlist equal to the RTL | both levels' routed netlists proved | `equivalence` |
| scan shift simulation | every chain | partition 16 chains, top 17 chains of the routed netlists pass | `scan-shift-partition`, `scan-shift-top` |
| reset check | no control output unknown after reset | both levels' routed netlists pass | `reset-xcheck-*-netlist` |
| memory BIST on the final netlist | all 18 macros, started from APB and from the pin | both levels' routed netlists pass from APB, from the pin and with a planted macro fault; 2,568 cycles | `memory-bist` |
| mutants | 26 of 30, 14 of 20 in control | both levels pass at sign-off; top: 28 of 30 and 20 of 20 | `p-signoff-whole-3`, `t-signoff-whole-2`, `runs/mutants_top.rst` |
| coverage | 90% of lines and branches | passes at both levels | sign-off coverage |

## What is closed and what is open

Closed: the interface specification, the specification and the review table; both Murphi models (`make model`); the RTL of both levels, frozen, and the macro views with their generator; the testbench with twelve runs, which pass under the sign-off command's bench check at both levels; synthesis, scan insertion, clock trees, routing, the scripted ECO, fill, GDS merge and hand-off views at both levels; equivalence proofs of both levels' routed netlists; the scan shift simulation, the four-state reset check and memory BIST on both levels' routed netlists; flat timing; idle power of both levels; coverage and mutants in CI; `make signoff`.

Sign-off: the partition, SIGNOFF PASS (`runs/partition_signoff.rst`). At the top, every check but goals: slack in both modes at every corner, clocks, DRC, LVS, IR drop, crossings, exceptions, electrical, routing, power, gate-level runs, coverage, mutants, bench and levels (`runs/top_signoff.rst`).

Open:

- listed in `signoff/pending` with its figure: the sustained workload gives 56% of column slots against 80%, the one item that keeps the top from SIGNOFF PASS. Four trials missed: an open-page policy (63%, but the workload then issues no refresh management), write watermarks and write holding (61 to 63%), read holding registers at the ports (56%, the stall moved into the partitions' write bursts and turnarounds), and ACTs for entries outside the write batch (51%, with more turnarounds and two failing bench runs); see `runs/throughput.rst`. It needs a change to the partitions' scheduling, which RTL freeze admits on this report, and with it a new sign-off of both levels;
- not a sign-off item: two of the top's mutants survive (a write-buffer search that only acts with every line taken, and a macro read enable whose output is never used), within the bar that the mutants check passes.

Weaknesses found and not yet answered:

- a `clk` reset alone loses each rank's refresh debt, so the DRAM can pass the postponement or pull-in limit by up to that debt unless it is re-initialized (integration notes in `doc/interface.rst`);
- the testbench's DRAM model closed a bank after a RD with auto-precharge without waiting out the write recovery of an earlier WR, which the interface now states and the RTL always did; the model was corrected, and the case that showed it (an ordering round whose random draws put it there) is not among the bench's runs;
- the router's own extraction read the top's wires with 9.6% more capacitance than sign-off's (20% on M2), which put the top's routed setup slack 21 ps under sign-off's. The top's routed stages now extract in OpenROAD as sign-off does, and its ECO leaves 5 ps of setup margin (`runs/correlation.rst`). The partition still uses the router's extraction, and its correlation has not been measured;
- the top's earlier IR figure (0.867%) left out the partitions' current, which sign-off counts only once the partition's run is recorded; with it the top reads 1.399% and keeps 0.4 points of its 1.8% share (`runs/ir_drop.rst`).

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
| `make model` | the Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

The sign-off command `signoff` is a tool that this project needs and does not contain; its configurations are `signoff/subchannel_scheduler.toml` and `signoff/bannerstone_sch.toml`, open items stand in `signoff/pending`, and `runs/signoff.csv` holds the figures that the command's record check compares against, written by it. The synthesis, place-and-route, simulation and equivalence tools and their versions are listed in `tools/README.rst`. The documents are in `doc/`: the specification, the interface, the review table and the integration notes.
