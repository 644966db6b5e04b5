# Bannerstone-SCH

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of a server SoC, built in ASAP7 at 1.05 GHz. Two mesh ports bring read and write requests, which are hashed onto four 32-bit subchannels. Each subchannel is scheduled by one copy of the hardened partition `subchannel_scheduler`, which drives a DFI 1:4 command port; the top `bannerstone_sch` holds the mesh ingress, the read trackers, the router, the responses, refresh staggering, the APB registers and test control. The design has 18 SRAM macros: four write-buffer macros in each partition and one tracker macro for each mesh port.

![Top level after routing: the four partitions in a row, the north strip with the two tracker macros, the thin south strip of DFI registers](doc/images/bannerstone_sch_final.png)

**Status: the partition is signed off, the top is not, on one listed item. The design is that of commit 07e07e1, which mends a refresh-state fault (run record Commands cut off the DFI port by a reset) after the faults mended in commits 5c0b9a0 and 7f7b8ce; release 1.1 (commit 41b9708) is the last release.** Both levels go from RTL to a routed, filled and merged GDS with zero router violations, and a clean checkout of commit 07e07e1 rebuilt them with `make signoff SIGNOFF_FLAGS="-j 14 --record"`. In that run the partition gave SIGNOFF PASS with all 28 checks that apply, its outline goal among them (`p-signoff-whole-12`). The top (`t-signoff-whole-10`) passed 28 checks, among them slack in both modes at every corner, clocks, IR drop, DRC, LVS, gate-level runs, mutants, power and levels, and its verdict is SIGNOFF OPEN: goals fails only on the sustained workload's share of column slots, the one item listed in `signoff/pending`. Every project check in the same `make signoff` passed: floorplan and utilization at both levels (74.1% and 66.1%), the Vt mix, equivalence, the reset checks, scan shift, the six memory BIST cases, flat timing and idle power (partition 5.69%, top 12.77%). Release runs followed on the same build with the testbench of commit 7f40d65, which adds the sweep that catches the partition's new mutant survivor: the partition's gave SIGNOFF PASS with 29 checks and its record within bounds (`p-signoff-release-8`), and in the top's (`t-signoff-release-7`) 29 checks passed and goals failed on the listed column-slot row alone, which a release run counts as a failure. Every figure below comes from those runs and checks, on the design of commit 07e07e1; the later commits change the testbench, documents, run records and pictures only; every figure that rests on the SRAM macros' abstract views (timing, power, IR drop) is an estimate.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 952 ps at SS with 5% OCV, setup uncertainty 30 ps, hold 8 ps | sign-off slack check passes in both modes at SS, TT and FF (36 of 36 items), worst setup +22.7 ps, worst hold +12.4 ps; flow after ECO: setup +22.0 ps, hold +12.4 ps at FF | `p-signoff-whole-12` |
| core clock, top | as above | sign-off slack check passes in both modes at SS, TT and FF (42 of 42 items), worst setup +91.3 ps, worst hold +6.6 ps; flow after ECO: setup +91.2 ps, hold +6.5 ps at FF | `t-signoff-whole-10` |
| flat timing across the partitions' pins | as above | worst setup +24.0 ps at SS, worst hold +6.5 ps at FF (the ECO repairs the DFI outputs' hold 30 ps tighter for it, run record Urgency behind a line and the refresh state in a pause) | `flat-timing` in the same `make signoff` |
| scan shift | 10 ns | both levels pass in shift mode at sign-off | `p-signoff-whole-12`, `t-signoff-whole-10` |
| request to ACT, idle subchannel | at most 8 cycles | 8 cycles for the first request to a rank refreshed behind a closed root gate, 7 otherwise | testbench `latency` |
| column slots, sustained workload | at least 80% | 55%; bound about 97%; 68% at the planned depth of 32 in RTL simulation; best trial 63%, not in the design | testbench `workload`, run records Throughput, Scheduler faults after release 1.1, Urgency behind a line and the refresh state in a pause, and Commands cut off the DFI port by a reset |
| peak column rate | one 64-byte access every two cycles on each subchannel | 100% of column slots on a row-hit read stream | testbench `latency` |
| partition size | about 72,000 cells | 78,343 synthesized, 90,348 routed | `p-signoff-whole-12`, `p-route-resetcut` |
| top size | about 35,000 cells | 39,406 synthesized, 60,680 routed; 422,072 routed cells over both levels | `t-signoff-whole-10`, `t-route-resetcut` |
| outline goals | partition at most 23,600 um², top at most 110,000 um² | partition 21,101 um² (107.352 x 196.560 um); top 107,985 um² (442.908 x 243.810 um) | `p-signoff-whole-12`, `t-signoff-whole-10` |
| utilization at placement | partition at least 63%, top at least 62% counted flat | partition 74.1%; top 66.1% flat | `check-utilization` in the same `make signoff` |
| channels | at most 10 um | 3.05 um; west strip 2.2 um, north strip 39 um | `check-utilization` |
| SLVT share | at most 35% of cells | routed: partition 2.8%, top 1.9% | `check-vt` |
| routing layers | partition M1 to M6, top to M7, M8 and M9 supply | as specified | sign-off routing check |
| static IR drop | 3% per rail at 1.25 times peak, shared 0.6% partition and 1.8% top | partition 0.256% VDD, 0.252% VSS; top 1.506% VDD, 1.592% VSS (estimates; maps in run record Static IR drop) | `p-signoff-whole-12`, `t-signoff-whole-10` |
| idle standard-cell power | at most 15% of full load | partition 5.69%, top with its partitions 12.77% (19.111 of 149.637 mW; estimates) | `idle-power-partition`, `idle-power-top` in the same `make signoff` |
| power at the workload | plan: about 230 mW | 203.9 mW for the whole block at TT, of which 179.7 mW in the partitions and trackers (estimate); partition alone 43.43 mW | `t-signoff-whole-10`, `p-signoff-whole-12` |
| equivalence | last netlist equal to the RTL | both levels' routed netlists proved | `equivalence` in the same `make signoff` |
| scan shift simulation | every chain | partition 16 chains, top 17 chains of the routed netlists pass | `scan-shift-partition`, `scan-shift-top` |
| reset check | no control output unknown after reset | both levels' routed netlists pass | `reset-xcheck-*-netlist` |
| memory BIST on the final netlist | all 18 macros, started from APB and from the pin | both levels' routed netlists pass from APB, from the pin and with a planted macro fault; 2,568 cycles | `memory-bist` |
| mutants | 26 of 30, 14 of 20 in control | whole runs: partition 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20; release runs, with the sweep written for the partition's survivor: partition 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | `p-signoff-whole-12`, `t-signoff-whole-10`, `p-signoff-release-8`, `t-signoff-release-7` |
| coverage | 90% of lines and branches | partition 99.6% of lines and 99.4% of branches, top 99.2% and 98.9% | sign-off coverage in `p-signoff-whole-12`, `t-signoff-whole-10` |

