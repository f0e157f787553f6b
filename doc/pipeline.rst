.. ===========================================================================
.. pipeline.rst -- FERRET-ISER units and pipeline
.. ===========================================================================

==============================
FERRET-ISER Units and Pipeline
==============================

1 Units
=======

The RTL of ``ferret_iser`` is divided into the units below. Each unit hangs
on its own root clock gate, and every SRAM sits behind a wrapper with a clock
gate of its own. Cycle counts in this document are core_clk cycles.

.. table:: Units

   ==================== ======================= ==============================================
   Module               Clock                   Function
   ==================== ======================= ==============================================
   ``rx_parser``        input stage and own     Three-beat assembly, checks, command register
                        gate
   ``seq_window``       seq_window gate         Session table and its update pipeline
   ``task_manager``     two input stages, own   Slot states, allocator, task banks, start
                        gate, 16 slot group     queue
                        gates
   ``segmenter``        one gate each           Work requests of one task at a time
   ``wr_arbiter``       own gate                Round robin onto ``wr_``, skid register
   ``response_builder`` own gate                Response queue, context and session reads,
                                                three beats on ``rs_``
   ``command_queue``    own gate                Descriptor queue, notice bits, ``cq_`` output
   ``control_regs``     control and counter     AXI4-Lite slave, session operations, counters
                        gates (ctrl_clk)
   ``clock_control``    ungated                 Gate enables, reset synchronizers, epoch
   ==================== ======================= ==============================================

The memory wrappers are ``task_bank`` (three ``fakeram_256x64``, one per task
bank), ``queue_memory`` (four ``fakeram_256x64``) and ``session_memory`` (two
``fakeregfile_64x64``). ``slot_finder`` is the lowest-set-bit search used by
the allocator and by the notice path.

2 Command Path
==============

A command takes one cycle for each of its three beats, one cycle in the
command register, then the two cycles of the session update. The table below
counts from the cycle in which beat 2 is taken on ``rx_``.

.. table:: Command path

   ===== ==================================================================
   Cycle Action
   ===== ==================================================================
   0     Beat 2 is taken on ``rx_``
   1     Beat 2 in the input stage, last checks, command register loaded
   2     Window check issued to the session table when a slot and a queue
         entry are held for it
   3     Session entry read, window judged, ExpCmdSN and the outstanding
         count written back
   4     Accept: slot state set, context written to the bank of slot bit 0,
         descriptor pushed into the command queue, command register freed
   ===== ==================================================================

The next packet's beats 0 and 1 are taken while a command waits. Its beat 2
is taken only once the command register is free, because the input stage
holds a beat for one cycle. A new command can therefore follow every five
cycles.

The allocator keeps a prefetched slot. It searches the 512 free bits in two
stages: each group of 64 gives its lowest free bit, then the lowest group is
chosen. The result lags the slot states by two cycles and is held back for
two cycles after each allocation, so the slot given is the lowest free slot
of two cycles before the acceptance.

A descriptor goes straight into the queue's prefetch register when the SRAM
part of the queue is empty, and into the SRAM otherwise. The SRAM part is
read into the prefetch register when the register is empty. The queue counts
the descriptors in the SRAM, the prefetch register and the ``cq_`` output
register together, and holds a command back at 256.

3 Session Update
================

The session table is read in the cycle in which a request is chosen (cycle
N) and written in cycle N+1 with the new entry. One request is chosen in each
cycle, in the order response, control operation, window check. The register
file returns the old word when it is read at the edge that writes it, so a
request chosen in cycle N+1 for the same session takes the new entry from the
bypass register in cycle N+2.

.. table:: Session update of one request

   ===== ==================================================================
   Cycle Action
   ===== ==================================================================
   N     Request chosen; read address to both register files; bypass match
         and the session's open and closing flags captured
   N+1   Entry from the register files, or from the bypass register on a
         match; new entry and flags computed; entry written, flags updated,
         bypass register loaded
   N+2   Result registers valid: window result, response fields, or the
         control operation result (held for two cycles)
   ===== ==================================================================

