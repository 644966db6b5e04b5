Mutants of the top level
========================

The sign-off mutants check of ``bannerstone_sch`` draws 30 mutants over every module of the top, the four partitions included, and 20 more in control logic. It needs 26 of the 30 and 14 of the 20 caught. On the bench of ``6c3ddd4`` it caught 25 of 30 and all 20 in control logic (``--only lock,design,bench,mutants -j 3``, mutants in 1,895 s):

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors
---------

All five survivors sit in the partitions. Entries are numbered as in the scheduler, reads 0 to 15 and writes 16 to 31.

======= ============================= =================================================== ==================================================
mutant  place                         change                                              what it changes at the ports
======= ============================= =================================================== ==================================================
0       ``age_matrix.sv:40``,         ``!promote[second]`` inverted for read entry 10     a read that turns urgent when the earlier read to
        partition 0                   against write entry 17                              its line issues stays behind that older write
11      ``refresh_control.sv:202``,   bank 8 of rank 0 becomes bank 24                    the precharge that a refresh needs on BG 2 BA 0
        partition 1                                                                       goes to BG 6 BA 0
12      ``write_buffer.sv:205``,      bit 5 of the free-line search stuck at 1 after      nothing that can be reached, see below
        partition 1                   line 35
13      ``same_bank_matrix.sv:30``,   the same-bank bit of read entry 13 and write entry  with both entries queued, their column commands
        partition 2                   31 inverted                                         can lose auto-precharge
21      ``write_buffer_ram.sv:31``,   the read enable of macro 2 stuck at 1               nothing, see below
        partition 1
======= ============================= =================================================== ==================================================

Mutant 13 inverts a register whose hold path feeds back its own output, so the bit toggles in every cycle after the last of the two entries was allocated, and a command is affected only on every other cycle.

Mutant 12 only acts when no line of the write buffer is free, and the offered line is then 32 instead of 0 while ``alloc_available`` is 0. The buffer has 64 lines for 16 write entries and the few lines whose burst is still being read, so that state is never reached. Mutant 21 makes the macro read in every cycle, but its output is taken only in the cycle after a requested read, by the DFI write data register or by the BIST compare, and those reads happen in both versions. The ports therefore show neither, and the two checks below were added for them.

Checks for mutants 12 and 21
----------------------------

The bench now judges every read of a write-buffer macro. The SRAM models count the reads of each instance, and the bench finds the sixteen write-buffer macros by their instance names. A functional read is requested by ``dfi_command`` for the beats of a WR burst, so its data leaves on the subchannel's DFI pins two cycles later, after the partition's write data register and the top's port register. A read that has no ``wrdata_en`` beat two cycles later fails the run, unless it falls in a memory BIST session of the bench. In a session each write-buffer macro must take exactly 768 such reads, which are the five read elements of March C- and the masked read pass over 128 words each. Reads just before a reset are not judged, because the reset drops their beats.

The sign-off design check does not let the bench reach inside the design. A first version bound the checks into the macro model and into ``write_buffer``, and the check reported both binds as places where the bench reaches inside. The free-line rule is therefore an assertion in the RTL, guarded like the top's other RTL assertions, and it holds ``alloc_available`` at 1 from the first reset on in every run on the RTL. It first stood in ``write_buffer.sv``, where the buffer's own unit test, which fills all 64 lines on purpose to check that no line is then offered, fired it; it now stands in ``subchannel_scheduler.sv``, around the write buffer's instance, where the write queue holds fewer entries than the buffer has lines. A new write entry takes ``alloc_line`` without looking at ``alloc_available``, so with no free line it would be handed a line that is still in use. Mutants are simulated without assertions, so mutant 12 remains a survivor, and the assertion now shows in every bench run that its state is not reached.

Each check was seen to fail on a bad input:

::

   21 (mutants check, +test=idle +seed=2)
                       [63000] %Error: bench_pkg.sv:401: Assertion failed in bench_pkg.fail: subchannel 1 write-buffer macro 2 read at cycle 64 with no write data beat on its DFI port at cycle 66 and no memory BIST
   write buffer harness that takes every offered line and frees none (outside the repository)
                       [65000] %Error: write_buffer.sv:236: Assertion failed in line_leak_tb.u_write_buffer.free_line_available: 'assert' failed.

The assertion fired once the harness had taken all 64 lines.

Checks added
------------

The refresh run now ends with a sweep of refresh management over every bank group and bank of both ranks, on all four subchannels at once. With ``RAAIMT`` 1 every ACT asks for an RFMsb of its bank index, and with ``T_CCD_L`` at 15 the second of two row hits is still queued when the row may close. The scheduler therefore has to precharge the bank itself before the RFMsb. In the passing run each of the 256 banks of the four subchannels took exactly one PREpb in the sweep, and 512 RFMsb answered 512 ACTs. The DRAM models hold each command to the timing rules, and the sweep fails if a subchannel issues fewer RFMsb than ACTs, since refresh is off and only RFMsb brings the counts down.

