# Bannerstone-SCH

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of a server SoC, built in ASAP7 at 1.05 GHz. Two mesh ports bring read and write requests, which are hashed onto four 32-bit subchannels. Each subchannel is scheduled by one copy of the hardened partition `subchannel_scheduler`, which drives a DFI 1:4 command port; the top `bannerstone_sch` holds the mesh ingress, the read trackers, the router, the responses, refresh staggering, the APB registers and test control. The design has 18 SRAM macros: four write-buffer macros in each partition and one tracker macro for each mesh port.

![Top level after routing: the four partitions in a row, the north strip with the two tracker macros, the thin south strip of DFI registers](doc/images/bannerstone_sch_final.png)

**Status: not signed off.** Both levels go from RTL to a routed, filled and merged GDS with zero router violations. The partition has had two whole sign-off runs; the top's whole run was stopped when the machine ran out of memory, so only its layout and timing checks have run; the misses that remain are listed in `signoff/pending` and below. RTL freeze is not declared, because the idle-power gate and the refresh debt after a reset still call for RTL changes. The figures come from commit the head of main on 2026-12-24 and the runs that `runs/README.rst` names, and every figure that rests on the SRAM macros' abstract views (timing, power, IR drop) is an estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 952 ps at SS with 5% OCV, setup uncertainty 30 ps, hold 8 ps | routed: setup +19.5 ps at SS, hold +12.8 ps at FF in the flow; the sign-off slack check passes in both modes (estimate) | `p-signoff-layout-2` |
| core clock, top | as above | routed on the current partition views: setup -27.5 ps at SS (TNS -6.6 ns, DFI output ports), hold +6.4 ps at FF, in the flow after the ECO (estimate) | `t-route-39um-main` |
| scan shift | 10 ns | partition: met; top: -17.3 ps on 8 scan hops between partitions at sign-off, on the earlier partition views | `t-route-39um-main` |
| clock slew at registers | 60 ps | partition: pass, after the macro-carrying leaves got root-size drivers (64 ps before) | `p-signoff-layout-2` |
| request to ACT, idle subchannel | at most 8 cycles | 7 cycles | testbench `latency` |
| column slots, sustained workload | at least 80% | 56% (open-page trial 63%, not in the design) | `p-signoff-whole-2`, `runs/throughput.rst` |
| partition size | about 72,000 cells | 73,046 after synthesis at `QUEUE_DEPTH` 16 | `p-signoff-whole-2` |
| top size | about 35,000 cells | 38,015 after synthesis (partitions as black boxes); 68,537 routed | `t-route-39um-main` |
| utilization | partition 63%, top 62% counted flat | partition 66.7% routed; top 59.1% placed, about 62% routed (hold cells counted) flat | `scripts/utilization.py` |
| channels | at most 10 um | 3.0 um; west strip 2.2 um, north strip 39 um | `t-route-39um` |
| SLVT share | at most 35% of cells | partition 3.8%, top 6.3% | flow figures |
| routing layers | partition M1 to M6, top to M7, M8 and M9 supply | as specified | sign-off routing check |
| static IR drop, partition | 0.6% at peak (its share of 3% at 1.25 times peak) | 0.26% VDD, 0.25% VSS (estimate) | `ir-partition` |
| static IR drop, top | 1.8% at peak | not measured: the top's whole sign-off run did not finish | `t-route-39um-main` |
| idle standard-cell power | at most 15% of full load | partition 15.66% (4.55 of 29.09 mW) | `idle-power-partition` |
| equivalence | last netlist equal to the RTL | both levels proved | `equivalence` |
| scan shift simulation | every chain | partition 16 chains pass; top 17 chains of the routed top pass | `scan-shift-partition` |
| mutants | 26 of 30, 14 of 20 in control | partition: passes on the current bench; top: 25 of 30 (at least 26) | sign-off mutants check |
| coverage | 90% of lines and branches | partition 99.6% and 99.4%, top 99.2% and 98.9% | sign-off coverage |

## What is closed and what is open

Closed: the interface specification, the specification and the review table; both Murphi models (`make model`); the RTL of both levels and the macro views with their generator; the testbench with twelve runs, which pass under the sign-off command's bench check at both levels; synthesis, scan insertion, clock trees, routing, the scripted ECO, fill, GDS merge and hand-off views at both levels; equivalence proofs of both levels' last netlists; the scan shift simulation and the four-state reset check on the partition's netlist; flat timing, idle power and IR-drop map scripts; coverage and mutants in CI; `make signoff`.

Open, each listed in `signoff/pending` with its figure:

- the sustained workload gives 56% of column slots against 80%; an open-page trial reached 63% but then issues no refresh management in the workload (`runs/throughput.rst`);
- the top's setup after its ECO on the current partition views (-27.5 ps on the DFI output ports), and in shift mode on the scan hops between partitions (-17.3 ps at sign-off on the earlier views), which a lockup latch beside each partition's scan_out would mend;
- the top's whole sign-off run, stopped when the machine ran out of memory after size, placement, structure, design, equivalence and grid had passed; its crossings entries were written after it and are not yet checked, and DRC, LVS, IR drop, power and the gate-level runs of the top have not run;
- the partition's idle standard-cell power, 15.66% of full load, because the root clock gate stays open through T_RFC after each refresh;
- the refresh debt after a reset, which the interface gives as 12 quarters while the RTL restarts it at 0, and which the testbench's DRAM model rejects at 12;
- the top's mutants, 25 of 30 caught against 26;
- five electrical violations in the top's final database, and 18,548 hold cells at the top, most on the mesh inputs and the DFI paths, which skewed partition pins and port registers would reduce;
- RTL freeze, which waits for the idle-power and refresh-debt changes.

A gate-level run of the refresh test on the routed partition failed in the second whole run; the same failure then showed on the RTL with the final write watermarks and was traced to the bench's idle window, which now allows for the most debt a rank may carry. The gate-level check has not been rerun since.

## Using the repository

| command | what it does |
|---|---|
| `make handoff-partition`, `make handoff-top` | each level from RTL to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/` |
| `make signoff` | both levels rebuilt, the sign-off command on each, then the project's own checks |
| `make unit`, `make check-views check-sram-models` | unit tests and the macro views' checks |
| `make check-floorplan check-vt check-utilization` | the project's floorplan, Vt and utilization checks |
| `make equivalence` | both levels' last netlists against the RTL |
| `make scan-shift-partition scan-shift-top`, `make reset-xcheck` | scan shift through every chain, the four-state reset check |
| `make flat-timing`, `make idle-power-partition idle-power-top`, `make ir-maps-top` | flat timing, idle power and the IR-drop maps |
| `make model` | the Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

The sign-off command `signoff` is a tool that this project needs and does not contain; its configurations are `signoff/subchannel_scheduler.toml` and `signoff/bannerstone_sch.toml`, open items stand in `signoff/pending`, and `runs/signoff.csv` holds the figures that the command's record check compares against, written by it. The synthesis, place-and-route, simulation and equivalence tools and their versions are listed in `tools/README.rst`. The documents are in `doc/`: the specification, the interface, the review table and the integration notes.