The open and closing flags are reset flops. The flags captured in cycle N
are replaced in cycle N+1 by the bypassed flags when the session was updated
in cycle N. A control operation is chosen only in a core cycle that ends on a
ctrl_clk edge.

This flag bypass covers both cases of the FLAGS_AT_ISSUE counterexample
(FERRET-ISER Protocol Models, section 2.5), a close of an idle session and
the last response of a closing session, each followed one cycle later by a
request on that session, because the flags that such an update clears reach
the bypass register at the edge at which the later request captures the old
ones, and an update two or more cycles earlier is already in the flag flops.

4 Segmenters
============

A segmenter holds its current task and a waiting task, each with its remote
address, index of the next work request and buffer handle. The waiting task
is taken from the start queue while the current one is being issued. Each
segmenter offers one work request at most every two cycles: the offer is
loaded in the cycle after the previous one was taken, from the current
task's registers.

.. table:: Segmenter actions when its offer is taken

   ============================================ ==================================
   Condition                                    Action
   ============================================ ==================================
   Last work request of the task                Waiting task becomes current
   16 or more requests in this turn, a task     Current task with its progress goes
   waits                                        back to the start queue; waiting
                                                task becomes current
   Otherwise                                    Address plus 4096, index plus 1
   ============================================ ==================================

The arbiter takes one offer in each cycle, round robin, into a skid register
or straight into the ``wr_`` output register, so two segmenters fill every
cycle. The start queue holds ``SEGMENTERS`` + 4 entries. A start is taken on
``cs_`` only while the queue has room for it and for one returned task of
each segmenter. The slot and buffer handle of every taken ``cs_`` beat are
registered for the start, and ``cs_tready`` stays low from that beat until
the start has been written into the queue, so they are never replaced while
a start is read.

5 Response Path
===============

A response request comes from the check of a ``tc_`` report or a ``cs_``
final status and waits in an eight-entry queue. The table below counts from
the cycle of the ``tc_`` transfer without other traffic.

.. table:: Response latency

   ===== ==================================================================
   Cycle Action
   ===== ==================================================================
   0     Report taken on ``tc_``
   1     Slot state checked and changed, response request queued
   2     Context read of the slot issued
   3     Context captured (task tag, STag, session, no-data)
   4     Session update chosen
   5     StatSN, MaxCmdSN and the count updated
   6     Beat 0 loaded into the ``rs_`` output register
   7     ``rs_tvalid`` is 1
   ===== ==================================================================

The latency is 7 cycles, within the 9 that the interface allows. Beats 1 and
2 follow in the next cycles. The next response is prepared while the beats of
one are sent. ``tc_tready`` is held low while more than three requests wait.

6 Transfer-Done Notices
=======================

A taken last report sets the slot's notice bit. A second ``slot_finder``
picks the lowest pending slot, whose context is read for its session and
direction, and the notice register is loaded. ``cq_`` takes a command
descriptor and a notice in turn when both wait. A slot is freed when its
response has been sent and, for a started task, its notice has been taken.

7 Clock Gates
=============

Each gate is an ``ICGx2_ASAP7_75t_R`` inside ``clock_gate``, with ``SE`` on
``test_mode``. The unit gates take their enable from a flop in
``clock_control``. A unit asks for the next cycle's clock whenever any of its
state registers or a request to it will be set in the next cycle. A transfer
on ``rx_``, ``tc_`` or ``cs_`` sets the enable of the units behind it for the
next cycle, and ``tc_tvalid`` or ``cs_tvalid`` alone sets the enable of the
task manager. Only a last report (``tc_tdata`` bit 12) opens the response
builder and the command queue, and only a final status (``cs_tdata`` bit 13)
opens the response builder, because no other beat gives them work. Every
enable is held at 1 while its domain is in reset.

