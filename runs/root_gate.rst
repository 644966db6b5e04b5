Root gate check
===============

The partition's last mutants run left two survivors in the root clock gate. Number 16 holds the gate cell's enable at 1 (``u_root_gate.enable``), and number 100 holds ``root_enable`` itself at 1. Both keep the gated clock running while the partition is idle, which costs idle power and changes no data, and no run looked for it.

The bench may only read the ports, so we needed an effect of a stopped clock that reaches them. The stale activate-ready register that gives the latency run its eighth cycle is one (run record Smoke benches). A rank's all-bank refresh wait runs on the free clock, and the bank groups' activate-ready register behind it on the gated clock. When ``T_RFC`` runs out with the gate closed, the register keeps the REFab's 0, and the first request to the rank gets its ACT one cycle late. With the gate held open the register follows the wait, and that ACT comes in 7 cycles like any other.

Check
-----

After the idle window, the idle run takes each subchannel in turn. It waits until the subchannel's last DFI command is a REFab at least ``T_RFC`` + 16 cycles old, sends a read to bank group 1 of the refreshed rank, waits for 100 quiet cycles on that DFI port, and sends a read to bank group 2 of the same rank. The first ACT must take exactly one cycle more than the second. If a refresh or RFM command comes between the two reads, the gate has run and the pair is repeated, up to three times. A subchannel that never offers the case fails the run. The idle window itself and its ``FIGURE`` lines are unchanged, so the idle power measurement reads the same cycles. The run grows from 6,315 to 7,029 cycles.

Results
-------

The mutated bench was rebuilt in our own folder from the commands of the last partition mutants run (its mutated partition, with the top's RTL and the testbench of this branch), and the idle run was made with each mutant and with none:

=================== ================== ================== ==========
mutant              first ACT, cycles  second ACT, cycles idle run
=================== ================== ================== ==========
none                8                  7                  pass
16, gate enable     7                  7                  fails
100, root_enable    7                  7                  fails
=================== ================== ================== ==========

The figures are subchannel 0's, where both mutants stop the run. Its lines with no mutant and with either mutant:

::

   subchannel 0: ACT 8 cycles after acceptance behind the REFab of rank 0 at cycle 4682, 7 cycles once the gate has run
   subchannel 0: ACT after 7 cycles behind an idle REFab and after 7 once the gate has run, where a closed root gate gives one cycle more

With no mutant all four subchannels gave 8 and 7. The same three runs were repeated with bench seeds 1 and 3 to 8 and random start states, with the same outcome each time. The refresh schedule does not depend on the seed, so the repeat path for a refresh between the two reads was not taken in any of these runs.

On the RTL, the bench built as ``make bench`` builds it gave the same four pairs, and its idle run passed with ``idle_start_ns`` 1728 and ``idle_end_ns`` 6012 as before the change. In that local build the ``reset_min`` run failed ("read overlapping rst_n ... pslverr 0") with the testbench both before and after this change, while the sign-off command's own build of the bench passes it. The cause was not looked into here.

Gate level
~~~~~~~~~~

The sign-off command's gate-level check runs the same bench on the partition's synthesized and routed netlists, with memories and unset state randomized. We rebuilt its bench in our own folder from the commands and flattened routed netlists of two partition sign-off runs on the frozen RTL, with the testbench of this branch, the netlist in all four partitions and the top as RTL. One is the run whose mutants are used above, on the current layout without the routing band, and the other ``p-signoff-whole-5``, on the layout with the band. The idle run passed from three random starts and from all ones on both, with the same 8 and 7 cycles on every subchannel as on the RTL:

=================== ================== ==================
start               without the band   with the band
=================== ================== ==================
random, seed 1      pass, 7.7 s        pass, 14.9 s
random, seed 2      pass, 7.7 s        pass, 13.3 s
random, seed 3      pass, 12.4 s       pass, 12.2 s
all ones            pass, 11.9 s       pass, 9.6 s
=================== ================== ==================

Each run took 7,025 cycles. The synthesized netlist of the run without the band passed the same four starts as well (about 2 s each). The synthesized netlist of ``p-signoff-whole-5`` was not run.

Open
~~~~

- The check rests on the stale register. An RTL change that removes the latency run's eighth cycle will also remove this effect, and the check must then find another one.
- The whole mutants check was not rerun with this bench, only the idle run for mutants 16 and 100.
