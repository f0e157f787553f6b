.. ===========================================================================
.. interface.rst -- FERRET-ISER ports, formats and registers
.. ===========================================================================

==================================
FERRET-ISER Interface Specification
==================================

1 Overview
==========

FERRET-ISER is the iSER target datapath engine of one 200 Gb/s port. It
receives SCSI Command PDUs from the transport engine as RDMA Send payloads,
checks them against the command window of their session, allocates one of
512 task slots and passes a command descriptor to the array's command
processor. The command processor answers each command with either a start
(the data is staged or the buffer is ready) or a final status. A started task
is split into RDMA Write or RDMA Read work requests of at most 4 KB. When the
last work request of a task has completed, or when a final status arrives,
the engine sends the SCSI Response in a Send with Invalidate and frees the
slot.

This document gives every port, every field and every register, and the
outcome wherever two requests can meet on one resource. It is the reference
for the testbench and the reference model.

2 Conventions
=============

All streams are AXI4-Stream. A transfer (beat) takes place in a cycle in which
``tvalid`` and ``tready`` are both 1 at the rising edge of ``core_clk``. Once
``tvalid`` is 1 the source holds ``tvalid`` and its data until the beat is
taken. The engine's ``tready`` outputs may be 0 at any time, and a source
must not wait for ``tready`` before raising ``tvalid``.

Packet payloads are byte streams. Byte *k* of a beat is ``tdata[8k+7:8k]``,
and ``tkeep[k]`` marks it as valid. Multi-byte fields inside a payload are
big-endian, as on the wire: the byte at the lowest offset is the most
significant. Descriptor fields (``cq_``, ``cs_``, ``tc_``, ``wr_``) are plain
little-endian bit fields of ``tdata``, as the tables below give them.

Serial numbers (CmdSN, ExpCmdSN, MaxCmdSN, StatSN) are 32 bits wide and are
compared in serial-number arithmetic: *a* is at or before *b* when
``(b - a) mod 2^32`` is below ``2^31``.

A bit or field marked reserved is driven as 0 by the engine and ignored on
input.

3 Ports
=======

3.1 Clocks, resets and test
---------------------------

The block has two clocks and one reset for each. Both clocks enter on the
north edge.

.. table:: Clock, reset and test ports

   ============== ===== ====== ==========================================================
   Port           Dir   Width  Function
   ============== ===== ====== ==========================================================
   core_clk       in    1      Core clock, 937.5 MHz (1.06667 ns)
   ctrl_clk       in    1      Control clock, 468.75 MHz, divided from core_clk, rising
                               edges coincide with every second core_clk rising edge
   core_rst_n     in    1      Core reset, active low, asynchronous assertion
   ctrl_rst_n     in    1      Control reset, active low, asynchronous assertion
   scan_en        in    1      Scan shift enable, 0 in functional operation
   test_mode      in    1      Test mode, 0 in functional operation
   scan_in        in    16     Scan chain inputs
   scan_out       out   16     Scan chain outputs, 0 until the chains are stitched
   ============== ===== ====== ==========================================================

3.2 Transport engine streams (west edge, core_clk)
--------------------------------------------------

.. table:: Transport engine stream ports

   ============== ===== ====== ==========================================================
   Port           Dir   Width  Function
   ============== ===== ====== ==========================================================
   rx_tvalid      in    1      Receive stream, RDMA Send payloads
   rx_tready      out   1
   rx_tdata       in    256
   rx_tkeep       in    32
   rx_tlast       in    1
   rx_tuser       in    8      [5:0] session, [7:6] reserved; read on the first beat
   wr_tvalid      out   1      Work request descriptors, one beat each
   wr_tready      in    1
   wr_tdata       out   256
   tc_tvalid      in    1      Transport completions, one beat each
   tc_tready      out   1
   tc_tdata       in    64
   rs_tvalid      out   1      Response sends, three beats each
   rs_tready      in    1
   rs_tdata       out   256
   rs_tkeep       out   32
   rs_tlast       out   1
   rs_tuser       out   40     [31:0] STag to invalidate, [37:32] session,
                               [38] invalidate, [39] reserved; equal on all beats
   ============== ===== ====== ==========================================================

3.3 Command processor streams (east edge, core_clk)
---------------------------------------------------

