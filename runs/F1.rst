.. ===========================================================================
.. F1.rst -- second start taken on the status stream
.. ===========================================================================

===================================
 F1: Second Start Taken on ``cs_``
===================================

1 Failure
=========

The ten testbench runs of 2026-12-25 at 04:20 UTC, on the RTL of commit
9707e8d at 2 segmenters and the testbench before its commit, failed in
``workload_full``, ``window``, ``resets`` and ``late_cp`` with 68
mismatches, and the six other runs passed. ``workload_full`` did not drain,
and the three others stopped with work outstanding and no transfer for 5,000
cycles. A traced run of ``workload_full`` showed slot 4 issuing a work
request with the previous task's context and then the new task again,
against the FERRET-ISER Interface Specification, sections 6.1 and 6.2.

.. table:: Transfers of slot 4 in workload_full

   ===== ======= ===================================================================
   Cycle Stream  Transfer
   ===== ======= ===================================================================
   5609  ``cq_`` Command in slot 4, session 59, write (previous task)
   5620  ``wr_`` Slot 4, sequence 0, last, session 59, RDMA Read, STag ``ea4a414a``
   5704  ``cq_`` Command in slot 4, session 7, read of 256 bytes, STag ``088a91a3``
   5707  ``cs_`` Start for slot 4, handle ``93785ced9d66f1d6``
   5713  ``wr_`` Slot 4, sequence 0, last, the new handle with session 59, RDMA Read
                 and STag ``ea4a414a`` of the previous task
   5715  ``wr_`` Slot 4, sequence 0, last, session 7, RDMA Write, STag ``088a91a3``,
                 issued a second time
   ===== ======= ===================================================================

The failures were the same at 1, 3 and 4 segmenters, so the fault lay
ahead of the segmenters.

2 Cause
=======

Two start beats were taken on ``cs_`` in consecutive cycles, slot 3 in
cycle 5706 and slot 4 in cycle 5707. The ``cs_tready`` register must fall at
the edge that ends a transfer, but it sits behind the task manager's root
gate, whose enable flop was set only in the cycle after a transfer. A start
that arrived while the unit was idle met an unclocked edge, so
``cs_tready`` stayed at 1 and a second beat was taken.

The second start overwrote ``start_slot_q`` and ``start_handle_q`` while the
first was being read. The bank read of slot 3 was queued under slot 4 with
the stale output of bank 0, which still held the previous context of slot 4
from its allocation write, because the RAM returns the old word on a write.
The start of slot 3 was lost and slot 4 was queued twice. ``tc_tready`` had
the same exposure, although no failure was seen on it.

3 Fix
=====

Commit 098c5e9 changed ``rtl/task_manager.sv``, ``rtl/clock_control.sv``
and ``rtl/ferret_iser.sv``:

- ``tc_tready`` and ``cs_tready`` are raised only for a cycle in which the
  task manager's gate will be open, and ``tc_tvalid`` or ``cs_tvalid`` now
  sets the unit's enable flop, so every transfer on ``tc_`` and ``cs_``
  meets a clocked edge.
- ``start_slot_q`` and ``start_handle_q`` load on every taken ``cs_`` beat,
  and the assertion ``start_not_overrun`` checks that no beat meets a start
  in flight.

From idle both readies now rise one cycle after the valid, which the
FERRET-ISER Interface Specification, section 2, allows (FERRET-ISER Units
and Pipeline, section 7). The change also removed the path from
``cs_stage`` to ``start_handle_q`` that was the worst of run R6.

4 Before and After
==================

The table compares the RTL of commit 9707e8d with that of 098c5e9. Timing
is at SS with ideal clocks on the synthesized netlist.

.. table:: Ready fix before and after

   ====================================== ==================== ===========================
   Figure                                 9707e8d              098c5e9
   ====================================== ==================== ===========================
   Testbench runs passed of ten           6                    10 at 2, 3 and 4 segmenters
   ``start_not_overrun`` at 4 segmenters  fires at 6,084 ns of does not fire
                                          ``workload_full``
   Commands and work requests per         \-                   200, 1,000, 7
   1,000 cycles, latency in cycles
   Saturation in the four-state simulator 200                  184.25
   (commands per 1,000 cycles)
   Arrival at ``start_handle_q`` (ps)     794                  261
   Arrival at ``tc_tready_q`` (ps)        259                  762 (slack +262)
   Task manager gate open in              15,315               18,022
   ``workload_quarter`` (cycles)
   Task manager gate open in              34,928               35,490
   ``workload_full`` (cycles)
   ====================================== ==================== ===========================

Saturation dropped because a beat on ``tc_`` or ``cs_`` from an idle task
manager waits one cycle, so more window checks yield to response updates.
The goal is 125. The runs were repeated on the RTL of 098c5e9 at 05:15 and
05:30 UTC, and all ten passed each time.

5 Not Checked
=============

The task manager's gate is now open in about 18% more cycles at quarter
load, and the idle, quarter and full power were not measured again when the
fix was made. Sign-off later measured 19.16 mW at full load (run S2), and
the idle and quarter-load ratios are left to the project's own power script.
