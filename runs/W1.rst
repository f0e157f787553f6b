.. ===========================================================================
.. W1.rst -- release 1.2's layout timed with the 1 GHz grade's constraints
.. ===========================================================================

===========================================
 W1: Release 1.2 Timed at the 1 GHz Grade
===========================================

1 Run
=====

Release 1.2's final layout (ECO 2's routed database, with the SPEF of the
flow's extraction at each corner) was timed with the constraints of the
1 GHz grade, ``constraints/func_1ghz.sdc`` in functional mode and
``constraints/shift.sdc`` in shift mode. Nothing in the layout was changed.
The run was made at 03:20 UTC, before the grade's commits. From commit
``c305c56``, ``make grade-whatif`` makes the same run.
``scripts/whatif_timing.tcl`` runs once for each of SS, TT and FF, with both
modes in the session, and writes the worst path of every endpoint
(``build/grade/whatif/{ss,tt,ff}.tsv``) and the three worst paths of each
path group in full (``ss.rpt`` and the others).
``scripts/whatif_table.py`` then counts the failing endpoints by scene,
path group and unit (``table.txt``). The table script of commit
``a8569fe`` gives the same ``table.txt`` from the three endpoint files. The
run sizes the grade's work before any synthesis (FERRET-ISER Specification,
section 14.2).

2 Results
=========

Only setup at SS in functional mode fails, at 57 of 23,027 endpoints. The
table below gives every scene and check.

.. table:: Endpoints by scene and check (slack in ps)

   ========= ====== ========= ======== ======== ========
   Scene     Check  Endpoints Failing  WNS      TNS
   ========= ====== ========= ======== ======== ========
   func_ss   setup  23,027    57       -26.6    -616.6
   func_ss   hold   23,021    0        +36.4    0
   func_tt   setup  23,027    0        +172.2   0
   func_tt   hold   23,021    0        +23.7    0
   func_ff   setup  23,027    0        +246.1   0
   func_ff   hold   23,021    0        +8.8     0
   shift_ss  setup  25,378    0        +1,568.8 0
   shift_ss  hold   23,019    0        +36.4    0
   shift_tt  setup  25,378    0        +1,876.6 0
   shift_tt  hold   23,019    0        +23.7    0
   shift_ff  setup  25,378    0        +2,038.4 0
   shift_ff  hold   23,019    0        +8.8     0
   ========= ====== ========= ======== ======== ========

Against release 1.2's own constraints on the same extraction (``make
eco2``, run E2), setup at SS lost exactly the 66.7 ps by which the period
shrank, and hold did not move. At TT and FF the worst setup endpoint is an
input port, whose budget shrank with the period, so those scenes lost about
34 ps.

.. table:: Worst slack before and after (ps)

   ================= ============== ============== ========
   Scene and check   Release 1.2,   Grade's        Change
                     run E2         constraints
   ================= ============== ============== ========
   func_ss setup     +40.1          -26.6          -66.7
   func_ss hold      +36.4          +36.4          0
   func_tt setup     +206.1         +172.2         -33.9
   func_tt hold      +23.7          +23.7          0
   func_ff setup     +279.7         +246.1         -33.6
   func_ff hold      +8.8           +8.8           0
   ================= ============== ============== ========

Every failing endpoint lies in the core_clk group. The worst path of each
group at SS is listed below.

.. table:: Setup at SS by path group

   ==================== ======= ========== ==========================================================
   Path group           Failing Worst (ps) Worst path
   ==================== ======= ========== ==========================================================
   core_clk             57      -26.6      ``gen_regfile[0]`` ``rdata_out[33]`` to ``wdata_in[52]``
   core_clk to ctrl_clk 0       +82.3      ``u_rx_parser.event_malformed`` to
                                           ``u_control_regs.counter_q[1][31]``
   ctrl_clk             0       +1,251.1   ``u_clock_control.ctrl_reset_q`` to
                                           ``u_control_regs.stage_expcmdsn_q[11]``
   ctrl_clk to core_clk 0       +3.2       ``u_clock_control.ctrl_toggle_q`` to
                                           ``u_seq_window.flag_closing_q``
   Input to register    0       +39.1      ``cq_tready`` to the enable of ``clockgate$_622``
   Register to output   0       +105.8     ``u_task_manager.cs_tready_q`` to ``cs_tready``
   Reset                0       +875.7     ``core_rst_n`` to ``_047931_/A``
   ==================== ======= ========== ==========================================================