.. table:: Command processor stream ports

   ============== ===== ====== ==========================================================
   Port           Dir   Width  Function
   ============== ===== ====== ==========================================================
   cq_tvalid      out   1      Command queue: command descriptors and transfer-done
   cq_tready      in    1      notices, one beat each
   cq_tdata       out   256
   cs_tvalid      in    1      Command status: starts and final statuses, one beat each
   cs_tready      out   1
   cs_tdata       in    128
   ============== ===== ====== ==========================================================

3.4 Control port (north edge, ctrl_clk)
---------------------------------------

The control port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. Protection signals are not used.

.. table:: Control port signals

   ============== ===== ====== ==========================================================
   Port           Dir   Width  Function
   ============== ===== ====== ==========================================================
   axil_awvalid   in    1      Write address
   axil_awready   out   1
   axil_awaddr    in    12
   axil_wvalid    in    1      Write data
   axil_wready    out   1
   axil_wdata     in    32
   axil_wstrb     in    4
   axil_bvalid    out   1      Write response
   axil_bready    in    1
   axil_bresp     out   2
   axil_arvalid   in    1      Read address
   axil_arready   out   1
   axil_araddr    in    12
   axil_rvalid    out   1      Read data
   axil_rready    in    1
   axil_rdata     out   32
   axil_rresp     out   2
   ============== ===== ====== ==========================================================

The write address and write data may arrive in either order or together. The
slave takes both before it acts and answers with one write response. Reads and
writes are independent, and their order against each other is free: a read
issued while a write to the same register is outstanding returns either the
old or the new value. Each channel has at most one transfer outstanding, so a
second request waits until the response of the first has been taken. Word
addresses are used. Bits [1:0] of an address and ``axil_wstrb`` are ignored,
and every write writes the whole register.

4 Receive Stream: SCSI Command PDUs
==================================

4.1 Packet format
-----------------

