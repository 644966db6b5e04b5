Bannerstone-SCH interface
=========================

Bannerstone-SCH schedules DRAM commands for two DDR5-8400 channels, split into four 32-bit subchannels. Requests arrive on two mesh ports, each subchannel has its own DFI 1:4 command port, and an APB slave holds the registers. This page gives what can be seen at the ports and in the registers, which is what the testbench checks. Times are in cycles of ``clk`` (952 ps) unless a unit is given.

The top is ``bannerstone_sch``. Its four subchannels are copies of the partition ``subchannel_scheduler``, whose ports are listed at the end for integration of the hardened block.

Top-level ports
---------------

Mesh ports
~~~~~~~~~~

There are two identical mesh ports, ``mesh0_`` and ``mesh1_``. The request channel is a valid/ready channel. A transfer happens on a rising edge of ``clk`` where both ``req_valid`` and ``req_ready`` are 1. ``req_ready`` does not depend on ``req_valid`` in the same cycle.

=================== ===== ===== =====================================================
port                dir   width meaning
=================== ===== ===== =====================================================
``req_valid``       in    1     request present
``req_ready``       out   1     the port accepts a request in this cycle
``req_write``       in    1     1 for a write of one 64-byte line, 0 for a read
``req_addr``        in    40    byte address; bits 5:0 are ignored (one line)
``req_source``      in    8     requester identifier, returned in the response
``req_tag``         in    12    requester tag, returned in the response
``req_qos``         in    4     quality of service, 15 is the highest
``req_wdata``       in    512   write data, byte ``i`` on bits ``8i+7:8i``
``req_wstrb``       in    64    byte enables of a write (1 = write the byte)
``rsp_valid``       out   1     response present
``rsp_ready``       in    1     the requester takes the response
``rsp_write``       out   1     1 for a write acknowledgement, 0 for a read response
``rsp_source``      out   8     ``req_source`` of the request
``rsp_tag``         out   12    ``req_tag`` of the request
``rsp_slot``        out   8     tracker slot of a read (0 for a write acknowledgement)
=================== ===== ===== =====================================================

A write with every byte enable at 0 is accepted, acknowledged and sent to DRAM with every byte masked. Address bits 39:38 do not take part in the address map and must be 0; a request with either bit set is served as if they were 0.

Responses
~~~~~~~~~

Every accepted request gets exactly one response, in any order across requests. Once ``rsp_valid`` is 1 the response is held with every field stable until ``rsp_ready`` is 1.

* A write is acknowledged (``rsp_write`` 1) once it has been handed to its subchannel. From then on every request to the same line, from either port, is served after it.
* A read gets its response (``rsp_write`` 0) once its column command has been issued to DRAM. ``rsp_slot`` names the port's tracker slot of the read. The same slot and the port number go with the read's data burst on the DFI port as ``dfiN_rddata_handle`` (see DFI ports), so that the SoC's read data path can join the burst to the response. For each port and slot, bursts and responses come in the same order. The slot is free again 32 cycles after the response has been taken. The read's burst is on the DFI port at most 32 cycles after its RD (``RL`` is at most 31) and the response is taken 5 cycles after the RD at the earliest, so by then the burst has always left.

Each port has 256 tracker slots. A read is not accepted while the port has no free slot. The port's tracker macro makes one access a cycle, an allocation or a response lookup; an allocation goes first, so a port that accepts a read in every cycle gives no read responses until it stops. Reports of reads issued are kept as one bit for each slot, so none is lost when several subchannels report in one cycle.

Ordering
~~~~~~~~

A line is the 64-byte block that ``req_addr[39:6]`` names. Requests to different lines are served in any order. For one line:

============================================================== ==============================================================
case                                                           outcome
============================================================== ==============================================================
two requests to the line from the same port                    served in the order in which the port accepted them
a request to the line, from either port, accepted in a cycle   served after the write (a read returns data that includes it)
after a write's acknowledgement was presented (``rsp_valid``)
a read and a write to the line from different ports, both      the order is free: the read returns the line either with or
accepted before the other's acknowledgement or response        without the write's bytes, never a mix of some of its bytes
two writes to the line from different ports, neither           the order is free: the line ends with the bytes of the later
acknowledged when the other was accepted                       one over those of the earlier one, in one of the two orders
============================================================== ==============================================================

A read returns the data of the line as DRAM holds it when the read's column command executes: every write served before it has been applied, with its byte enables, over the data that the line held before. The scheduler does not carry read data itself, so the testbench checks the DRAM contents at the read's column command.