The 57 endpoints fall into six kinds of path, read from their start and
end points in ``ss.tsv``.

.. table:: Failing endpoints at SS by kind of path

   ======================================================== ======== ========== ======== ==================
   Path                                                     Failing  Worst (ps) TNS (ps) Unit of endpoint
   ======================================================== ======== ========== ======== ==================
   Session update, register file read data to write data    28       -26.6      -391.6   seq_window
   Register file read data to ``bypass_word_q``             3        -18.4      -45.9    seq_window
   Slot state to the allocator's ``group_first_q``          5        -23.1      -65.7    task_manager
   ``notice_pending_q`` to the notice finder                2        -20.0      -35.0    command_queue
   ``tc_stage`` and ``cs_stage`` to the response builder's  16       -10.6      -70.0    response_builder
   FIFO
   ``tc_stage`` to ``notice_pending_q``                     3        -5.7       -8.5     command_queue
   All                                                      57       -26.6      -616.6
   ======================================================== ======== ========== ======== ==================

Of the 28 session update endpoints, 22 are on register file 0 and 6 on
register file 1. The FIFO's worst paths start at ``tc_stage`` (3 endpoints,
-10.6 ps) and ``cs_stage`` (13 endpoints, -7.9 ps). By unit the count is as
follows.

.. table:: Failing endpoints at SS by unit

   ================== ========
   Unit               Failing
   ================== ========
   seq_window         31
   response_builder   16
   task_manager       5
   command_queue      5
   ================== ========

3 Worst Path
============

The worst path runs from register file 0's read data back to its own write
data. Lines from ``ss.rpt`` follow. The clock paths are cut above
``clkbuf_5_0__f_core_clk`` (290.3 ps late on the launch side), and the rest
of the carry chain (12 AND gates, two inverters and a NAND gate) is left
out::

    Fanout    Cap   Slew  Delay   Time   Description
         1    2.1   10.2   29.7  320.0 ^ clkbuf_leaf_13_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    8.8   70.8   49.0  369.0 ^ u_seq_window.u_table.u_read_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
         1   25.5   36.2   57.5  426.5 ^ clkbuf_leaf_1__011005_/Y (BUFx16f_ASAP7_75t_R)
                    27.9    3.4  429.9 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/rclk (fakeregfile_64x64)
         2    3.2    8.2  239.8  669.7 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/rdata_out[33] (fakeregfile_64x64)
         7    4.7   35.2   39.5  709.2 ^ _048197_/Y (AO32x2_ASAP7_75t_SL)
         4    2.7   20.5   27.6  736.7 ^ _048402_/Y (AND2x2_ASAP7_75t_SL)
         2    1.1   19.0   26.2  763.0 ^ _048414_/Y (AND3x1_ASAP7_75t_SL)
    ...
         2    1.7   27.9   40.8 1129.4 v _048489_/Y (XNOR2x1_ASAP7_75t_R)
         2    4.4   42.8   86.0 1215.4 v _048490_/Y (AO332x2_ASAP7_75t_R)
         1    5.3   99.7  133.8 1349.3 v hold8593/Y (HB3xp67_ASAP7_75t_R)
                    74.8    0.5 1349.7 v u_seq_window.u_table.gen_regfile[0].u_regfile/wdata_in[52] (fakeregfile_64x64)
    ...
         2    7.1   15.2   26.2 1250.2 ^ clkbuf_5_0__f_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2   10.3   19.1   29.4 1279.6 ^ clkbuf_leaf_14_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    7.4   35.3   40.8 1320.3 ^ u_seq_window.u_table.u_write_gate.u_cell/GCLK (ICGx4_ASAP7_75t_R)
         1   25.5   35.1   41.6 1362.0 ^ clkbuf_leaf_1__011003_/Y (BUFx16f_ASAP7_75t_R)
                    27.1    3.1 1365.1 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/wclk (fakeregfile_64x64)
                          -32.0 1333.1   clock uncertainty
                           40.1 1373.2   clock reconvergence pessimism
                          -50.0 1323.2   library setup time
                                1323.2   data required time
                                 -26.6   slack (VIOLATED)

