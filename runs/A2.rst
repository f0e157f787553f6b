.. ===========================================================================
.. A2.rst -- register file clocks at their cause, sign-off S20
.. ===========================================================================

=====================================================
 A2: Register File Clocks at Their Cause, and S20
=====================================================

1 Cause
=======

Layout A1 met timing but lost two items on the session update (record A1).
The tree hung each register file's read gate and write gate on different
leaf nets, so the two clocks parted below ``clkbuf_leaf_0_core_clk`` and
only 20.5 ps of clock reconvergence pessimism came back. The ECO stage's
hold repair put 70.2 ps of cells between the write-data mux and the write
port, and its 1,651 cells took the layout out of the utilization band.

2 Change
========

Layout A2 (03:30 to 03:34 UTC, ``build/grade``) ran the tree step with a
register file clock script that moves the gates. After the tree is built
and routed globally, it moves each write gate onto the read gate's leaf net
and places it beside the read gate. It then measures
the write clock offset, and would delay the write clock with ``BUFx16f``
buffers if it led the read clock by more than 10 ps. Last, it holds the
nets into the register files' write data pins, so that repair puts the hold
padding on the paths upstream of the write-data mux. The ECO stage's hold
goal went from 10 to 8 ps. The tree step logs::

    Register file clocks: u_seq_window.u_table.u_write_gate.u_cell moved from clknet_leaf_12_core_clk to clknet_leaf_13_core_clk
    Register file clocks on clknet_leaf_1__011003_: read 392.6 ps, write 393.7 ps at SS
    Register file clocks on clknet_leaf_0__011003_: read 392.9 ps, write 394.5 ps at SS
    Register file clocks: 128 write data nets held

The write clock arrives 1.1 and 1.6 ps after the read clock, so the delay
buffer step had nothing to do.

3 Results
=========

After routing, setup at SS read +44.7 ps and hold at FF +10.6 ps, so the ECO
stage had nothing to fix, as it would have had with its old hold goal. The utilization check passed at 54.20%, with
8,465.6 um2 of cells, 1.0 um2 under the top of the band. SLVT cells are
2.3%. The worst setup path is still the session update. Lines from the
layout's timing at SS (``build/grade/a2/ss.rpt``) follow::

    Fanout    Cap   Slew  Delay   Time   Description
         8   38.7   50.7   61.8  151.4 ^ clkbuf_leaf_0_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    4.4   12.3   31.1  283.8 ^ clkbuf_leaf_13_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    8.7   69.6   49.6  333.4 ^ u_seq_window.u_table.u_read_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
                    27.8    3.3  393.7 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/rclk (fakeregfile_64x64)
    ...
         2    6.1   37.9   47.5 1249.1 v _049235_/Y (AO221x2_ASAP7_75t_SL)
                    28.5    0.6 1249.7 v u_seq_window.u_table.gen_regfile[0].u_regfile/wdata_in[28] (fakeregfile_64x64)
    ...
         2    3.0   11.1   26.7 1245.2 ^ clkbuf_leaf_13_core_clk/Y (BUFx16f_ASAP7_75t_R)
         2    7.5   60.7   41.0 1286.2 ^ u_seq_window.u_table.u_write_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
                    26.9    2.4 1337.8 ^ u_seq_window.u_table.gen_regfile[0].u_regfile/wclk (fakeregfile_64x64)
                          -32.0 1305.8   clock uncertainty
                           38.5 1344.4   clock reconvergence pessimism
                          -50.0 1294.4   library setup time
                                  44.7   slack (MET)

Both clocks now share the path to ``clkbuf_leaf_13_core_clk``, and 38.5 ps
come back. No hold cell or buffer stands between the write-data mux and the
write port. The 106 write data pins keep at least +29.3 ps of hold at FF,
on paths from ``bypass_word_q``, so the padding went upstream as intended.
The table below sets A2 against A1.

