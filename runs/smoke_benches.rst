Smoke benches
=============

Each level has a smoke bench in ``tests/cases``, written with the first RTL. Neither was run by any make target or by CI, although the top's constraints name the top's bench as the evidence for two false paths: the paths from the handshake and APB reset synchronizers' second stages to ``mesh*_req_ready``, ``mesh*_rsp_valid`` and ``apb_pready``. Its check holds that each gate opens with a 0 behind it, at every release of those synchronizers.

Runs on the RTL of this release (Verilator 5.046, and the simulator, outside any target first):

- ``top_smoke_tb`` failed one check: it wanted the ACT at the pins exactly seven cycles after acceptance, which held before the top's router and the partitions' returns were pipelined. The specification's bound is eight cycles, and the bench measured eight (accepted in cycle 1475, ACT in 1483), as the main testbench's latency run does. The check now takes the specification's bound. Its reset-release checks passed: two mesh releases and one APB release, each with 0 behind the gate.
- With that change the bench is a unit test (``make unit``, so in CI as well), in both simulators: 863 checks pass in Verilator and 876 in the simulator, with none failing.
- Planted fault, outside the repository: the mesh ready register forced to 01 while the handshake reset is asserted. The bench failed at cycle 41 and at cycle 5204, "mesh gates released with ready 01 and rsp_valid 00 behind them", 861 passed and 2 failed.

``partition_smoke_tb`` stays outside every target and fails; it supports no constraint. Two of its checks no longer fit the RTL:

- Its root-gate check counts the ranks' refresh waits as running work, but those counters run on the free clock (``rank_timing``'s ``free_clk``), so the gate may close while they count. In the run its first failure was at cycle 738, with no entry queued and the two refresh waits at 303 and 306, counting down while the gate stayed closed.
- With that term taken out (outside the repository), it failed one check of 88,343: the ACT four cycles after a request at the partition's pins, which the pipelined returns and registers moved. The bench was not brought up to date; its checks of the partition's other behaviour are covered by the main testbench's runs only as far as those runs go, which was not compared item by item.