## What is closed and what is open

Closed: the interface specification, the specification and the review table; both Murphi models (`make model`); the RTL of both levels and the macro views with their generator; the testbench with twelve runs and both levels' smoke benches as unit tests; synthesis, scan insertion, clock trees, routing, the scripted ECO, fill, GDS merge and hand-off views at both levels; the top's outline and utilization, reached by taking the partition's routing band out and cutting the partition's core by its height (run record on the top outline); hold repair on the extraction that sign-off makes (run record Hold cells of the top); the flow's extraction correlated with sign-off's (run record Flow timing against sign-off at the top); equivalence proofs, the scan shift simulation, the four-state reset check and memory BIST on both levels' routed netlists; flat timing; the utilization checks, which hold both targets at placement; the rebuild of both levels from a clean checkout with `make signoff`; the DFI port registers' clock branch delayed by one buffer in the ECO, which halved the top's port skew at SS (run record Hold cells of the top); the testbench's directed write-recovery rounds, its check that each partition's root gate closes when idle (run record Root gate check), its peak-rate phase, and the shorter runs that put the mutants check back in CI (run record Testbench run time); the bound on the sustained workload and the trial at the planned queue depth (run record Throughput); the latency run's eighth cycle traced to its cause (run record Smoke benches); since release 1.1, a sweep of the starvation run through every write entry, which catches the partition's mutant 90, and the registers run back at the APB's specified 10 ns; four scheduler faults mended in the RTL, each with a test that failed on the RTL of release 1.1 (a pressing refresh no longer held off by row hits, tracker slots held until their bursts have left, urgent entries in arrival order, and the refresh state kept through a reset of `clk` alone), with refresh management's due indexes served in turn, and both levels laid out and signed off again (run record Scheduler faults after release 1.1); two more scheduler faults mended in commit 5c0b9a0, each with tests that failed on the RTL of 7f7b8ce (an urgent request now makes the older entries of its line urgent and bars its bank while it waits for them, and the refresh state is kept through a pause of the PHY), the wait bound of an urgent entry stated as the design meets it, the top's power grid reaching the last row under each tracker macro, and the DFI outputs' hold met in flat timing (run record Urgency behind a line and the refresh state in a pause); a refresh-state fault mended in commit 07e07e1 with tests that failed on the RTL of 5c0b9a0 (the refresh debt, activation counts and REFsb bank index now count only the commands that reach the DFI pins, so a reset of `clk` alone that cuts commands off the port leaves them equal to the DRAM's), the refresh run's late row hit swept through every queue entry, and both levels laid out and signed off again (run record Commands cut off the DFI port by a reset); the interface specification, specification and integration notes corrected where a rate, a purpose or a timing was false or missing; CI with the mutants check at both levels, whose local run on a clean checkout of 3c66de3 with an empty HOME passed 16 of 16 steps in 23 minutes 31 seconds with at most 29.9 GB in use (run record Testbench run time), on a clean checkout of 313b18a, with the tests of the scheduler mends, 16 of 16 in 19 minutes 28 seconds, on a clean checkout of 5444504, with the tests of the urgency and refresh-state mends, 16 of 16 in 21 minutes 23 seconds, and on a clean checkout of 9812063, with the tests of the reset-cut mend, 16 of 16 in 23 minutes 13 seconds (memory not measured in the last three).