The ordering run now ends with two kinds of rounds on each subchannel, after all the earlier rounds:

- An urgent read that is deferred behind a read to its line, during a write batch, with an older write that misses the same bank. The fillers put the urgent read at entries 10, 3 and 14. Once it is released it is ahead of the write, which may then neither precharge the row nor open the bank before it.
- Both queues full, each entry to a bank of its own, with ``T_RCD`` at 63 so that the entries of one kind stay row hits while the other kind issues. Every column command must then carry auto-precharge. The same queue contents are sent with writes first and with reads first, each with the second kind 0 to 3 cycles late, eight rounds in all.

The three mutants fail as follows:

::

   0   DRAM subchannel 0 cycle 56736: ACT for the write of rank 0 BG 1 BA 1 row 294 column 42 (port 1, QoS 0, accepted at cycle 56608), while the read of rank 0 BG 1 BA 1 row 293 column 40 (port 0, QoS 15, accepted at cycle 56620) could issue and is ahead of it
   11  DRAM subchannel 1 cycle 18320: PREpb to closed rank 0 BG 6 BA 0
   13  DRAM subchannel 2 cycle 64368: WR for the write of rank 1 BG 5 BA 3 row 329 column 15 (port 0, QoS 0, accepted at cycle 64290) without auto-precharge, with no other request to its row

With two delays per order instead of four, mutant 13 got through, because every affected command fell on a cycle where the toggling bit was right. With four delays it was caught in three of the eight rounds on subchannel 2.

Results
-------

============================ ============== ============== ==============
                             ``6c3ddd4``    ``90b313b``    this change
============================ ============== ============== ==============
caught, all modules          25 of 30       28 of 30       29 of 30
caught, control logic        20 of 20       20 of 20       20 of 20
ordering run, cycles         56,080         68,748         68,748
refresh run, cycles          15,376         23,234         23,234
twelve runs, seconds         30.9           34.9           37.4
============================ ============== ============== ==============

The seconds are the simulator's wall time of the twelve runs in the sign-off bench check, on a shared machine, so a run can take up to about 1.5 s more or less from one check to the next. The bench check passed at both levels, ``--only lock,design,bench`` with ``signoff/bannerstone_sch.toml`` and with ``signoff/subchannel_scheduler.toml``. The first partition run stopped during the bench build and wrote no report, and the second passed.

The rerun of the top's mutants (``--only lock,design,bench,mutants -j 3``, mutants in 2,744 s) meets both bars. The check still fails on one item, because the pending row for the top's mutants now covers nothing that fails and has to go. Its proofs of the two survivors were stopped when the machine ran out of memory, so they were not tried for equivalence.

With the write-buffer checks, the top's run of ``--only lock,design,bench,mutants -j 3`` passed design, bench (16 of 16 items) and mutants (2,780 s), and lock had nothing to compare from the work tree. Mutant 21 is now caught and mutant 12 is the one survivor. Its proof was stopped again when the proof process was killed, so it was not tried for equivalence. The cycle counts are unchanged, because the checks add no stimulus. The twelve runs took 2.5 s more, inside the 40 s that the bench check allows. The partition's bench check (``--only lock,design,bench`` with ``signoff/subchannel_scheduler.toml``) was not run for this change.

Open
----

- The read check finds the macros by the names ``subchannel`` and ``ram`` followed by their numbers, which the netlists must keep. In the partition's fourth whole run its gate-level runs failed on the check's baseline (reads during reset, in netlists that start at random values, charged to the first judged cycle). With the baseline taken at that cycle, the partition's fifth whole run and the top's third passed all their gate-level runs, and the top's third caught 29 of 30 mutants and 20 of 20 in control logic.
- When these rounds were first placed inside each subchannel's sequence, they changed the random draws of the rounds that followed, and ``order_deferred`` then failed on subchannel 2 of ``+test=ordering +seed=4`` at cycle 38330, where a younger read's ACT went while an older read's ACT to rank 0 BG 7 BA 3 could issue. That bank had taken a WR at cycle 38263 and a RD with auto-precharge at cycle 38285. The interface closes it at the later of ``CAS + T_RTP`` and ``ACT + T_RAS``, which is cycle 38293, so the DRAM model allows the ACT from cycle 38310. The RTL also waits out the ``T_WRPRE`` of the earlier WR, to cycle 38314, and so holds the ACT to about cycle 38331. The interface and the RTL must be brought to one rule. The new rounds now run after all the others, so the earlier rounds keep their draws and this case is not run.