.. table:: Layouts A1 and A2 (flow's extraction)

   ============================================= ================== ==================
   Figure                                        A1                 A2
   ============================================= ================== ==================
   Setup slack at SS after routing (ps)          +22.4              +44.7
   Hold slack at FF after routing (ps)           +9.6               +10.6
   Cells added by the ECO stage                  1,651              0
   Setup slack at SS, final (ps)                 +40.4              +44.7
   Hold slack at FF, final (ps)                  +15.0              +10.6
   Clock reconvergence pessimism (ps)            20.5               38.5
   Read clock at ``rclk``, late (ps)             391.9              393.7
   Write clock at ``wclk``, early (ps)           339.8              337.8
   Delay between write-data mux and write port   70.2               0
   (ps)
   Cell area (um2)                               8,524.6            8,465.6
   Utilization                                   54.40%             54.20%
   ============================================= ================== ==================

4 Sign-off S20
==============

Run S20 was the grade's first whole sign-off, ``signoff run
signoff/ferret_iser_1ghz.toml -j 8`` on A2, from about 03:36 to 03:55 UTC,
before the grade's inputs were committed in ``a8569fe``. It ended::

    PASS  frozen       4 of 4 items passed, 235 s
    PASS  slack        42 of 42 items passed, 238 s
            note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ferret_iser_1ghz: run once with --record, and commit it
    SIGNOFF FAIL ferret_iser_1ghz (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check that judges the layout passed. The record check fails until a
run with ``--record`` writes the grade's row and the row is committed.
The frozen check held the ports, pins, pin order and outline to release
1.2's final DEF. The table below gives the run's main figures. Power and IR
drop are estimates, since the SRAM and register file views give only what
their Liberty states.

.. table:: Sign-off S20 on layout A2

   ============================================= ==================================
   Figure                                        S20
   ============================================= ==================================
   Setup slack, SS (ps)                          +51.3
   Hold slack, FF, SS and TT (ps)                +9.3, +26.7, +17.8
   Full-load power, TT (mW)                      17.23
   Leakage (mW)                                  1.574 (release 1.2, run S15: 1.570)
   Static IR drop                                0.93%
   Port skew, clock skew (ps)                    20.4, 39.6
   Cell area (um2), synthesized cells            8,465.6, 48,237
   Die area (um2), wire length (mm)              31,204.8, 521.0
   DRC markers in judged rules                   0
   Mutants caught, all and control               90%, 75%
   Commands and work requests per 1,000 cycles   194.5, 1,000
   Response latency (cycles)                     7
   ============================================= ==================================

5 Clock Slew
============

The project's clock slew check on A2 failed at 14 pins, seven in each
mode::

    func_tt   core_clk   11106 pins, worst  69.8 ps at clkbuf_leaf_10__011012_/A, 7 over 60.0 ps
    func_tt   ctrl_clk     777 pins, worst  40.3 ps at clkbuf_2_0__f__010998_/A, 0 over 60.0 ps
    func_ss   core_clk   11106 pins, worst  84.8 ps at clkbuf_leaf_10__011012_/A, not judged
    func_ff   core_clk   11106 pins, worst  65.1 ps at clkbuf_leaf_10__011012_/A, not judged
    FAIL  clock slew: 14 of 23766 tree pins over 60.0 ps at TT

Every failing pin is a leaf buffer's input on ``clknet_0__011012_``, below
the cs input-stage gate ``u_clock_control.u_gate_cs_stage.u_cell``
(``ICGx1``), which clocks 86 registers. One ``BUFx16f`` at (118.2, 63.2) um
drives eleven leaf buffers spread from x = 80 to 177 um and y = 30 to 86 um,
over 184.8 um of wire. Record A4 gives the fix.

6 Not Checked
=============

* The session update's slacks rest on the register file's typical-only
  timing views, and are estimates.
* The project's own checks other than utilization and clock slew did not
  run on A2. The grade's final layout is A8 (record A8).
* A2's scripts ran before they were committed. They were not compared with
  those of commit ``c305c56``, whose tree step logs the same lines. A2 kept
  release 1.0's hold margins (15 ps at the tree step, 10 ps at routing).