The read clock is timed late and the write clock early. The two share the
tree down to ``clkbuf_5_0__f_core_clk`` (290.3 ps late, 250.2 ps early),
and below it each passes a leaf buffer, its own gate in ``u_table`` and
that gate's leaf buffer. The clock report of the project's own checks on
the same layout (``build/eco2/pnr/reports/6_final_clock.rpt``), which gives
the mean of early and late arrival, puts the read clock at 399.2 ps and the write clock
at 394.6 ps. The 64.8 ps between the two arrivals of the path report
therefore hold 4.6 ps of offset, 40.1 ps of derate on the common part,
which the timer gives back as clock reconvergence pessimism, and 20.1 ps of
derate on the two separate branches. The incrementer's carry is a ripple
chain of 14 AND gates, 327.3 ps of the 546.2 ps of logic and wire, which
synthesis at 1,066.7 ps had no need to shorten.

4 What It Means for the Budgets
===============================

The session update is the larger part of the work, 31 of the 57 endpoints
and 437.5 ps of the TNS. On its worst path the hold delay cell alone takes
133.8 ps, five times the shortfall, so moving the hold delay off the shared
segment (FERRET-ISER Specification, section 14.3) would leave this path
about 107 ps in hand with the same logic. The clock offset is another
matter. By mean arrivals the write clock leads by only 4.6 ps, inside the
specification's limit of 10 ps, so the limit asks for no delay buffer on a
tree like this one. The 20.1 ps of derate on the separate branches
remains whatever the offset. The 65 ps given for the offset in record L6
is the path report's figure, derates included.

The three bypass endpoints have no hold cell and no write clock on their
path, so only faster logic closes them. The incrementer's ripple chain is
the first place to look at the grade's period.

The other 26 endpoints are 5.7 to 23.1 ps short, in the task manager's
allocator, the command queue's notice logic and the response builder's
FIFO. At release 1.2's period they had 43.6 to 61.0 ps, and they are left
to synthesis at the grade's period, placement and threshold-voltage swaps.
Behind them, 145 more endpoints at SS have 0 to 20 ps of slack (100 in the
response builder, 27 in seq_window), and the phase path from
``ctrl_toggle_q`` to ``flag_closing_q`` has 3.2 ps.

Hold at FF reads +8.8 ps in both modes, as in release 1.2, which leaves
2.8 ps above the 6 ps kept for flat timing at the chip. The root gates'
enables have at least 401.6 ps at SS (the task manager's gate), well above
the estimate of about 314 ps in section 14.2.

Synthesis at 1.0 ns and the layout's repair later closed every endpoint on
the grade's first layout, with the RTL unchanged and the incrementer still a
ripple chain (record A1). That layout's tree parted the two register file
clocks higher up than release 1.2's, a loss that the mean offset does not
show (records A1 and A2).

5 Not Checked
=============

* The run used the flow's extraction, not sign-off's parasitics. At
  937.5 MHz the two gave a worst setup slack at SS of +40.1 ps (run E2) and
  +47.5 ps (run S15).
* No sign-off check ran on this layout under the grade's constraints: port
  budgets, port-register skew, slew, capacitance, fanout, power and IR
  were not looked at.
* Each endpoint is counted once, by its worst path. The kinds of path
  come from start and end points, and only the three worst paths of each
  group are in the report in full.
* The offset of 4.6 ps comes from release 1.2's clock report of the own
  checks, not from this run, and the split of the 64.8 ps rests on it.
