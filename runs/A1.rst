.. ===========================================================================
.. A1.rst -- first layout of the 1 GHz grade
.. ===========================================================================

======================================
 A1: First Layout of the 1 GHz Grade
======================================

1 Run
=====

A1 is the grade's first layout, made from 03:22 to 03:28 UTC in
``build/grade``, before the grade's flow was committed. Release 1.1's RTL
was synthesized at 1.0 ns and laid out with release 1.0's scripts and the
grade's constraints. The tree step also ran a first form of the register
file clock script, which only measured the write clock offset against its
limit of 10 ps. The layout was then
timed at SS, TT and FF with ``scripts/whatif_timing.tcl`` and the grade's
constraints (``build/grade/a1``).

Synthesis gave 48,249 cells and 14,066.7 um2 with the macros, and an
estimated worst slack of -345.6 ps at ideal clocks before repair. Release
1.1 at its own period gives 47,239 cells and -243.0 ps. Placement reached
52.2% utilization with a worst slack of +26.5 ps on the placement estimate
(release 1.0: -18.0 ps).

The tree step logged the mean arrivals at SS of the two register file
clock nets::

    Register file clocks on clknet_leaf_1__011003_: read 391.0 ps, write 394.9 ps at SS
    Register file clocks on clknet_leaf_0__011003_: read 391.3 ps, write 394.3 ps at SS

The write clock arrived 3 to 4 ps after the read clock, so no delay buffer
was inserted.

2 Results
=========

After routing, setup at SS read +22.4 ps and hold at FF +9.6 ps. The ECO
stage's hold goal was 10 ps, so it ran the full hold repair with
incremental routing (``5_2_eco.rpt``)::

    Misses: setup 22.4 ps, hold 9.6 ps, 0 slew, 0 capacitance and 0 fanout misses, against setup 40 ps and hold 10 ps
    Cells added 1651, resized or swapped 45
    func_ss  setup WNS     40.4  TNS        0.0  hold WNS     42.6  TNS        0.0
    func_ff  setup WNS    258.3  TNS        0.0  hold WNS     15.0  TNS        0.0

Timing then passed at every corner and mode, with no failing endpoint. The
project's utilization check failed at 54.40%, with 8,524.6 um2 of cells
against the band of 8,347.8 to 8,466.6 um2. The routing stage's report gives
a design area of 16,054 um2 (54.07%), so the cells stood at about
8,428 um2 before the ECO stage, inside the band, and the 1,651 cells of its
hold repair took the layout out of it.

3 Session Update
================

The worst setup path at SS is still the session update, from register file
0's read data to its own write data. Lines from ``ss.rpt`` follow, with the
carry chain left out::

    Fanout    Cap   Slew  Delay   Time   Description
         8   38.8   50.6   62.4  151.6 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_R)
         1    2.2   10.3   30.1  282.4 ^ clkbuf_leaf_13_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    8.7   70.0   48.9  331.3 ^ u_seq_window.u_table.u_read_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
                    27.8    3.3  391.9 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/rclk (fakeregfile_64x64)
    ...
         2    1.3   22.3   51.0 1166.8 v _049376_/Y (AO222x2_ASAP7_75t_L)
         1    0.6   15.7   34.8 1201.5 v hold12181/Y (HB1xp67_ASAP7_75t_R)
         1    5.7   30.5   35.4 1236.9 v rebuffer12347/Y (BUFx2_ASAP7_75t_L)
                    22.9    0.9 1237.9 v u_seq_window.u_table.gen_regfile[0].u_regfile/wdata_in[60] (fakeregfile_64x64)
    ...
         8   33.6   44.8   53.1 1131.1 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    7.7   15.7   25.7 1243.4 ^ clkbuf_leaf_12_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    7.7   62.5   43.9 1287.3 ^ u_seq_window.u_table.u_write_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
                    26.9    2.4 1339.8 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/wclk (fakeregfile_64x64)
                          -32.0 1307.8   clock uncertainty
                           20.5 1328.3   clock reconvergence pessimism
                          -50.0 1278.3   library setup time
                                  40.4   slack (MET)

The new tree hung the read gate on ``clknet_leaf_13_core_clk`` and the
write gate on ``clknet_leaf_12_core_clk``. The two clocks therefore part
below ``clkbuf_leaf_0_core_clk``, 151.6 ps from the port, and only the
derate of that short common path comes back, 20.5 ps. In release 1.2 they
shared the tree down to ``clkbuf_5_0__f_core_clk`` and 40.1 ps came back
(run W1). The offset by mean arrivals stayed small, so the loss lies in the
derate of the separate branches, which the offset limit does not see.

The ECO stage's hold repair also put a hold cell and a buffer between the
write-data mux (``AO222x2``) and ``wdata_in[60]``, 70.2 ps on the segment
that the update path shares. The incrementer is still a ripple chain of AND
gates. The table below sets A1 against release 1.2 at the grade's period.

.. table:: Release 1.2 at 1.0 ns and layout A1 (func SS unless named, flow's extraction)

   ============================================= ================== ==================
   Figure                                        Release 1.2 (W1)   A1
   ============================================= ================== ==================
   Setup slack (ps)                              -26.6              +40.4
   Failing setup endpoints                       57                 0
   Read clock at ``rclk``, late (ps)             429.9              391.9
   Write clock at ``wclk``, early (ps)           365.1              339.8
   Clock reconvergence pessimism (ps)            40.1               20.5
   Delay between write-data mux and write port   133.8 (HB3xp67)    70.2 (HB1xp67 and
   (ps)                                                             BUFx2)
   Hold slack, FF (ps)                           +8.8               +15.0
   Cell area (um2)                               8,464.4            8,524.6
   Utilization                                   54.19%             54.40%
   ============================================= ================== ==================

4 What Followed
===============

Layout A2 moves the write gate onto the read gate's leaf net, holds the
write data nets and lowers the ECO stage's hold goal to 8 ps (record A2).

5 Not Checked
=============

* No sign-off check ran on A1. Of the project's own checks only the
  utilization check is on record.
* A1's scripts were not committed. The register file clock script of commit
  ``c305c56`` replaces the first form.
* The worst path was read after the ECO stage. The path before it, at
  +22.4 ps, was not kept.
