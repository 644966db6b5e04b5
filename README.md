# Bannerstone-SCH

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of a server SoC, built in ASAP7 at 1.05 GHz. Two mesh ports bring read and write requests, which are hashed onto four 32-bit subchannels. Each subchannel is scheduled by one copy of the hardened partition `subchannel_scheduler`, which drives a DFI 1:4 command port; the top `bannerstone_sch` holds the mesh ingress, the read trackers, the router, the responses, refresh staggering, the APB registers and test control. The design has 18 SRAM macros: four write-buffer macros in each partition and one tracker macro for each mesh port.

![Top level after placement: the four partitions in a row, the north strip with the two tracker macros, the thin south strip of DFI registers](doc/images/bannerstone_sch_placed.png)

**Status: not signed off.** The partition is routed to GDS with positive slack; the top is placed and meets timing with ideal clocks but does not route yet, and neither level has had a whole sign-off run. The figures below come from commit `354f2fd` and the runs that `runs/README.rst` names, and every figure that rests on the SRAM macros' abstract views is an estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 952 ps at SS with 5% OCV, setup uncertainty 30 ps, hold 8 ps | partition routed: setup +26.7 ps at SS, hold +14.0 ps at FF (estimate); top placed: +77.3 ps with ideal clocks | `p-signoff-layout`, `t-place-repair` |
| scan shift | 10 ns | partition routed: setup +2.34 ns, hold +14.0 ps | `p-signoff-layout` |
| APB clock | 10 ns, asynchronous | constrained; not timed after layout | |
| port budgets | mesh 475 ps, DFI 360 ps, APB 4 ns | in the constraints; not timed after layout at the top | |
| request to ACT, idle subchannel | at most 8 cycles | 7 cycles | testbench `latency` |
| column slots, sustained workload | at least 80% | 55% | `bench-workload` |
| partition size | about 72,000 cells | 72,436 after synthesis at `QUEUE_DEPTH` 16 | `p-synth-depth-trials` |
| top size | about 35,000 cells | 37,797 after synthesis, partitions as black boxes | top RTL synthesis |
| utilization | partition 63%, top 62% counted flat | partition 66.7% routed; top 61.5% on build-only partition views | `p-signoff-layout`, `t-floorplan-variants` |
| channels | at most 10 um | 3 um | `t-floorplan-variants` |
| SLVT share | at most 35% of cells | partition 1.1%, top 5.5% | `scripts/vt_mix.py` |
| routing layers | partition M1 to M6, top to M7, M8 and M9 supply | partition routed on M2 to M6 | `p-signoff-layout` |
| static IR drop | 3% per rail at 1.25 times peak (top 1.8%, partition 0.6% at 1x) | not yet measured by sign-off; the top flow's own estimate is 0.96% at 214 mW | |
| idle standard-cell power | at most 15% of full load | not yet measured | |
| mutants | 85% of 30, 70% of 20 in control | partition 19 of 30, 9 of 20 | `mutants-partition` |

## What is closed and what is open

Closed: the interface specification, the specification and the review table; both Murphi models (`make model`); the full RTL of both levels and the macro views with their generator; the testbench with twelve runs, which all pass under the sign-off command's bench check and in the simulator; synthesis of both levels; the partition through routing, ECO, fill, GDS and hand-off views, with 0 router violations and positive slack in the flow; the top's floorplan, bump-fed power grid and placement.

Open, each listed in `signoff/pending` or in `runs/README.rst`: the top's routing (global route overflows at the 4.1 um west strip);the `reset_min` run in the project's own Verilator build (`tb/bench.mk`), where an APB read in flight when `rst_n` asserts ends without `pslverr`, while the sign-off command's build and the simulator pass it, which points at a race in the APB bridge's reset path; the sustained workload (55% against 80%), the mutants at both levels, the top's scan chains, clock tree and routing, ten slew misses in the routed partition, the equivalence proof of the routed partition (the run did not finish in its time budget), flat utilization at the top (61.5% against 62%), IR drop and idle power, and a whole sign-off run at each level.

## Using the repository

| command | what it does |
|---|---|
| `make place-partition`, `make route-partition`, `make handoff-partition` | partition flow stages, each into `build/subchannel_scheduler/` |
| `make place-top` | the top on the partition's hand-off views |
| `make unit`, `make check-views check-sram-models` | unit tests and the macro views' checks |
| `make check-floorplan check-vt check-utilization` | the project's own floorplan, Vt and utilization checks |
| `make model` | the Murphi models (outside CI) |
| `make equivalence` | the routed partition against its RTL |
| `bash .ci/run` | what CI runs |

The sign-off command `signoff` is a tool that this project needs and does not contain; its configurations are `signoff/subchannel_scheduler.toml` and `signoff/bannerstone_sch.toml`, and open items stand in `signoff/pending`. The synthesis, place-and-route, simulation and equivalence tools and their versions are listed in `tools/README.rst`. The documents are in `doc/`: the specification, the interface, the review table and the integration notes.