Rate and latency
~~~~~~~~~~~~~~~~

A port accepts at most one request a cycle. Write data crosses to the subchannels at one 256-bit beat a cycle for each port. A read takes two accesses of the port's tracker macro and a write two beats, so a stream of only reads or only writes runs at half rate, and a port given reads and writes in turn accepts a request in about 97% of the cycles. Each port has a write queue of four lines ahead of its beat bus. A read may overtake the writes in that queue unless one of them is to its line.

On an idle subchannel (queues empty, bank closed, no refresh due, no timing window open), a read or a write accepted in cycle 0 gives its ACT on the DFI port at the rising edge of cycle 8 at the latest. The design gives it in cycle 7, and in cycle 8 when it is the first request to a rank since an all-bank refresh of that rank whose ``T_RFC`` ran out while the subchannel's root clock gate was closed (queues empty, no refresh or refresh management due, no timing counter running and no register access pending).

The ports accept no request (``req_ready`` 0):

* while ``rst_n`` is asserted, from the clock edge at which the reset takes hold;
* after the reset, until every subchannel has finished its start-up sequence (see Resets);
* while memory BIST is requested or running (see Memory BIST);
* while the port has no free tracker slot, for writes as well;
* while the path from the port to a subchannel is full (credits, the write queue, or the per-rank cap).

Credits and rank caps
~~~~~~~~~~~~~~~~~~~~~