Each packet on ``rx_`` is the payload of one RDMA Send, 76 bytes long: the
28-byte iSER header followed by the 48-byte iSCSI basic header segment (BHS).
It takes exactly three beats. Beats 0 and 1 carry 32 bytes each
(``rx_tkeep`` all ones), and beat 2 carries 12 bytes (``rx_tkeep`` equal to
``32'h00000FFF``) with ``rx_tlast`` set. The session index is taken from
``rx_tuser[5:0]`` of beat 0.

The fields that the engine reads are listed below. Offsets are payload byte
offsets. BHS byte *b* is payload byte 28 + *b*.

.. table:: Fields of a SCSI Command packet

   ======== ====== ==================== =============================================
   Offset   Bytes  Field                Rule
   ======== ====== ==================== =============================================
   0        1      iSER flags           [7:4] = 0x1 (iSCSI control PDU);
                                        [3] W: write STag valid; [2] R: read STag valid
   4        4      Write STag           Used for a write command
   8        8      Write base offset    Remote address of a write's data
   16       4      Read STag            Used for a read command
   20       8      Read base offset     Remote address of a read's data
   28       1      BHS opcode           [6] I (immediate) = 0, [5:0] = 0x01
   29       1      BHS flags            [7] F = 1, [6] R (read), [5] W (write)
   32       1      TotalAHSLength       0
   33       3      DataSegmentLength    0
   36       8      LUN                  Passed on to the command processor
   44       4      Initiator task tag   Returned in the response
   48       4      Expected data        At most 16,777,215 bytes
                   transfer length
   52       4      CmdSN
   56       4      ExpStatSN            Not used
   60       16     CDB                  Passed on to the command processor
   ======== ====== ==================== =============================================

4.2 Checks
----------

A packet is malformed, and is dropped whole and counted in CMD_MALFORMED,
when any of the following holds:

* it is not exactly three beats with the ``rx_tkeep`` values of section 4.1,
* the iSER flags' upper nibble is not 0x1,
* the BHS opcode byte is not 0x01 (an immediate command, with the I bit set,
  is not supported and is malformed too),
* the F bit is 0,
* TotalAHSLength or DataSegmentLength is not 0,
* both R and W are set,
* the expected data transfer length (EDTL) is 2^24 or more,
* EDTL is not 0 and neither R nor W is set,
* R is set with EDTL not 0 and the iSER R flag clear, or W is set with EDTL
  not 0 and the iSER W flag clear.

A packet that is longer than three beats is dropped up to and including its
``rx_tlast`` beat. A packet that ends early is dropped at its ``rx_tlast``.

A command with EDTL = 0 is a no-data command, whatever its R and W bits say.
A command with EDTL not 0 is a read when R is set and a write when W is set.
A read uses the read STag and read base offset, and a write uses the write
STag and write base offset.

4.3 Window check
----------------

A well-formed command is then checked against its session. It is accepted
when all of the following hold, and otherwise dropped and counted in
CMD_WINDOW_DROP:

* the session is open and not closing,
* CmdSN equals the session's ExpCmdSN,
* CmdSN is at or before the session's MaxCmdSN.

An accepted command adds 1 to ExpCmdSN and to the session's count of
outstanding tasks. A dropped command changes nothing and gets no response.

An accepted command is given a free slot. The allocator looks ahead by two
cycles, so a command gets the lowest slot that was free two cycles before it
was accepted, and a slot freed in those two cycles can be passed over. Which
free slot a command gets is therefore not fixed at the ports. When no slot is
free, or the command queue holds 256 entries (the queue memory, its prefetch
register and the ``cq_`` output register together), the receive stream stalls
(``rx_tready`` is 0) until a slot and an entry are available. Accepted
commands leave on ``cq_`` in the order in which they arrived.

5 Command Queue and Command Status
=================================

5.1 Command descriptor (cq_, kind 0)
------------------------------------

Each accepted command is passed to the command processor as one beat on
``cq_``.

.. table:: Command descriptor

   ============ ======= ===================================================
   Bits         Field   Value
   ============ ======= ===================================================
   [1:0]        kind    0
   [2]          write   1 for a write (data from the initiator), else 0
   [3]          nodata  1 for a no-data command (EDTL = 0)
   [7:4]        epoch   Current epoch (section 8.4)
   [16:8]       slot    Task slot
   [22:17]      session Session index
   [31:23]      -       Reserved
   [55:32]      length  EDTL
   [63:56]      -       Reserved
   [127:64]     lun     LUN, payload byte 36 in [71:64] up to byte 43 in [127:120]
   [255:128]    cdb     CDB, CDB byte *i* in [128+8i+7:128+8i]
   ============ ======= ===================================================

5.2 Transfer-done notice (cq_, kind 1)
--------------------------------------

When the last work request of a started task has been reported on ``tc_``,
with or without error, the engine sends a transfer-done notice for the slot.
It tells the command processor that the buffer is no longer used: for a read
it may be reused, and for a write its data has landed (unless ``error`` is
set). Every started task gets exactly one notice, and its slot is not
allocated again until the notice has been taken.

.. table:: Transfer-done notice

   ============ ======= ===================================================
   Bits         Field   Value
   ============ ======= ===================================================
   [1:0]        kind    1
   [2]          write   Direction of the task
   [3]          error   1 when any work request of the task was reported
                        with error
   [7:4]        epoch   Current epoch
   [16:8]       slot    Task slot
   [22:17]      session Session index
   [255:23]     -       Reserved
   ============ ======= ===================================================

Pending notices are held as one bit per slot, so the response path never
waits for ``cq_``. When both a command descriptor and one or more notices are
ready, ``cq_`` alternates between them. Among notices the lowest slot goes
first. The order of notices against commands and against responses on
``rs_`` is free.

5.3 Command status (cs_)
------------------------

The command processor answers each command descriptor with exactly one start
or one final status on ``cs_``, in any order and after any delay.

.. table:: Command status beat

   ============ ======= ===================================================
   Bits         Field   Value
   ============ ======= ===================================================
   [3:0]        epoch   Epoch of the command descriptor
   [12:4]       slot    Task slot
   [13]         final   0 for a start, 1 for a final status
   [15:14]      -       Reserved
   [23:16]      status  SCSI status of a final status (0x00 GOOD,
                        0x02 CHECK CONDITION, any byte is passed on)
   [63:24]      -       Reserved
   [127:64]     handle  Buffer handle of a start
   ============ ======= ===================================================

A start is taken only for a slot that is allocated, not started, not no-data
and not answered yet, with the current epoch. A final status is taken only
for a slot that is allocated, not started and not answered yet, with the
current epoch. Any other beat is dropped and counted in CS_DROPPED. A start
for a no-data command is dropped in this way, and the command still needs a
final status.

A final status goes straight to the response builder. The task gets the
response of section 7 with response code 0x00 and the given status, and no
transfer-done notice.

6 Work Requests and Completions
===============================

6.1 Segmentation
----------------

A started task of EDTL *L* bytes is split into *n* = ceil(*L* / 4096) work
requests. Work request *k* (0 to *n* - 1) moves bytes 4096 *k* up to
min(4096 (*k* + 1), *L*) - 1 of the task: its remote address is the base
offset plus 4096 *k* (mod 2^64), its local offset is 4096 *k*, and its length is
min(4096, *L* - 4096 *k*). A read's work requests are RDMA Writes to the read
STag, and a write's are RDMA Reads from the write STag. Only the last work
request (*k* = *n* - 1) is signaled.

Work requests of one task leave in order of *k*. Work requests of different
tasks interleave in any order. A segmenter issues at most 16 work requests of
one task before it turns to another task that is waiting. The bound holds
within each segmenter, and tasks in the other segmenters issue meanwhile.

6.2 Work request descriptor (wr_)
---------------------------------

Each work request is one beat on ``wr_``.

.. table:: Work request descriptor

   ============ ========== ================================================
   Bits         Field      Value
   ============ ========== ================================================
   [63:0]       raddr      Remote address
   [95:64]      stag       Remote STag
   [159:96]     handle     Local buffer handle from the start
   [183:160]    offset     Local offset within the buffer
   [196:184]    length     Length in bytes, 1 to 4096
   [197]        rdma_read  0 for RDMA Write (read command), 1 for RDMA Read
                           (write command)
   [198]        signaled   1 for the last work request of the task
   [204:199]    session    Session index, which selects the connection
   [236:205]    wr_id      Work request identifier, below
   [255:237]    -          Reserved
   ============ ========== ================================================

.. table:: Work request identifier

   ============ ========== ================================================
   Bits         Field      Value
   ============ ========== ================================================
   [11:0]       sequence   *k*, the index of the work request in its task
   [12]         last       1 for the last work request of the task
   [21:13]      slot       Task slot
   [25:22]      epoch      Current epoch
   [31:26]      -          Reserved
   ============ ========== ================================================

6.3 Transport completion (tc_)
------------------------------

The transport engine reports the completion of each signaled work request and
every work request that ends in error or is flushed, with its ``wr_id``.
Within one session, reports arrive in the order in which their work requests
were posted.

.. table:: Transport completion beat

   ============ ========== ================================================
   Bits         Field      Value
   ============ ========== ================================================
   [31:0]       wr_id      As posted
   [32]         error      1 for an error or a flush
   [63:33]      -          Reserved
   ============ ========== ================================================

A report is taken for a slot that is started and not answered yet, with the
current epoch. Any other report is dropped and counted in TC_DROPPED. A taken
report with ``error`` set is counted in TC_ERROR and marks the task failed.
A taken report with ``last`` clear ends nothing. A taken report with ``last``
set ends the task: the response of section 7 follows, with response code
0x00 and status 0x00 for a task that never failed, and response code 0x01
(target failure) and status 0x00 for a failed one. Its transfer-done notice
follows too.

A task whose work request failed is still segmented to its end, so the report
of its last work request always arrives. A late error report for a task
therefore arrives before that task's slot can be freed and reused.

7 Response Sends
================

7.1 SCSI Response packet
------------------------

Each task gets exactly one response: three beats on ``rs_``, 76 bytes, with
``rs_tkeep`` all ones on beats 0 and 1 and ``32'h00000FFF`` on beat 2, and
``rs_tlast`` on beat 2.

.. table:: Fields of a SCSI Response packet

   ======== ====== ==================== =============================================
   Offset   Bytes  Field                Value
   ======== ====== ==================== =============================================
   0        1      iSER flags           0x10
   1        27     iSER header rest     0
   28       1      BHS opcode           0x21
   29       1      BHS flags            0x80
   30       1      Response             0x00 or 0x01
   31       1      Status               Section 5.3 or 6.3
   32       12     -                    0
   44       4      Initiator task tag   From the command
   48       4      -                    0
   52       4      StatSN               The session's StatSN
   56       4      ExpCmdSN             The session's ExpCmdSN
   60       4      MaxCmdSN             The session's MaxCmdSN, already raised
                                        by this response
   64       12     -                    0
   ======== ====== ==================== =============================================

``rs_tuser`` gives the session, and for a read or write task the STag of the
task with ``invalidate`` set, so the transport engine sends a Send with
Invalidate. For a no-data task the STag field is 0 and ``invalidate`` is 0.

7.2 Session update
------------------

Each response takes the session's StatSN for its packet and then adds 1 to
StatSN and to MaxCmdSN and subtracts 1 from the count of outstanding tasks,
in one update. The packet carries StatSN before and MaxCmdSN after the update.
When the session is closing and the count reaches 0, the session is closed by
the same update.

7.3 Latency
-----------

Without other traffic, the first beat of a response (``rs_tvalid`` high)
appears at most 9 cycles after the cycle in which the ``tc_`` report of the
task's last work request is taken. Cycle 0 is the cycle of the ``tc_``
transfer, so ``rs_tvalid`` is 1 at the ninth ``core_clk`` edge after the
transfer's edge at the latest. The same bound holds from a final status taken on ``cs_``.

8 Sessions, Resets and the Epoch
================================

8.1 Session table
-----------------

The engine keeps, for each of 64 sessions, ExpCmdSN, MaxCmdSN, StatSN, the
count of outstanding tasks (accepted, not yet responded), and an open and a
closing flag. One update a cycle is made to the table. Window checks,
responses and control operations each make one update. When several are ready
in one cycle they go in the order response, control operation, window check,
so a window check waits while a response or a control operation is granted.
Each update sees every earlier one. There is no stall: an update issued in
the cycle after an update of the same session takes the entry just written
through a bypass, and the open and closing flags are taken with the same
bypass. Responses leave in the order in which their last reports and final
statuses were taken. When a ``tc_`` report
and a ``cs_`` final status are taken in one cycle, the report's response goes
first.

8.2 Session operations
----------------------

Session operations are issued through SESSION_CMD (section 9).

* Open: allowed on a closed session. The session gets ExpCmdSN, MaxCmdSN and
  StatSN from the staging registers, an outstanding count of 0, and is open.
  Open on an open or closing session fails.
* Close: allowed on an open session that is not closing. If the session has
  no outstanding task it is closed at once. Otherwise it is closing: new
  commands on it are dropped and counted, its tasks run to their responses,
  and the response that takes its count to 0 closes it. Close on a closed or
  closing session fails.
* Read: copies the session's ExpCmdSN, MaxCmdSN, StatSN and outstanding count
  into the read-back registers. A read of a closed session returns zeros and
  does not fail.

8.3 Resets
----------

Each reset is asserted asynchronously and released synchronously to its own
clock. A reset must be held low for at least 16 ``core_clk`` cycles (8
``ctrl_clk`` cycles) with both clocks running. The ports of a domain take
their last transfers at the first rising edge of the domain's clock after the
assertion. From that edge until the domain leaves reset, no port of the
domain accepts a transfer, and every output ``tvalid``, ``tready``,
``axil_*ready``, ``axil_bvalid`` and ``axil_rvalid`` of the domain is 0.
These outputs change only just after a rising edge of their own clock, at
the assertion as at any other time. After release, a port may take its first
transfer in the first cycle after release, or later.

.. table:: Effect of the resets

   ===================== ===================================================================
   Reset                 Effect
   ===================== ===================================================================
   core_rst_n alone      Closes every session, frees every slot, empties the command queue,
                         drops pending notices, work requests and responses in flight, and
                         adds 1 (mod 16) to the epoch. Packets, reports and statuses still
                         in the core after the first core_clk edge after the assertion are
                         dropped uncounted. An event of the core's own counters at that
                         edge is counted only when the next core_clk edge is a ctrl_clk
                         edge. Control registers, staging registers and counters keep their
                         values. STATUS.core_reset is 1 meanwhile.
   ctrl_rst_n alone      Clears the AXI4-Lite state, the staging and read-back registers,
                         STATUS bits other than core_reset and epoch, and the counters.
                         Traffic in the core goes on. Events in the core after the assertion
                         are not counted if they come before the first ctrl_clk edge after
                         the domain leaves reset; a port transfer at that edge or later is
                         counted. The epoch keeps its value.
   both together         Both of the above, and the epoch returns to 0. Resets that overlap
                         for less than the minimum length leave the epoch at 0 or advanced
                         by one, and the neighbours must treat them as both together.
   ===================== ===================================================================

The transport engine's ends of ``rx_``, ``wr_``, ``tc_`` and ``rs_`` are reset
with ``core_rst_n``, so no packet is left half sent across a core reset.
After both resets together the epoch repeats its earlier values, so the
command processor and the transport engine must discard every earlier command,
start and work request before both resets are released. After a core reset
alone, STATUS.epoch takes its new value at the second ``ctrl_clk`` edge
after the assertion, while the reset is still asserted. The first ``rx_``
beat after a core reset is taken two cycles after release at the earliest.

After 16 core resets alone the epoch repeats too. The command processor and
the transport engine must therefore deliver or discard every ``cs_`` and
``tc_`` beat, and forget every command, within 15 core resets after it was
issued. A core reset sends no transfer-done notice for the tasks that were
started before it: the command processor releases their buffers itself, once
the transport engine has flushed their work requests.

8.4 Epoch
---------

The epoch is a 4-bit value held in the control domain. It is carried in every
command descriptor, notice and work request identifier, and every ``cs_`` beat
and ``tc_`` report whose epoch differs from it is dropped. It changes only
through the resets of section 8.3.

8.5 Transfers between the clocks
--------------------------------

Control requests are taken by the core only in a core cycle that ends on a
``ctrl_clk`` edge, and results for the control domain are held for two core
cycles aligned to the control cycle. Core events are summed over each control
cycle (0 to 2) before they reach the counters, so every event is counted once.
A session operation is handed to the core in one cycle, so it is either taken
whole or not at all. An operation that is pending or under way in the core when a core reset
begins is dropped whole, and STATUS.op_dropped is set. An operation that the
core has not taken by the first ``ctrl_clk`` edge after a control reset
asserts is dropped whole too. The control reset clears STATUS, so op_dropped is then 0. An
operation that the core has taken completes even if a control reset follows,
and its result is then lost.

9 Registers
===========

The control port holds the registers below. Reads of unlisted addresses
return 0, and writes to them and to read-only (RO) registers are ignored. A
write to an event counter (RC) clears it, as section 9.1 gives. Every
response is OKAY (``2'b00``), except a write to SESSION_CMD that is refused,
which gets SLVERR (``2'b10``). Every register resets to 0 unless the table
says otherwise.

.. table:: Register map

   ======= =================== ================== ===================================================================
   Address Name                Type               Content
   ======= =================== ================== ===================================================================
   0x000   ID                  RO                 0x46490001
   0x004   STATUS              RO                 [0] core_reset, [7:4] epoch, [8] op_busy, [9] op_failed,
                                                  [10] op_dropped
   0x010   SESSION_SEL         RW                 [5:0] session for SESSION_CMD, [31:6] reserved
   0x014   STAGE_EXPCMDSN      RW                 ExpCmdSN for open
   0x018   STAGE_MAXCMDSN      RW                 MaxCmdSN for open
   0x01C   STAGE_STATSN        RW                 StatSN for open
   0x020   SESSION_CMD         WO, reads return 0 [1:0]: 1 open, 2 close, 3 read; 0 does nothing. [31:2] reserved
   0x030   OPEN_LO             RO                 Open flags of sessions 0 to 31 (a closing session reads 1 here too)
   0x034   OPEN_HI             RO                 Open flags of sessions 32 to 63 (a closing session reads 1 here too)
   0x038   CLOSING_LO          RO                 Closing flags of sessions 0 to 31
   0x03C   CLOSING_HI          RO                 Closing flags of sessions 32 to 63
   0x040   RB_EXPCMDSN         RO                 Read-back ExpCmdSN
   0x044   RB_MAXCMDSN         RO                 Read-back MaxCmdSN
   0x048   RB_STATSN           RO                 Read-back StatSN
   0x04C   RB_OUTSTANDING      RO                 [9:0] read-back outstanding count
   0x100   CMD_ACCEPTED        RC                 Commands accepted
   0x104   CMD_MALFORMED       RC                 Packets dropped as malformed
   0x108   CMD_WINDOW_DROP     RC                 Commands dropped by the window check
   0x10C   WR_ISSUED           RC                 Work requests taken on wr_
   0x110   RESP_SENT           RC                 Responses whose last beat was taken on rs_
   0x114   TC_ERROR            RC                 Reports taken with error set
   0x118   TC_DROPPED          RC                 Reports dropped
   0x11C   CS_DROPPED          RC                 Command status beats dropped
   0x120   NOTICE_SENT         RC                 Transfer-done notices taken on cq_
   ======= =================== ================== ===================================================================

A write to SESSION_CMD with a value of 1, 2 or 3 starts the operation on the
session in SESSION_SEL and sets STATUS.op_busy, and clears op_failed and
op_dropped. SESSION_SEL and the staging registers are copied at that write,
so later writes to them do not reach a pending operation. The write is
refused (SLVERR, no effect) while op_busy is 1 or while the core is in reset.
A write of 0 does nothing and always answers OKAY. op_busy clears when the operation is done, with op_failed
set if it failed. A read operation's results are in the RB registers when
op_busy clears. The open and closing flags follow the session table within
four ``ctrl_clk`` cycles.

The counters are 32 bits wide and wrap. The control reset clears them all,
and a write clears one of them.

9.1 Counter clear
-----------------

A write to a counter's address clears that counter and is answered OKAY,
whatever its data and ``axil_wstrb``. The clear acts in the ``ctrl_clk``
cycle in which the write acts. A write acts in the cycle after the later of
its address and data transfers, and its response is valid from the cycle
after that. A read samples its register in the cycle after its address
transfer, so it returns the counter as it stood at the start of that cycle.

No event is lost. The events that reach a counter in the cycle in which a
clear acts are counted after the clear, so the counter then holds their
number (0 to 2, section 8.5). The value that a read returns before a clear
and the value that it returns after the clear therefore add up to every
event counted.

For the counters of port transfers (WR_ISSUED, RESP_SENT and NOTICE_SENT),
a transfer at the ``core_clk`` edge that ends the clearing write's later
transfer, or at the next ``core_clk`` edge, is counted after the clear. A
transfer at an earlier edge is counted before it. The other counters count
events inside the core, whose delay from the ports is not specified, so only
their sums are defined.

The outcome of every case in which requests meet on one counter is given
below. Cycles are ``ctrl_clk`` cycles.

.. table:: Requests that meet on one counter

   ================================= ===================================================================
   Case                              Outcome
   ================================= ===================================================================
   Read and clear in the same cycle  The read's address transfer is in the same cycle as the write's
                                     later transfer, so both act in the next cycle. The read returns
                                     the value before the clear. The counter then holds the events of
                                     the cycle in which both acted.
   Read one cycle after the clear's  The read returns the events of the cycle in which the clear acted,
   later transfer, or later          and those counted since.
   Clear after a control reset       The control domain leaves reset at the second ``ctrl_clk`` edge
                                     after ``ctrl_rst_n`` is released (FERRET-ISER Specification,
                                     section 4.4). The write ports take no transfer while the domain
                                     is in reset, nor in the first two cycles after it leaves reset,
                                     since their ready outputs are registered. A write presented in
                                     the first cycle after the domain leaves reset is taken in the
                                     third cycle, the clear acts in the fourth, and the response is
                                     valid from the fifth.
   Clear on an idle block            The clear acts as in any other cycle, and the counter reads 0
                                     until the next event.
   Clear while the core is in reset  The clear acts. The core counts no event while it is in reset, so
                                     the counter reads 0 until events follow the core reset.
   Clear and a core event            The event is counted after the clear, and the counter reads 1 or 2.
   in the same cycle
   Two clears in a row               Each write acts in its own cycle, at least three cycles apart, since
                                     the second write is taken only after the first response. The
                                     counter holds the events counted since the later clear acted.
   Clear and control reset           The reset wins. A write that has not acted by the first ``ctrl_clk``
                                     edge after ``ctrl_rst_n`` asserts is dropped, with no response,
                                     and every counter is 0.
   Clear and core reset              The clear acts. An event that reaches the counter in the clear's
                                     cycle is counted after it.
   ================================= ===================================================================

In release 1.0 of the block the counters are cleared only by the control
reset, and a write to them is ignored and answered OKAY.

10 Throughput
=============

The engine takes one new command every 8 cycles and issues one work request
every cycle, sustained, with every sink ready. With 512 slots the full command
rate holds while the command processor and the transport engine turn a task
around within 4,096 cycles on average.