Sign-off: the partition, SIGNOFF PASS (`p-signoff-whole-12`). At the top (`t-signoff-whole-10`), every check but goals: slack in both modes at every corner (worst setup +91.3 ps, worst hold +6.6 ps), clocks (clock slew 37.2 ps at TT, port skew 34.5 ps at SS against 47.6), IR drop (1.506% VDD, 1.592% VSS against the top's 1.8%), DRC, LVS, crossings, exceptions, electrical, routing, power, gate-level runs, coverage, mutants, bench and levels. Goals passes the outline and fails on its one listed item, so the verdict is SIGNOFF OPEN. The release runs on the same build agree: the partition's (`p-signoff-release-8`) gave SIGNOFF PASS with 29 checks and its record within bounds, and in the top's (`t-signoff-release-7`) 29 checks passed and goals failed on the column-slot row alone.

Open:

- listed in `signoff/pending` with its figure: the sustained workload gives 55% of column slots against 80% (56% before the scheduler mends of 7f7b8ce and unchanged by those of 5c0b9a0 and 07e07e1; run records Scheduler faults after release 1.1, Urgency behind a line and the refresh state in a pause, and Commands cut off the DFI port by a reset). The specification's DRAM timing and the queue depth of 16 bound this workload at about 97%, since its two ports stream two ranks and a turn from writes to reads onto the other rank costs 3 cycles; a stream on one rank would be held to 67% by `T_FAW`. At the planned depth of 32 the same workload gave 68% in RTL simulation alone. Neither the timing nor the depth stops 80%: the loss is in the order in which the partitions issue commands (turns between writes and reads, rank switches inside batches, and column commands waiting for late ACTs), and the four earlier trials (open page 63%, but without refresh management; watermarks and write holding 61 to 63%; read holding registers 56%; ACTs outside the write batch 51%) did not reach it (run record Throughput). It needs a change to the partitions' scheduling and a new sign-off of both levels. The stated peak, one column access every two cycles, is reached by the latency run's row-hit phase (`peak_column_slot_pct` 100);
- the top's mesh inputs keep 5,043 hold cells and its DFI outputs 3,940 (9,414 in the top, `make hold-classes` on the layout of commit 07e07e1). The mesh inputs' cells are needed: an input that changes at the mean clock arrival needs about 44 ps of delay at FF under 5% derates on unshared clock paths of about 250 ps (run record Hold cells of the top). The DFI outputs' cells come from the ECO's 30 ps of extra hold budget, which flat timing needs because it takes the outputs' reference register from inside the partitions; delaying the DFI registers' clock branch further might do with fewer, and was not tried (run record Urgency behind a line and the refresh state in a pause);
- not a sign-off item: one mutant of the write buffer's search for a free line survives at each level (the partition's whole run also left number 110, the `late` bit of write entry 11, which the refresh run's sweep written after it catches, run record Commands cut off the DFI port by a reset). The partition's number 9 acts only with every line taken; an assertion in every RTL bench run of the partition shows that state is never reached, but the mutants check simulates without assertions (run record Mutants of the top level). The top's number 13 makes the search offer line n + 32 instead of line n, which would differ at the ports only if that line were taken, and by our reasoning (not a proof) the write queue's 16 entries keep fewer than 32 of the 64 lines taken;

Weaknesses found and not yet answered:

- a rank's column and ACT bars follow only its one offered refresh command. When a second bank index becomes due for refresh management and the rotation reaches it first, or an RFMsb takes over from a pressing REFsb, the bar moves to the new command, and an entry that arrived while the first one was pressing may take its column command before it: a first form of the refresh run's late-row-hit sweep gave a WR from write entry 13 to BG 5 BA 2 at cycle 44718, before the RFMsb of BA 2 at cycle 44840, after an ACT to BG 1 BA 0 had made BA 0 due too. This breaks the interface's Refresh rule for pressing commands and needs an RTL change; no bench in the tree makes it (run record Commands cut off the DFI port by a reset);
- an urgent entry bars only its own bank, so column commands of the other kind to other banks still hold it: a write batch holds an urgent read until the write queue is down to `WR_LOW`, and reads at every column slot outside a batch hold an urgent write, for as long as new requests keep them coming. The interface states this in its bound; no bench makes a long spell, and the terms were derived by reading the command picker and the rank timing, not by a run;
- after `AGE_LIMIT` is lowered, an entry can become urgent before an older entry of its line that arrived under the old value, and the bank's column commands then wait until that entry is urgent too, up to the old `AGE_LIMIT`; found by reading the RTL, no bench makes it;
- the top's DRAM model cannot see the due events, so its refresh debt check only finds errors larger than about one interval; at the top only the REFsb order and the RFMsb check caught the refresh-state faults, and the partition's refresh bench, which sends every due pulse, is the strong check. The model's pick-order check does not take a read made urgent by a later request to its line as surely ahead of other entries, so the ordering round for that case checks it itself;
- the partition bench's round for the urgent read behind a write holds at most 12 queued reads (the bench's rank cap) where the fault's input had 40, the top's rounds tell younger requests by their columns, which relies on port 0 accepting in order, the start-up case for another device does not read back its `T_RFC` of 431, and the read-entry half of the starvation run's sweep for the lift has not been seen to fail under a mutant;
- the `reset_each` round that cuts a REFsb fails on a faulty design only when a reset happens to cut the next REFsb of a run (two or three of its six resets at each seed tried on the old RTL), its ACT round relies on ACTs to other bank groups coming `T_RRD_S` apart, and the partition bench's ACT case on no REFab at start-up once the ranks are at the pull-in limit; the models' checks for an ACT at `RAAMMT` and for the debt limits fired in none of these rounds;
- a pause of `dfiN_init_complete` must end before a rank owes four refreshes, and a 0 within 8 cycles after `rst_n` rises may be taken as part of the reset; both are rules for the system, which the design does not flag;
- the ports show a reused tracker slot only up to 9 cycles after the response is taken, so the testbench would not catch a release delay between 10 and 31 cycles; the 32 cycles come from the longest `RL` and the shortest response path, not from a test (run record Scheduler faults after release 1.1);
- after an all-bank refresh that ended behind a closed root gate, the first ACT to that rank takes 8 cycles from the mesh pin, at the bound, one more than the specification's latency table, because an activate-ready register on the gated clock is stale when the request arrives; this is also the latency run's eighth cycle, and removing it needs an RTL change (run record Smoke benches). The idle run's root-gate check reads the gate through this very cycle, so an RTL fix will need another effect for that check to read (run record Root gate check);
- the starvation run's sweep of the write entries, its aged read behind ten urgent writes, the ordering run's entry pairs and its full-tracker round rely on new entries and tracker slots being taken lowest free first, which the specification does not state; a change to the allocators would make those rounds fail, not pass unseen (run records Testbench run time and Scheduler faults after release 1.1);
- the partition still extracts with the router's own extractor, which read the top's wires with 9.6% more capacitance than sign-off's; the partition's flow and sign-off slacks agree within a few ps, but the cause was not measured there;
- the top's DFI port registers sit at most 34.5 ps from the mean clock arrival at SS (`t-signoff-whole-10`), with no delay buffer on their branch in this layout, since the ECO found them within 10 ps of its own mean at FF. With the buffer of earlier layouts, the hold cells taken off the DFI outputs reappeared on the paths from the partitions into the port registers (1,773 on the layout of commit 7f7b8ce, against 3 before the buffer); a second buffer moved 2,800 there (run record Hold cells of the top). The mesh ingress registers were left as the tree builder placed them.

