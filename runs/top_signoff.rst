Top sign-off
============

The top was rebuilt on the partition of commit ``07f0f8d`` (all-bank refresh wait on the free clock). It routed with no overflow and no router violation, and after the ECO the flow read setup +9.1 ps at SS and hold +8.2 ps at FF, with 61,534 cells. The DFI output misses of the earlier build (``t-route-39um-main``) did not come back.

Scan hop out of partition 3
---------------------------

The sign-off command's slack, clocks and electrical checks on that top (run ``t-signoff-slack-1``, stopped in its exceptions audit once the timing reports were written) found one setup miss in ``func`` at SS:

::

   Startpoint: u_subchannel3 (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_mesh_ingress1.g_skid[0].stored_beat[298]$_DFF_P_
     0.3915    1.0113 v u_subchannel3/scan_out[13] (subchannel_scheduler)
     0.1700    1.2486 v load_slew34814/Y (BUFx2_ASAP7_75t_SL)
                                      -0.0099   slack (VIOLATED)

This is the scan hop from the last partition to the first of the top's own flip-flops in the north strip. The partition's lockup latch launches it at the falling edge, so it has half a cycle. The partition's pin placer had put ``scan_out`` at y = 101 um on the east edge and ``scan_in`` at y = 164 um on the west edge, which left 63 um of wire in every hop between partitions and about 120 um from partition 3 to the north strip. The flow read the same path at +44 ps, because its extraction keeps the long M7 wire as many short segments, while sign-off's reduced network puts the wire's coupling capacitance at its far end (2.7 kohm and 38 fF in one segment), which adds about 55 ps on this net.

The fix is in the partition's floorplan: ``scan_in`` and ``scan_out`` now share one band at the north end of the west and east edges (y = 202 um), so each hop runs straight across a 3 um channel and the last one reaches the north strip in a few um. The partition was rebuilt from its floorplan (commit ``bdb3d4f``, run ``p-route-scanband``) and the top on its views (run ``t-route-scanband``).

========================== ================= =================
figure                     before            after
========================== ================= =================
partition setup (flow)     +28.7 ps          +12.1 ps
partition hold, FF (flow)  +12.8 ps          +12.9 ps
partition cells            83,677            84,208
top setup (flow)           +9.1 ps           +23.1 ps
top hold, FF (flow)        +8.2 ps           +6.4 ps
top cells                  61,534            66,681
top flat utilization       61.4% routed      61.8% routed
========================== ================= =================

The partition lost 16 ps of setup margin in the flow with the pins moved. Its worst path is now inside the register slave, not near the scan pins.

Whole run
---------

The whole run of the top (``t-signoff-whole-1``, ``-j 4 --record``, 11,500 s beside the partition's run) was made on the top of commit bdb3d4f with the bench of that commit. It passed 23 checks, among them slack in both modes at every corner (setup +26.9 ps, hold +6.0 ps), crossings, exceptions, LVS, electrical, gate-level runs (24 of 24) and coverage:

::

   FAIL  drc          3 of 4 items passed
         fail rule/M9.W.5: 54 of 'Max. width of M9 : 2000nm' at (249.45, 128.50) ... stock blocks have none
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.145 ps (at most 60), u_mesh_ingress0.port_beat[137]$_DFF_P_/CLK; 4 of 13928 pins over
   ERROR ir           1 of 2 items passed
         error drop/VDD: power.sources: ['M9', 73.427, 257.355] lies on no wire of VDD
   FAIL  levels       0 of 1 items passed
         fail subchannel_scheduler: no run of its own has judged this GDS
   OPEN  mutants      1 of 2 items passed (25 of 30 on that bench)
   OPEN  goals        bench_column_slot_pct: 56 (at least 80)
   SIGNOFF FAIL bannerstone_sch (not signed off): 23 passed; failed: ir, drc, clocks, levels; open: mutants, goals

The levels check ran at the start, before the partition's own whole run had judged the same GDS; run alone after it, it passed. The mutants were drawn on the older bench; the bench of commit e99c5d9 catches 28 of 30 in the same draw (``runs/mutants_top.rst``), so that row was taken out of the pending list. The M9 straps of the top's grid are 5 um wide against the rule's 2 um. Narrower straps, more of them, change the grid, so they need the top rebuilt from its grid stage and a new IR run, and they stay listed.

Bump feed points
----------------

The whole run's IR check stopped on its configuration: a feed point at y = 257.355 um lay on no VDD wire. The power sources in the sign-off configuration had been written for an earlier outline, 3 um taller, and the top row of bumps overhangs the M9 straps, which end inside the core (VDD at 255.5 um, VSS at 258.5 um). The grid stage now leaves out each point beyond its own rail's strap ends, and the configuration takes its points from that stage's list again: 104 points on each rail, against 108. The grid itself is unchanged (its DEF is the same bit for bit). A run of the IR check alone on the same database followed (``t-signoff-ir-2``).

The IR check run alone on the same database passed both rails: 6.068 mV (0.867%) on VDD and 6.456 mV (0.922%) on VSS, at a tracker macro's pins, against the top's share of 1.8% (``runs/ir_drop.rst``).

Clock slew at the mesh port registers
-------------------------------------

The clocks check failed on four register clock pins of mesh port 0, at 60.145 ps against 60 ps at TT, in both modes. They hang on one BUFx6f leaf with 24 sinks at the north edge of the strip. The tree was built for 75 ps of sink slew at SS, which after routing came to 88.6 ps at SS there, and the flow's own extraction read 60.8 ps at TT.

We tried a scripted step in the ECO stage that gives any leaf buffer with a sink over 84 ps at SS the next size up. It sized two leaves up, but the legalizer moved this one from (54.7, 238.1) to (50.4, 230.6) um, 7.5 um away from its sinks, because the larger cell did not fit in place, and the pins then read 67.5 ps at TT. The step was not kept, and the miss stays listed. Placing the larger buffer by hand beside its sinks, or splitting the leaf, are the next things to try.

Supply straps within the M9 width rule, and the tracker clock leaf
-------------------------------------------------------------------

Three changes went into one rebuild of the top from its floorplan, on the same partition views
(commit ``f748207``):

- The M9 straps are 2 um wide, the rule deck's widest on M9, in VDD and VSS pairs at a 6 um pitch
  (1 um apart), in place of 5 um straps in pairs every 16 um. Each rail keeps about the same M9
  width in a bump pitch (16 um against 15 um). Each bump now feeds every strap of its net that lies
  wholly under its 16 um pad, two straps a bump, at four points along each: 208 points on each rail
  in the sign-off configuration, against 104.
- The tracker macros' clock pins, which go onto the register tree after it is built, now have
  their leaf's driver upsized to the tree's root buffer (BUFx16f), as the partition already did for
  its macros. The leaf that failed the clock slew check at TT was the one that took tracker 0's pin
  (``clknet_leaf_118_clk``, 5.9 um from its driver). Upsized in the clock tree stage, before repair
  and legalization, the buffer stayed at (54.9, 238.1) um, beside its sinks.
- The first rebuild came out of its ECO at +1.3 ps of setup at SS (run ``t-route-m9-nomargin``),
  on a long wire from the router's write data into partition 3. Sign-off's reduced networks read
  such wires slower than the flow's extraction (the scan hop above, by 55 ps), so the ECO stage now
  repairs setup to a 15 ps margin and repairs hold again behind it in both modes. It re-ran alone on
  the same routed database (run ``t-route-m9``).

========================== ======================== ======================== ========================
figure                     ``t-route-scanband``     ``t-route-m9-nomargin``  ``t-route-m9``
========================== ======================== ======================== ========================
setup at SS (flow)         +23.1 ps                 +1.3 ps                  +15.5 ps
hold at FF (flow)          +6.4 ps                  +6.4 ps                  +6.4 ps
routed cells               66,681                   64,654                   64,654
ECO cells added / removed                           37 / 17                  49 / 29
router violations          0                        0                        0
global-route overflow      0                        0                        0
========================== ======================== ======================== ========================

The project's checks on the routed top of ``t-route-m9`` all pass: equivalence of the routed
netlist, the scan shift through all 17 chains (68,759 flip-flops, longest chain 4,320), the
four-state reset check, floorplan, Vt mix (placed: SLVT 2.6% of 43,680 cells), utilization (59.1%
placed, 61.7% routed, counted flat) and flat timing (worst setup +16.9 ps at SS into partition 0,
worst hold +37.2 ps at FF into partition 0).

Second whole run
----------------

The whole sign-off run of the rebuilt top (``t-signoff-whole-2``, commit ``f748207``, at ``-j 6``
with nothing else running) took 2 h 28 min and was recorded with ``--record``:

::

   PASS  slack        42 of 42 items passed, 1761 s
   FAIL  clocks       16 of 17 items passed, 5679 s
         fail pending/*: nothing fails under the pending row bannerstone_sch:clocks: remove the row
   PASS  ir           2 of 2 items passed, 6667 s
   PASS  gatesim      24 of 24 items passed, 6796 s
   PASS  mutants      2 of 2 items passed, 8075 s
   FAIL  drc          3 of 4 items passed, 8877 s
         fail pending/*: nothing fails under the pending row bannerstone_sch:drc: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
         fail bench_column_slot_pct: 56 (at least 80)
   SIGNOFF FAIL bannerstone_sch (not signed off): 26 passed; failed: drc, clocks; open: goals

Every item of the clocks and drc checks passed: the worst register clock slew at TT is now
33.723 ps (against 60.145 ps), the worst port skew 34.3 ps at SS (at most 47.6), and the deck's 258
rules leave no marker in any of the 243 windows. Those two checks failed only because their pending
rows still stood, and both rows were removed. Sign-off's worst setup slack is +36.6 ps and its worst
hold slack +5.8 ps. The IR drop is 1.344% on VDD and 1.399% on VSS.

The power check read 198.3 mW at TT for the whole block, where the first run read 29.3 mW: it
now counts each partition with the 42.28 mW of the partition's own run, whose record was not yet
written when the first run started, and so 175.1 mW in the partitions and the tracker macros. The
IR check draws the same current, which is why the drop rose (``runs/ir_drop.rst``).

A run of the clocks and drc checks alone without the two rows (``t-signoff-cd``, its own output
folder, from a copy of the same commit with only those rows removed) followed:

::

   PASS  clocks       16 of 16 items passed, 3194 s
   PASS  drc          3 of 3 items passed, 4010 s
   SIGNOFF PARTIAL bannerstone_sch (not signed off): 2 passed; not run: lock, design, ...

So every check of the top passes at sign-off but goals, whose miss is the one row left in the
pending list for the top: 56% of column slots in the sustained workload, against 80%
(``runs/throughput.rst``).

Third whole run, on the routing-band layout
-------------------------------------------

The third whole run (``t-signoff-whole-3``, ``-j 14 --record``, 4,068 s, alone on the machine after the partition's ``p-signoff-whole-5``) judged the top of run ``t-route-band-34c``: the 34 um north strip over the partitions' 16 um routing band, hold repaired in the ECO alone, and the routed stages extracted as sign-off extracts. It passed 27 checks:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim, lvs, mutants, coverage, bench, power, levels, crossings, electrical, routing
   ERROR ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 27.954, 4.005] lies on no wire of VDD
   SIGNOFF FAIL bannerstone_sch (not signed off): 27 passed; failed: ir; open: goals

The IR check could not run, because the configuration still gave the feed points of the old die, whose bump grid had six rows from y = 10 um. The new die is 4.9 um lower and its grid stage puts five rows at y = 31.575 + 48 j um, 184 points on VDD and 176 on VSS. The configuration now takes those points from the grid stage's ``power_sources.toml``, and the IR check was run again alone: a first run (``t-signoff-ir-3``) was stopped unfinished with its session, and the second (``t-signoff-ir-4``) passed both rails, 1.339% on VDD and 1.759% on VSS against the top's share of 1.8% (run record Static IR drop). The goals check is open on the two listed items: 56% of column slots against 80%, and 113,008 um² of die against 110,000.

========================== ====================== ======================
figure                     ``t-signoff-whole-2``  ``t-signoff-whole-3``
========================== ====================== ======================
setup slack                +36.6 ps               +49.4 ps
hold slack                 +5.8 ps                +4.6 ps
clock slew, TT             33.7 ps                34.2 ps
port skew, SS              34.3 ps                39.1 ps
clock latency, SS          not recorded           412.1 ps
power, block, TT           198.3 mW               198.1 mW
die area                   115,160 um²            113,008 um²
placed cells, top          not recorded           55,990
mutants                    28 of 30, 20 of 20     29 of 30, 20 of 20
========================== ====================== ======================
                       
Release 1.0
-----------

The release runs of commit 917e852 (``p-signoff-release`` and ``t-signoff-release``, with ``--release``) judged the same layout again from a clean rebuild; their verdicts and figures are in the run record Releases.

Fourth whole run, without the routing band
------------------------------------------

The fourth whole run (``t-signoff-whole-4``, ``-j 14 --record``, about 3,750 s after the partition's ``p-signoff-whole-6``) judged the top of commit ``91a5f5d``, rebuilt from an empty build folder by ``make signoff``: the 39 um north strip over partitions without the band, in a die of 442.908 x 243.810 um (run record on the top outline). A subset run on the same layout in the working build (``t-signoff-quick-noband``: slack, clocks, electrical and ir, ``-j 4``) had passed all four checks first. The whole run passed 28 checks, and goals is open on its one listed item:

::

   PASS  slack        42 of 42 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 2538 s
   PASS  ir           2 of 2 items passed, 2690 s
   PASS  clocks       16 of 16 items passed, 3291 s
   PASS  mutants      2 of 2 items passed, 3656 s
   PASS  drc          3 of 3 items passed, 3745 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN bannerstone_sch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The goals check gives ``die_area_um2 1.0799e+05 (at most 1.1e+05)``, which passes, and ``bench_column_slot_pct 56 (at least 80)``, which is the pending row.

========================== ====================== ======================
figure                     ``t-signoff-whole-3``  ``t-signoff-whole-4``
========================== ====================== ======================
setup slack                +49.4 ps               +10.4 ps
hold slack                 +4.6 ps                +6.9 ps
clock slew, TT             34.2 ps                35.4 ps
port skew, SS              39.1 ps                44.5 ps
clock latency, SS          412.1 ps               413.0 ps
power, block, TT           198.1 mW               199.2 mW
IR drop, VDD and VSS       1.339%, 1.759%         1.476%, 1.559%
die area                   113,008 um²            107,985 um²
placed cells, top          55,990                 57,949
cells over both levels     328,574                328,844
mutants                    29 of 30, 20 of 20     29 of 30, 20 of 20
========================== ====================== ======================

The setup slack is smaller because the ECO repairs setup to its 5 ps margin and stops there: the flow's own figure after the ECO was +9.5 ps, within 1 ps of sign-off's. The worst path runs from the router's read header into ``u_subchannel0/req_column[2]``. The port skew at SS is 44.5 ps against 47.6 allowed, and its worst register is a DFI port register of partition 3 (``u_dfi_port3.dfi_wrdata[210]``, clocked at 368.5 ps against a mean of 413.0 ps). The DFI port registers now sit earlier against the mean than on the band layout, and the DFI outputs took 1,091 more hold cells (run record Hold cells of the top). The IR figures of the third run come from ``t-signoff-ir-4``; both are estimates, and the worst nodes of the fourth run lie in partition 3.

Fifth run, release 1.1
----------------------

The fifth run (``t-signoff-whole-5``, ``-j 14 --record``) judged the top of commit ``41b9708``, rebuilt from an empty build folder by ``make signoff``. Its layout differs from the fourth run's by the DFI port registers' delay buffer, which the ECO puts at the head of their clock branch on extracted wires (run record Hold cells of the top), and its testbench is that of the partition's seventh run. It ran beside the partition's release run, and took 5,552 s against 3,745 s for the fourth:

::

   PASS  slack        42 of 42 items passed, 1887 s
   PASS  bench        16 of 16 items passed, 3599 s
   PASS  gatesim      24 of 24 items passed, 4213 s
   PASS  ir           2 of 2 items passed, 4602 s
   PASS  mutants      2 of 2 items passed, 5448 s
   PASS  drc          3 of 3 items passed, 5511 s
   PASS  clocks       16 of 16 items passed, 5548 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN bannerstone_sch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The goals check fails only on ``bench_column_slot_pct`` (56, at least 80), the pending row; the die area passes.

========================== ====================== ======================
figure                     ``t-signoff-whole-4``  ``t-signoff-whole-5``
========================== ====================== ======================
setup slack                +10.4 ps               +11.3 ps
hold slack                 +6.9 ps                +6.9 ps
clock slew, TT             35.4 ps                35.4 ps
port skew, SS              44.5 ps                22.2 ps
port skew, TT, FF          28.3 ps, 20.8 ps       12.8 ps, 10.7 ps
clock latency, SS          413.0 ps               415.8 ps
power, block, TT           199.2 mW               199.2 mW
IR drop, VDD and VSS       1.476%, 1.559%         1.476%, 1.559%
placed cells, top          57,949                 57,701
mutants                    29 of 30, 20 of 20     29 of 30, 20 of 20
coverage, lines, branches  99.2%, 98.9%           99.2%, 98.9%
========================== ====================== ======================

The worst port register at SS is still a DFI port register of partition 3 (``u_dfi_port3.dfi_wrdata[210]``), now clocked at 393.6 ps against a mean of 415.8 ps, where it was 44.5 ps early before the delay buffer. At TT and FF the worst are mesh ingress registers, 12.8 and 10.7 ps late. The top's own cells fell by 248, all of them hold cells (run record Hold cells of the top). The surviving mutant is number 12, the write-buffer search of the fourth run (run record Mutants of the top level). The run took longer than the fourth because it shared the machine with the partition's release run, and most of its checks waited on the testbench's compile.
