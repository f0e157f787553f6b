.. ===========================================================================
.. Y4.rst -- port paths after the RTL fixes
.. ===========================================================================

====================================
 Y4: Port Paths after the RTL Fixes
====================================

1 Failing Paths
===============

The netlist of run Y1 at 2 segmenters was timed at SS with ideal clocks, no
wire load and 5% derates. Every path below 0 started at a port, and the
worst groups are listed below with their bits folded.

.. table:: Worst port paths of Y1 at ideal clocks

   ========== ========= ============= =================================================
   Slack (ps) Endpoints Start         End
   ========== ========= ============= =================================================
   -145       88        ``cq_tready`` ``u_command_queue.out_length_q``, ``out_lun_q``
   -137       1         ``cq_tready`` ``u_clock_control.command_queue_enable_q``
   -79        1         ``cq_tready`` ``u_command_queue.last_notice_q``
   -68        9         ``cq_tready`` ``u_command_queue.out_slot_q``
   -57        7         ``wr_tready`` ``turn_q`` of each segmenter
   -54        1         ``wr_tready`` ``u_clock_control.task_manager_enable_q``
   -41        about 70  ``wr_tready`` enables of inferred clock gates in the segmenters
   -30        135       ``cq_tready`` ``out_flag_q``, ``out_session_q``, ``out_cdb_q``
   ========== ========= ============= =================================================

With estimated wires synthesis also reported -36 ps from the core reset
synchronizer's ``u_stage2/QN`` to ``cs_tready`` and ``cq_tvalid``. Run R1
showed a further -183.6 ps from ``ctrl_rst_n`` to the control port's ready
and valid outputs, in the path-delay group.

2 Cause
=======

``cq_tready`` arrives 533 ps into the 1,066.7 ps cycle and ``wr_tready``
427 ps (FERRET-ISER Specification, section 5.2). Both went through deep
logic, the queue pop and prefetch select behind ``cq_tready`` and the
segmenters' turn and the root-gate enables behind ``wr_tready``. The reset
paths were bounded at 1.0 ns, which cannot hold against the control port's
1.07 ns output budget.

3 Fix
=====

In the RTL of commit 9707e8d the segmenters see only the skid register of
the work request arbiter, never ``wr_tready``, so their take comes straight
from flops, and the arbiter's wake terms leave ``wr_tready`` out
(FERRET-ISER Units and Pipeline, section 4). The command queue takes a
descriptor off its count one cycle after it leaves on ``cq_``, which keeps
``cq_tready`` off the counter. ``constraints/func.sdc`` bounds each reset
port at one period of its own clock, 1,066.665 ps for ``core_rst_n`` and
2,133.33 ps for ``ctrl_rst_n`` (FERRET-ISER Specification, section 5.7).

4 Before and After
==================

The table compares the same paths at ideal clocks, and the synthesis
estimates, before and after the fixes.

.. table:: Port paths before and after

   ===================================================== ====== =========
   Figure                                                Y1     Y4
   ===================================================== ====== =========
   ``cq_tready`` to ``out_length_q``, ``out_lun_q`` (ps) -145   above +98
   ``cq_tready`` to ``last_notice_q`` (ps)               -79    +111
   ``cq_tready`` to ``out_slot_q`` (ps)                  -68    +121
   ``wr_tready`` to the segmenters (ps)                  -57    above +98
   Worst path at ideal clocks (ps)                       -145   +98
   Synthesis estimate (ps)                               -36    -9
   Cells                                                 44,109 44,397
   ===================================================== ====== =========

After the fixes the worst path at ideal clocks runs inside the command
queue, from ``notice_pending_q`` to ``u_notice_finder.group_first_q``.

5 Open
======

The estimate still missed by 9 ps on ``u_stage2/QN`` to ``cq_tvalid``, the
reset mask on the east outputs, which the FERRET-ISER Specification, section
4.4, places behind the synchronizer. For the RTL of 098c5e9 at 4
segmenters the estimate reads -4.5 ps on ``cq_tvalid_q`` to ``cq_tvalid``. Every routed layout met these
paths, and sign-off reported in run S2::

    output_setup/func/SS: 0.13925 ns (at least 0), u_clock_control.u_core_reset_sync.u_stage2/QN to cs_tready

Hold at ideal clocks read -13.7 ps on the input ports with a minimum delay
of 0 ps, which is left to hold repair after the clock tree.