## After release 1.1

Four scheduler faults were found in the RTL of release 1.1 and mended in commit 7f7b8ce, each with a test that failed on the old RTL: a pressing refresh or refresh management was held off by a stream of row hits, a tracker slot could be reused before its read's burst had left, an entry urgent by age did not bar younger entries that were urgent on arrival, and a reset of `clk` alone dropped the refresh debt that the DRAM still owed. Both levels were laid out again from the mended RTL and signed off from a clean checkout (`p-signoff-whole-9` SIGNOFF PASS, `t-signoff-whole-7` SIGNOFF OPEN on the column-slot row alone). Release runs on the same build, with the testbench of commit bfe3a11, gave SIGNOFF PASS at the partition (`p-signoff-release-6`) and, at the top, every check but the column-slot row (`t-signoff-release-5`). The run records Scheduler faults after release 1.1 and Releases give the faults, the tests, the trials, the layouts and the runs.

Two more faults were found in the RTL of commit 7f7b8ce and mended in commit 5c0b9a0, each with tests that failed on the old RTL: an entry of urgent QoS that waited for an older entry of its line was not urgent, so younger row hits went ahead of it (now an urgent request makes the older entries of its line urgent and every urgent entry bars its bank), and the refresh state was cleared whenever `dfiN_init_complete` was 0, also in a pause of the PHY or at a start-up that keeps the DRAM's state (now only from a reset with the input at 0 until it rises). The interface and the specification also state the wait bound of an urgent entry that the design meets. The first whole sign-off of the mended design (commit 758715d) failed at the top on IR drop, 2.96% of VSS in one row under a tracker macro that had no via to M5, and the project's flat timing missed hold by 1.0 ps at a DFI output; the power grid and the ECO were changed, and commit 5c0b9a0 signed off as above. The run record Urgency behind a line and the refresh state in a pause gives the faults, the tests, the trials, the layouts and the runs.