A unit does not ask for a cycle in which none of its registers can change.
The response builder skips the first cycle in ``PREPARE_UPDATE``, since the
session result arrives two cycles after the grant. A start wakes only the
segmenter that the start queue will grant, which is the lowest one whose
waiting register is free in the next cycle.

The task manager raises ``tc_tready`` and ``cs_tready`` only for a cycle in
which its gate will be open. ``cs_tready`` must fall at the edge that ends a
transfer, and that edge is clocked only when the enable was set a cycle
earlier. In an idle unit both readies are therefore low, and they rise one
cycle after the valid. ``rx_tready`` needs no such rule, because the parser
lowers it only while a command waits, and then its clock runs.

The slot table of the task manager is clocked in 16 groups of 32 slots, each
group behind a gate of its own below the task manager's gate. A group's state,
flag and error bits (128 flops) receive an edge only in a cycle in which an
allocation, a ``tc_`` or ``cs_`` beat of the current epoch, a sent response or
a taken notice names a slot of the group (slot bits 8 to 5), and in every
cycle of a core reset. The enable is decoded from flops and is a superset of
the slot hits, which still select the slot within the group. These gates are
instantiated in the RTL, because synthesis finds only the enable of each
slot, which is too small to gate. The other leaf gates below the unit gates
are added by synthesis.

.. table:: Clock gates

   ================================ =================== ==========================
   Gate                             Clock               Enable
   ================================ =================== ==========================
   ``u_gate_rx_stage``              core_clk            ``rx_tvalid``
   ``u_gate_tc_stage``              core_clk            ``tc_tvalid``
   ``u_gate_cs_stage``              core_clk            ``cs_tvalid``
   ``u_gate_rx_parser`` and the     core_clk            enable flop of the unit
   other unit gates
   ``gen_slot_group[*].u_gate``     task manager gate   slot event in the group, or
   (16, in ``task_manager``)                            core reset
   ``u_gate_control``               ctrl_clk            control enable flop
   ``u_gate_counter``               ctrl_clk            core flop: an event in the
                                                        last two core cycles
   ``u_gate_epoch``                 ctrl_clk            core flop: core reset active
                                                        or just ended
   memory wrapper gates             core_clk            access enable
   ================================ =================== ==========================

Only the enable flops, the input wake flags, the registered resets, the phase
flop, the control toggle and the reset synchronizers are ungated. In an idle
cycle no unit gate, input stage gate or SRAM gate is open.

8 Transfers Between the Clocks
==============================

ctrl_clk is divided from core_clk and timed with it. A toggle flop in the
control domain changes at every ctrl_clk edge. A core flop copies it every
cycle, so a core cycle ends on a ctrl_clk edge when the two agree.

.. table:: Transfers

   ============================ ==================================================
   Transfer                     Method
   ============================ ==================================================
   Session operation            Held in the control domain until the core takes it
                                in a cycle that ends on a ctrl_clk edge
   Operation result             Held two core cycles, sampled once by ctrl_clk
   Event counts                 Each event flop has a copy delayed by one cycle;
                                a counter adds both at every ctrl_clk edge (0 to 2)
   Flags, epoch, status         Read directly, as paths of one core cycle
   ============================ ==================================================

9 Resets
========

Each reset is synchronized by two ``DFFASRHQNx1_ASAP7_75t_R`` flops, whose
output feeds one flop of the same clock, ``core_reset_q`` or
``ctrl_reset_q``. That flop masks the valid and ready outputs of its domain
from the first edge after the assertion on, and the logic takes its reset
from it, so a port's last transfer and the logic's last normal edge fall
together. In test mode the logic takes the reset port directly, and the
masks still take the flop. The epoch flops have no reset. At each ctrl_clk
edge they take both resets as they stood at the previous ctrl_clk edge, the
core reset through ``core_reset_last_q``: a core reset alone adds 1 at the
second ctrl_clk edge after its assertion, and both resets together clear
them.
