.. ===========================================================================
.. L3.rst -- whole layout flow at four segmenters
.. ===========================================================================

==========================================
 L3: Whole Layout Flow at Four Segmenters
==========================================

1 Run
=====

L3 is the first layout at 4 segmenters, made on 2026-12-25 from 05:06 to
05:38 UTC. Its netlist came from ``make synth`` on the RTL of 05:02, which
already held the ready fix of run F1 (48,544 cells, 10,233 registers and
6,724 um2 of cells). Synthesis of commit 098c5e9 at 05:16 gave the same
netlist. The flow ran as ``make route`` and ``make finish``, and the result
was committed as dd78be8.

The outline follows the netlist's area until RTL freeze. The die is
191.808 x 159.840 um and the core 187.488 x 155.520 um with 576 rows, at a
planned utilization of 54.7%. The clock pins lie at x = 92.0 to 106.0 um
against a middle of 95.9 um. The bump sites, and so the IR source points, did
not change.

2 Stages
========

The figures of each stage are listed below. Slacks are in ps over both
modes.

.. table:: Stages of L3

   =========================================== ======== ====== ======= ======== ====== ========== =========
   Stage                                       SS setup TNS    FF hold Overflow Router Area (um2) Instances
   =========================================== ======== ====== ======= ======== ====== ========== =========
   Detailed placement, estimated, ideal clocks -14.6    -14.6  \-      \-       \-     15,562     \-
   Clock tree, estimated                       +18.4    0      +15.0   \-       \-     15,969     \-
   Global route, before repair                 -24.3    -133.9 -6.4    0        \-     \-         \-
   Global route, after repair                  +17.7    0      +11.2   0        \-     \-         \-
   Detailed route, extracted                   +18.5    0      +9.6    \-       0      16,061     64,898
   =========================================== ======== ====== ======= ======== ====== ========== =========

The tree gave ``core_clk`` 375 to 416 ps at SS (41 ps of skew by the
builder's count) and ``ctrl_clk`` 5 root buffers (386.9 against 390.6 ps).
It added 3,877 hold buffers, and later rounds 168 more. SLVT cells are 2.6%
of all cells. The port registers lie at most 20.3 ps from the mean (``cq_``,
FF). Global routing had 75 gcell edges over the adjusted capacity, all with
free tracks, and detailed routing went from 5,294 markers to 0 in 9 passes.

3 Sign-off
==========

Sign-off ran placement, grid, macros, slack, routing, clocks and
electrical from 05:22 to 05:38 UTC, and all seven passed. Its report gives::

    setup/func/SS: 0.027056 ns (at least 0), u_seq_window.u_table.gen_regfile[0].u_regfile/rdata_out[34] to u_seq_window.u_table.gen_regfile[0].u_regfile/wdata_in[15]
    port_skew/func/SS/core_clk: 0.015543 ns (at most 0.053333), u_command_queue.out_length_q[18]$_DFFE_PP_/CLK at 0.354, mean 0.3696; 0 of 1057 port registers over
    slew/func/SS: 0 pins over; worst rebuffer7455/Y 0.2006 ns (at most 0.32)
    rules: 0 violations

The worst setup path is the session update, a register file read to its own
write, which the FERRET-ISER Specification, section 5.6, fixes at one cycle.
The next is the notice counters on ``ctrl_clk`` at +71 ps.

4 Before and After
==================

The table compares the last layout at 2 segmenters with L3.

.. table:: Layout at 2 and 4 segmenters

   ==================================== ================= =================
   Figure                               L2                L3
   ==================================== ================= =================
   Netlist cells                        44,397            48,544
   Die (um)                             186.624 x 155.520 191.808 x 159.840
   Instances                            59,442            64,898
   Area (um2)                           15,179            16,061
   SS setup WNS, flow and sign-off (ps) +69.0, +74.3      +18.5, +27.1
   FF hold WNS, flow and sign-off (ps)  +11.7, +11.8      +9.6, +8.9
   Router violations                    0                 0
   ==================================== ================= =================

5 Not Checked
=============

The worst setup path touches a register file, whose timing view is typical
only, so the +27.1 ps is an estimate. The other checks of the whole sign-off
were not run on L3 here, and run S2 ran them. ``make checks`` and ``make
floorplan-check`` passed on the placed database of L3.