One more fault was found in the RTL of commit 5c0b9a0 and mended in commit 07e07e1, with tests that failed on the old RTL: the refresh state (each rank's debt, the activation counts and the REFsb bank index) counted a command when it was picked, so the commands that a reset of `clk` alone cut off the DFI port were counted but never issued, a REFsb after the reset skipped a bank index, and an RFMsb came that the DRAM's counts did not justify. Now each command is counted in the cycle in which it is on the partition's DFI outputs, only if the partition's `rst_n` is 1 then, and the top resets each DFI port register from a copy of the same stage. Both levels were laid out again and signed off from a clean checkout as above. The partition's whole run left a new mutant survivor, the `late` bit of write entry 11, and the refresh run's late row hit now sweeps every queue entry; a first form of that sweep showed the fault of the bars that follow one refresh command, listed above. The run record Commands cut off the DFI port by a reset gives the fault, the tests, the layouts and the runs.

## Release 1.1

Commit 41b9708 is release 1.1, the layout without the partition's routing band. From a clean checkout of it, with `build/` linked to an empty folder, `make signoff SIGNOFF_FLAGS="-j 14 --record"` rebuilt both levels to GDS and their hand-off views, made a whole sign-off run of each level that recorded its figures in `runs/signoff.csv`, drew the IR maps and ran the project's checks on the final netlists. A release run of each level (`signoff run ... --release`) followed on the same build, each started once its level's whole run had recorded. The partition's release run was stopped twice by the out-of-memory killer beside the top's runs, and its third start, alone at 14 cores, gave SIGNOFF PASS with 29 checks and the record check within its bounds (`p-signoff-release-4`, 22 of 22). In the top's release run (`t-signoff-release-4`) 29 checks passed and goals failed on the column-slot row alone, which a release run counts as a failure, with the record check within its bounds (23 of 23). The run record Releases gives the runs, their times, verdicts and figures. On commit 3c66de3, whose later testbench sweeps the write entries in the starvation run, whole runs of both levels on the same layout gave SIGNOFF PASS at the partition (`p-signoff-whole-8`, mutant 90 caught) and SIGNOFF OPEN at the top on the column-slot row alone (`t-signoff-whole-6`).

Signed off: the partition, by its whole run on commit 07e07e1 and its release run on the same build with the testbench of commit 7f40d65. Open: the top's goal on column slots, the one row of `signoff/pending`, and the weaknesses listed above. To rebuild: check out the commit, link `build/` to an empty folder, run `make signoff SIGNOFF_FLAGS="-j 14 --record"` and then `make release` (the flows take about 15 minutes and each sign-off run 20 to 30 minutes alone at 14 cores; `make release` runs the levels one after the other, since two sign-off runs side by side can exhaust 47 GB on 15 cores). The layout needs no ECO or metal patch outside the flow's own scripted ECO stage.

Release 1.0 is commit 917e852, the earlier layout with the routing band, whose top also missed its outline and utilization (run record Releases).

## Using the repository

| command | what it does |
|---|---|
| `make handoff-partition`, `make handoff-top` | each level from RTL to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode) in `build/` |
| `make signoff` | both levels rebuilt, the sign-off command on each (its options in `SIGNOFF_FLAGS`, such as `-j 14 --record`), then both levels' IR maps and the project's own checks |
| `make release` | both levels' release runs, one after the other (`RELEASE_FLAGS`, `-j 14`), after `make signoff` has recorded their figures |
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