Each subchannel has ``QUEUE_DEPTH`` read entries and as many write entries. ``QUEUE_DEPTH`` is 16, the value within the allowed 12 to 40 that brings the partition nearest its planned 72,000 cells (see the specification's sizing section). The router keeps a credit count for each queue and a count of entries of each rank in each queue. A request is passed to a subchannel only with a credit for its queue and while its rank holds fewer than three quarters of that queue (``3*QUEUE_DEPTH/4`` rounded down, 12 entries). A rank in refresh therefore cannot fill a queue. A write that merges into a queued write to its line returns its credit at once.

When both ports have a request for the same subchannel in one cycle, the higher ``req_qos`` is passed first, and among equal ones the router alternates between the ports. Because of this, which of two colliding requests from different ports is served first is free (see Ordering).

DFI ports
~~~~~~~~~

Each subchannel ``N`` (0 to 3) has a DFI command port ``dfiN_``, with the ratio of four DRAM clocks to one ``clk`` cycle. Every output is driven from a register in the top that is clocked by ``clk``.

========================= ===== ===== ===================================================================
port                      dir   width meaning
========================= ===== ===== ===================================================================
``dfiN_address``          out   56    command/address bus for phases 0 to 3; phase ``p`` on bits ``14p+13:14p``
``dfiN_cs_n``             out   8     chip selects, active low; phase ``p`` rank ``r`` on bit ``2p+r``
``dfiN_wrdata_en``        out   1     write data valid in this cycle
``dfiN_wrdata``           out   256   write data, 8 DRAM beats of 32 bits; beat ``k`` on bits ``32k+31:32k``
``dfiN_wrdata_mask``      out   32    byte mask of ``dfiN_wrdata`` (1 = byte not written)
``dfiN_rddata_en``        out   1     read data is expected from DRAM in this cycle
``dfiN_rddata_handle``    out   9     port (bit 8) and tracker slot (bits 7:0) of that read
``dfiN_init_complete``    in    1     the PHY has initialised the DRAM; 0 during the power-up reset
========================= ===== ===== ===================================================================

``dfiN_init_complete`` is synchronous to ``clk``. It passes two registers on its way to the pick, and a command is on the port in cycle ``t`` only if the input was 1 in cycle ``t-5``. After the input falls, commands that were already picked still appear for up to four cycles, and the subchannel goes on issuing once the input is 1 again. What a 0 means depends on when it starts:

* A 0 during a reset of ``clk`` (``rst_n`` asserted) means that the PHY initializes the DRAM, which closes every bank and starts its refresh afresh. From then until the input rises, the subchannel clears its refresh state (each rank's refresh debt, the rolling activation counts and the REFsb bank index), and the top restarts the due schedule while all four inputs are 0 in this way. At power-up the input must be 0 for at least four ``clk`` cycles of the reset.
* A 0 that starts while ``rst_n`` is 1 is a pause. The PHY neither initializes nor refreshes the DRAM, which keeps its open rows, its data and its refresh state, and the subchannel keeps its own. Due events go on counting, and a debt above 16 quarters is not kept, so a pause must end before a rank owes four refreshes. A pause shorter than ``T_REFI`` adds at most 4 quarters.

A PHY that has to initialize the DRAM again after start-up does so in a reset of ``clk``, with the input at 0 (see Reset of ``clk`` alone).

Command encoding
^^^^^^^^^^^^^^^^

One command is issued at most per ``clk`` cycle. A command occupies phase 0, or phases 0 and 1 when it has a second half. The chip select of the addressed rank is 0 in phase 0 only. In every other phase both chip selects are 1 and the address is 0. In a cycle without a command every chip select is 1 and the address is 0. The field layout follows the command truth table of the DDR5 SDRAM standard (JESD79-5, section 4.1), but the opcode values in ``CA[4:0]`` below are the project's own.

========= ============ ========================================== ==========================================
command   ``CA[4:0]``  phase 0, ``CA[13:5]``                      phase 1, ``CA[13:0]``
========= ============ ========================================== ==========================================
ACT       ``00000``    ``[6:5]`` BA, ``[9:7]`` BG, ``[13:10]``    ``R[17:4]``
                       ``R[3:0]``
RD        ``11101``    ``[6:5]`` BA, ``[9:7]`` BG                 ``[5:0]`` column, ``[10]`` AP_n
WR        ``01101``    ``[6:5]`` BA, ``[9:7]`` BG                 ``[5:0]`` column, ``[10]`` AP_n
PREpb     ``11011``    ``[6:5]`` BA, ``[9:7]`` BG, ``[10]`` 0     none
PREab     ``11011``    ``[10]`` 1                                 none
REFab     ``10011``    ``[10]`` 1                                 none
REFsb     ``10011``    ``[6:5]`` BA, ``[10]`` 0                   none
RFMsb     ``10111``    ``[6:5]`` BA                               none
========= ============ ========================================== ==========================================

Every bit that the table does not name is 0. ``AP_n`` is 0 for a column command with auto-precharge (RDA, WRA) and 1 without. The column field is the line's column ``C`` (0 to 63), so the DRAM column address is ``C`` times 16. For a command without a second half, phase 1 is idle like phases 2 and 3.

Write and read data
^^^^^^^^^^^^^^^^^^^

A WR issued in cycle ``t`` (the cycle in which its phase 0 is on the port) has ``dfiN_wrdata_en`` 1 in cycles ``t+WL`` and ``t+WL+1``, with bytes 0 to 31 of the line in the first cycle and bytes 32 to 63 in the second. Byte ``i`` of the cycle's half is on ``dfiN_wrdata[8i+7:8i]`` and its mask on ``dfiN_wrdata_mask[i]``. A byte is masked when no write to the line that was served before the command enabled it. A RD issued in cycle ``t`` has ``dfiN_rddata_en`` 1 in cycles ``t+RL`` and ``t+RL+1``, with ``dfiN_rddata_handle`` holding the read's port and slot in both. ``WL`` and ``RL`` are registers (see Subchannel registers). Write data bursts and read data bursts never overlap on one subchannel.

DRAM organisation and address map
---------------------------------

Each subchannel drives two ranks, each of eight bank groups (BG 0 to 7) with four banks (BA 0 to 3), 64 banks in all. A row holds 64 lines. The line address ``L = req_addr[37:6]`` (32 bits) is split as follows; the subchannel and the bank group are hashed with row bits so that a stride that lands on one bank group is spread.

=============== ================================================
field           bits
=============== ================================================
subchannel      ``L[1:0] ^ L[15:14]``
bank group      ``L[4:2] ^ L[18:16]``
bank            ``L[6:5]``
column          ``L[12:7]``
rank            ``L[13]``
row             ``L[31:14]`` (18 bits)
=============== ================================================

The design carries 18 row bits, enough for the largest DDR5 devices. The reset values of the timing registers are those of a 16 Gb x8 device, whose rows use ``R[15:0]``, so with such devices ``L[31:30]`` must be 0 and larger devices need their own ``T_RFC`` and ``T_RFCSB``. A reset of ``clk`` alone returns these to the 16 Gb values (see Reset of ``clk`` alone).

Example: ``req_addr = 0x0000_0040`` gives ``L = 1``: subchannel 1, bank group 0, bank 0, column 0, rank 0, row 0. Sequential lines visit subchannels 0, 1, 2, 3 in turn and then move to the next bank group, so a stream keeps its rows open on all 32 banks of a rank.

DRAM timing
-----------

The scheduler holds every rule below on each subchannel, with the parameters taken from the subchannel's registers. A time is counted between the cycles in which two commands are on the DFI port. The reset values are the DDR5-8400 figures of the DDR5 SDRAM standard (JESD79-5, section 13, speed bins and timing parameters) for a 16 Gb x8 device, converted to ``clk`` cycles and rounded up; they are typed in here and are not read from the standard by any tool.

=========================================================== ============ =========================
rule                                                        parameter    reset value (cycles)
=========================================================== ============ =========================
ACT to RD or WR, same bank                                  ``T_RCD``    17
PRE to ACT, same bank                                       ``T_RP``     17
ACT to PRE, same bank                                       ``T_RAS``    34
RD to PRE, same bank                                        ``T_RTP``    8
WR to PRE, same bank (write latency, burst and ``tWR``)     ``T_WRPRE``  51
CAS to CAS, same rank, other bank group                     ``T_CCD_S``  2
CAS to CAS, same rank, same bank group                      ``T_CCD_L``  6
ACT to ACT, same rank, other bank group                     ``T_RRD_S``  2
ACT to ACT, same rank, same bank group                      ``T_RRD_L``  6
five ACTs to one rank span at least                         ``T_FAW``    12
WR to RD, same rank, other bank group                       ``T_WTR_S``  22
WR to RD, same rank, same bank group                        ``T_WTR_L``  29
RD to WR, any rank                                          ``T_RTW``    4
CAS to CAS on the other rank                                ``T_RANK``   3
REFab to any command to that rank                           ``T_RFC``    310
REFsb or RFMsb to ACT of the refreshed banks                ``T_RFCSB``  137
refresh interval (at the top)                               ``T_REFI``   4096
RD to ``rddata_en``                                         ``RL``       15
WR to ``wrdata_en``                                         ``WL``       14
=========================================================== ============ =========================

More rules, with no register of their own:

* ACT only to a closed bank, RD and WR only to an open bank and its open row, PRE only to an open bank (PREab may include closed banks).
* A column command with auto-precharge closes the bank at ``max(CAS + T_RTP, ACT + T_RAS)`` for RD and ``max(CAS + T_WRPRE, ACT + T_RAS)`` for WR. The close also waits for ``T_WRPRE`` after the last WR to the bank, so a RD with auto-precharge that follows a WR to the same row closes the bank no earlier than a PRE would. The next ACT to the bank is at least ``T_RP`` after that.
* REFab needs every bank of the rank closed for at least ``T_RP``. REFsb and RFMsb with bank ``BA`` need bank ``BA`` of every bank group of the rank closed for at least ``T_RP``, and nothing is issued to those banks for ``T_RFCSB`` after them (other banks of the rank may be used).
* Nothing is issued to a rank within ``T_RFC`` of a REFab to it.

Refresh
~~~~~~~

The top raises a refresh-due event for each (subchannel, rank) pair once every ``T_REFI`` cycles. The eight pairs are offset from each other by ``T_REFI/8``. A rank's refresh debt, counted in quarters, rises by 4 at each due event, falls by 4 at a REFab and by 1 at a REFsb. The debt stays between -8 and 16 (at most four refresh intervals postponed and two pulled in). A rank with queued entries is refreshed bank by bank with REFsb, and the bank index runs 0, 1, 2, 3, 0 and so on per rank. An idle rank gets REFab.

A REFsb becomes pressing once the rank's debt reaches 8, and a REFab or an RFMsb is pressing as soon as it is wanted. While a command is pressing, no ACT goes to the banks that it refreshes, a request that arrives for one of them takes no column command until the command has issued, and each open one is precharged as soon as its timing allows. Requests queued before the command became pressing may still take their column commands, so a stream of row hits holds off a refresh for at most as long as the queue takes to drain. When several bank indexes are due for refresh management, they are served in turn from the one after the rank's last RFMsb.

An idle rank pulls its refreshes in at once, so the REFab of several ranks can start in the same cycle, as they do right after start-up.

Refresh management
~~~~~~~~~~~~~~~~~~

The scheduler keeps a rolling activation count (RAA) for each of the 64 banks. An ACT adds 1 to its bank's count. A REFab takes ``RAAIMT`` off every bank of the rank, and a REFsb or RFMsb with bank ``BA`` takes ``RAAIMT`` off bank ``BA`` of every bank group of the rank, never below 0. An RFMsb is issued for a bank index once one of its banks reaches ``RAAIMT``, and no ACT goes to a bank whose count has reached ``RAAMMT``. A second RFMsb to the same index may follow the first within four cycles.

Scheduling
----------

This part is not visible as a single rule at the ports, but the throughput and fairness figures below rest on it, and the testbench measures them.

* Reads are served ahead of writes. Writes are drained in a batch once the write queue holds ``WR_HIGH`` entries, until it holds ``WR_LOW``, and also whenever no read can issue. A write that a queued read to its line waits for, or that is urgent, can issue outside a batch.
* Among the entries whose next command (ACT, CAS or PRE) can issue, urgent entries are served first, the oldest of them first, then the oldest entry. The order is that of arrival, whether an entry was urgent on arrival or became urgent later. An entry is urgent when its ``req_qos`` is at least ``URGENT_QOS``, when it has waited ``AGE_LIMIT`` cycles, or when a later request to its line has arrived with such a ``req_qos``. The last case keeps the entries that an urgent request waits for (see Ordering) ahead of it.
* While an entry is urgent, no younger entry, urgent or not, issues a column command to its bank, also while the urgent entry waits for an older entry of its line, so row hits cannot hold off a waiting row miss. Outside refresh, an entry that waits in this way is served within 200 cycles of the latest of these times: ``AGE_LIMIT`` cycles after its arrival, the column command of the last older entry of its bank that is served before it, and the end of a spell of column commands of the other kind to other banks that is under way at the later of the first two. For a read, such a spell is a write batch, which lasts until the write queue is down to ``WR_LOW``. For a write, it is a stream of reads at every column slot outside a batch. Either spell lasts for as long as new requests keep it going. The testbench asserts ``AGE_LIMIT + 200`` cycles from arrival for a row miss behind a stream of row hits to its bank, where neither of the later times applies.
* A column command carries auto-precharge when no other queued entry is to the same bank and row.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

With both ports streaming sequential lines and a random choice of read or write for each line, every queue kept full and refresh and refresh management running, the four subchannels are specified to carry a column access in at least 80% of their column slots (one slot every two cycles on each subchannel). The testbench's sustained workload prints ``FIGURE column_slot_pct N`` over its measured window.

APB and registers
-----------------

The APB slave follows AMBA APB (protocol version 2.0, APB4 without ``pprot`` and ``pstrb``) on ``pclk``.

==================== ===== ===== ==========================================
port                 dir   width meaning
==================== ===== ===== ==========================================
``apb_paddr``        in    12    byte address; bits 1:0 are ignored
``apb_psel``         in    1
``apb_penable``      in    1
``apb_pwrite``       in    1
``apb_pwdata``       in    32
``apb_prdata``       out   32    valid in the cycle where ``apb_pready`` is 1
``apb_pready``       out   1
``apb_pslverr``      out   1     valid in the cycle where ``apb_pready`` is 1
==================== ===== ===== ==========================================

An access crosses into the ``clk`` domain and back, so ``apb_pready`` is 0 for several ``pclk`` cycles. An access to an address that is not in the map below ends with ``apb_pslverr`` 1, reads 0 and writes nothing. So does every access while the ``clk`` domain is in reset (see Resets). A write to an RO register changes nothing and ends with ``apb_pslverr`` 0.

Top registers
~~~~~~~~~~~~~

======== ====================== ====== ============ ==============================================================
address  name                   access reset        fields
======== ====================== ====== ============ ==============================================================
0x000    ``ID``                 RO     0x5343_4801  block identifier and version
0x004    ``CONTROL``            RW     0x0000_0002  ``[0]`` ``mbist_start``, ``[1]`` ``refresh_enable``
0x008    ``STATUS``             RO                  ``[0]`` ready (start-up done), ``[1]`` ``mbist_done``,
                                                    ``[2]`` ``mbist_fail``, ``[3]`` quiesced
0x00C    ``MBIST_FAIL``         RO     0            ``[15:0]`` partition ``p`` macro ``m`` at bit ``4p+m``,
                                                    ``[17:16]`` tracker of port 0 and 1
0x010    ``REFRESH_INTERVAL``   RW     4096         ``[15:0]`` ``T_REFI``, at least 64
0x014    ``READS_ACCEPTED``     RO     0            ``[31:0]`` reads accepted over both ports, wraps
0x018    ``WRITES_ACCEPTED``    RO     0            ``[31:0]`` writes accepted over both ports, wraps
======== ====================== ====== ============ ==============================================================

With ``refresh_enable`` at 0 the top raises no refresh-due events, which only a test should do.

Subchannel registers
~~~~~~~~~~~~~~~~~~~~

Subchannel ``N`` has a window at ``0x400 + 0x100*N``. Its registers are reached over the top's register bus, and a subchannel answers even while its queues are empty and its clocks are stopped. A write of a timing parameter takes effect for commands that are picked from the second cycle after the write has been done in the subchannel; change parameters only while the subchannel is idle. Fields are unsigned; bits beyond a field read 0 and are not written.

====== ============== ====== ====== ======= ==============================================
offset name           access width  reset   meaning
====== ============== ====== ====== ======= ==============================================
0x00   ``T_RCD``      RW     6      17
0x04   ``T_RP``       RW     6      17
0x08   ``T_RAS``      RW     7      34      at least ``T_RCD``
0x0C   ``T_RTP``      RW     5      8
0x10   ``T_WRPRE``    RW     7      51
0x14   ``T_CCD_S``    RW     4      2       at least 2
0x18   ``T_CCD_L``    RW     4      6       at least 2
0x1C   ``T_RRD_S``    RW     4      2       at least 1
0x20   ``T_RRD_L``    RW     4      6       at least 1
0x24   ``T_FAW``      RW     6      12
0x28   ``T_WTR_S``    RW     6      22
0x2C   ``T_WTR_L``    RW     6      29
0x30   ``T_RTW``      RW     5      4
0x34   ``T_RANK``     RW     4      3       at least 2
0x38   ``T_RFC``      RW     10     310
0x3C   ``T_RFCSB``    RW     9      137
0x40   ``RL``         RW     5      15      at least 4
0x44   ``WL``         RW     5      14      at least 4
0x48   ``RAAIMT``     RW     8      32      at least 1
0x4C   ``RAAMMT``     RW     8      96      at least ``RAAIMT``
0x50   ``WR_HIGH``    RW     6      12      at most ``QUEUE_DEPTH``
0x54   ``WR_LOW``     RW     6      4       below ``WR_HIGH``
0x58   ``URGENT_QOS`` RW     4      12
0x5C   ``AGE_LIMIT``  RW     12     1024    cycles
0x60   ``READS``      RO     32     0       RD and RDA issued, wraps
0x64   ``WRITES``     RO     32     0       WR and WRA issued, wraps
0x68   ``ACTIVATES``  RO     32     0       ACT issued, wraps
0x6C   ``REFRESHES``  RO     32     0       REFab, REFsb and RFMsb issued, wraps
0x70   ``STATUS``     RO     32             ``[5:0]`` read entries, ``[13:8]`` write entries, ``[16]`` ready, ``[17]`` idle (ready, queues empty, no command or write data in flight, and no refresh or refresh management owed)
====== ============== ====== ====== ======= ==============================================

Offsets 0x74 to 0xFC read 0 and end with ``apb_pslverr`` 0. The other addresses between 0x01C and 0x3FC and from 0x800 up end with ``apb_pslverr`` 1.

Clocks and resets
-----------------

=========== ===== ============================================ ======================
port        dir   meaning                                      minimum assertion
=========== ===== ============================================ ======================
``clk``     in    controller clock, 952 ps
``rst_n``   in    reset of the ``clk`` domain, active low       32 ``clk`` cycles
``pclk``    in    APB clock, 10 ns, asynchronous to ``clk``
``presetn`` in    reset of the ``pclk`` domain, active low      4 ``pclk`` cycles
=========== ===== ============================================ ======================

Both resets assert asynchronously and are released through two-stage synchronizers of their own clock. The minimum length of ``rst_n`` covers two ``pclk`` cycles (21 ``clk`` cycles), so that the APB bridge's own synchronizer of ``rst_n`` sees every reset, plus its ``clk`` synchronizer and the two register stages that carry it into each subchannel, with margin. Each subchannel's root clock gate is held open during the reset and for 16 cycles after it, so every synchronous reset takes effect. The minimum length of ``presetn`` covers its synchronizer and the ``clk`` side's two synchronizer stages of the handshake. A longer reset is always allowed, and both clocks must run during a reset. ``pclk`` may stop between APB transfers.

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

From the edge at which ``rst_n`` takes hold, both mesh ports hold ``req_ready`` at 0. Every queued and outstanding request is lost, no response is given for it, and the responses that were being presented are dropped. The SoC's read data path must be reset with ``rst_n`` as well, dropping every response and handle that it holds and the read data of commands issued before the reset, because the trackers restart with every slot free. The DFI outputs go to no command (every chip select 1) and data enables 0 within two cycles. Registers return to their reset values. An APB access that is in progress, or starts, while the ``clk`` domain is in reset ends with ``apb_pslverr`` 1. An access that completes within two ``pclk`` cycles after ``rst_n`` falls may instead end normally (``apb_pslverr`` 0) with the register's value from before the reset, and so may an access whose setup phase begins within three ``pclk`` cycles before ``rst_n`` rises, with the register's reset value.

The DRAM and the PHY are not reset, so banks may still be open and a refresh may be running. After ``rst_n`` is released each subchannel therefore waits ``T_RFC + T_WRPRE`` cycles (reset values), issues PREab to rank 0 and then to rank 1, and waits ``T_RP`` cycles more. Only then does it report ready, and the mesh ports open once all four subchannels are ready (``STATUS[0]``). The wait starts when the reset ends, and a PREab waits for ``dfiN_init_complete`` as every command does. The refresh state stands for the DRAM's own, so the reset leaves it as it is: each rank's refresh debt, the rolling activation counts and the REFsb bank index are kept, due events that fall in the reset are counted, and the due schedule goes on at the same times. The state counts only the commands that reach the ``dfiN_`` pins, so a command that a subchannel picks as the reset takes hold, and that the reset keeps off the pins, is not counted. This needs ``dfiN_init_complete`` at 1 while ``rst_n`` is asserted, because a 0 in a reset stands for an initialization of the DRAM and clears that state (see DFI ports). A line whose WR had issued but whose data burst was cut by the reset holds undefined data. The first ACT after a reset is at least ``T_RP`` after the PREab of its rank, and no column command comes before it. This start-up takes about 380 cycles.

The start-up wait of 361 cycles and the reset values of the timing registers suit a 16 Gb device at the normal refresh rate. With a DRAM that needs other values, the system keeps ``dfiN_init_complete`` at 1 through the reset and for at least 8 cycles after ``rst_n`` rises, takes it to 0 no later than 300 cycles after that edge, and holds it there as a pause until it has written the registers and the device's ``T_RFC + T_WRPRE`` has passed since ``rst_n`` was released. A 0 within the first 8 cycles may still be taken as part of the reset.

Reset of ``pclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

While ``presetn`` is asserted, ``apb_pready`` is 0 and no access completes. An APB write that was in progress when ``presetn`` asserted is either done or not done as a whole. The ``clk`` domain and the mesh traffic go on as before, and the ``clk`` side of the register handshake returns to idle by itself.

Both resets
~~~~~~~~~~~

Each domain behaves as above, in any overlap. The first APB access after both resets are released completes normally.

Memory BIST
-----------

BIST covers all 18 macros: the four write-buffer macros in each subchannel and the two tracker macros of the top. It is requested by ``CONTROL[0]`` or by the ``mbist_start`` pin, which is synchronized into ``clk`` and read as a level. A request that is present during a reset acts once the reset ends.

1. On a request, both mesh ports hold ``req_ready`` at 0. Queued requests are served, and every outstanding read is issued and answered (which needs ``rsp_ready`` to go on being 1), and the DFI goes idle. ``STATUS[3]`` then reads 1.
2. The test then runs on all 18 macros at once. It is a March C- test with solid backgrounds (write 0 upward; read 0 and write 1 upward; read 1 and write 0 upward; read 0 and write 1 downward; read 1 and write 0 downward; read 0), followed on the write-buffer macros by a masked pass that writes all ones under the mask 0xAAAA_AAAA_AAAA_AAAA and reads back 0xAAAA_AAAA_AAAA_AAAA. It takes about 2,600 cycles.
3. ``mbist_done`` and ``STATUS[1]`` then go to 1, ``MBIST_FAIL`` holds a bit for each macro that read a wrong value, and ``mbist_fail`` and ``STATUS[2]`` are the OR of those bits.
4. When both the register bit and the pin are 0 again, the result is cleared, ``mbist_done`` falls and traffic resumes. Refresh goes on through the test. The contents of the macros are lost, which is allowed because every request was finished first.

Test ports
----------

================= ===== ===== ===================================================
port              dir   width meaning
================= ===== ===== ===================================================
``scan_en``       in    1     scan shift enable
``test_mode``     in    1     test mode: clock gates open, reset synchronizers bypassed
``scan_in``       in    17    chains 0 to 15 on ``clk``, chain 16 on ``pclk``
``scan_out``      out   17
``mbist_start``   in    1     asynchronous level
``mbist_done``    out   1
``mbist_fail``    out   1
================= ===== ===== ===================================================

In functional operation ``scan_en`` and ``test_mode`` are 0. The scan chains are stitched after synthesis, so in the RTL ``scan_out`` is 0.

Partition ports
---------------

``subchannel_scheduler`` serves one subchannel. All its ports are synchronous to ``clk`` and registered inside the partition. Its reset ``rst_n`` is synchronous (the top's synchronizer drives it through a register stage).

Requests (north edge)
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ===============================================================
port                dir   width meaning
=================== ===== ===== ===============================================================
``req_valid``       in    1     a request header in this cycle
``req_write``       in    1
``req_rank``        in    1
``req_bank_group``  in    3
``req_bank``        in    2
``req_row``         in    18
``req_column``      in    6
``req_port``        in    1     mesh port of a read
``req_slot``        in    8     tracker slot of a read
``req_qos``         in    4
``req_wbeat``       in    1     the second write-data beat of the previous cycle's write
``req_wdata``       in    256   a write's first beat with its header, its second with ``req_wbeat``
``req_wstrb``       in    32
=================== ===== ===== ===============================================================

A write header comes with its first beat, and its second beat comes in the next cycle with ``req_wbeat`` 1. That cycle may carry a read header, never a write header. The top sends a request only with a credit.

Returns (north edge)
~~~~~~~~~~~~~~~~~~~~

======================= ===== ===== ==================================================================
port                    dir   width meaning
======================= ===== ===== ==================================================================
``ret_rd_issue``        out   1     a read's column command is on ``dfi_`` in this cycle; frees a read credit
``ret_rd_rank``         out   1     its rank
``ret_rd_port``         out   1     its port
``ret_rd_slot``         out   8     its tracker slot
``ret_wr_free``         out   1     a write's column command is on ``dfi_`` in this cycle; frees a write credit
``ret_wr_free_rank``    out   1
``ret_wr_merge``        out   1     a write merged into a queued one, two cycles after its header; frees a write credit
``ret_wr_merge_rank``   out   1
``ret_ready``           out   1     the start-up sequence after reset is done
``ret_idle``            out   1     ready, queues empty, no command or write data in flight, and no refresh or refresh management owed (``STATUS[17]``)
======================= ===== ===== ==================================================================

Registers and refresh (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== =============================================================
port              dir   width meaning
================= ===== ===== =============================================================
``reg_valid``     in    1     a one-cycle access request; at most one outstanding
``reg_write``     in    1
``reg_addr``      in    6     word offset (byte offset / 4)
``reg_wdata``     in    32
``reg_ready``     out   1     one-cycle pulse: the access is done
``reg_rdata``     out   32    read data with ``reg_ready``
``ref_due``       in    2     one-cycle refresh-due pulse for rank 0 and rank 1
================= ===== ===== =============================================================

DFI (south edge)
~~~~~~~~~~~~~~~~

``dfi_address``, ``dfi_cs_n``, ``dfi_wrdata_en``, ``dfi_wrdata``, ``dfi_wrdata_mask``, ``dfi_rddata_en`` and ``dfi_rddata_handle`` (outputs), and ``dfi_init_complete`` (input), with the widths and meaning of the top's ``dfiN_`` ports. The top's ``dfi_port`` registers them once more, so the top's pins show each partition output one cycle later and the partition sees ``dfi_init_complete`` one cycle after the top's pin. At the partition's own pins a command is on ``dfi_`` in cycle ``t`` only if ``dfi_init_complete`` was 1 in cycle ``t-3``, and commands stop within two cycles after it falls. The partition takes an initialization of the DRAM from any cycle in which ``rst_n`` and ``dfi_init_complete`` are both 0 at its pins, until ``dfi_init_complete`` rises. Its refresh state counts a command in the cycle in which the command is on ``dfi_``, and only if ``rst_n`` is 1 at its pins in that cycle. The top's ``dfi_port`` is reset from a copy of the register stage that drives the partition's ``rst_n``, so it drops exactly the commands that are not counted.

Test
~~~~

``scan_in[15:0]``, ``scan_en`` and ``test_mode`` on the west edge, ``scan_out[15:0]`` on the east edge, and on the north edge ``mbist_run`` (input, level: run the test now), ``mbist_done`` (output, level) and ``mbist_fail[3:0]`` (output, one bit for each write-buffer macro, valid with ``mbist_done``). The top raises ``mbist_run`` only after the subchannel reports ``ret_idle``, and lowers it to clear the result.
