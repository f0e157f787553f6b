.. ===========================================================================
.. A7.rst -- cell area back in the band, A5 to A7
.. ===========================================================================

==============================================
 A7: Cell Area Back in the Band, A5 to A7
==============================================

1 Cause
=======

Layout A4 passed timing and the clock slew check, but its 8,470.6 um2 of
cells lay 4.0 um2 over the utilization band of 8,347.8 to 8,466.6 um2
(record A4). Timing had room to pay for it, with +50.2 ps of setup at SS.
Hold at FF had little, with +9.2 ps against the 6 ps that the grade keeps
for flat timing at the chip.

2 Trials
========

Three trials were rejected. A5 (04:01 to 04:14 UTC, ``build/grade_try``)
sized down cells with slack by the repair's power recovery
(``repair_timing -recover_power 100``):

* (a) At the tree step, after its repair, with a setup margin of 10 ps. It
  took the cells from 8,345.1 to 8,329.3 um2 there, but the routing stage's
  repair then grew them to 8,514.4 um2 (54.36%). Setup at SS read +46.8 ps
  and hold at SS +16.0 ps. The hook that it used after the tree step's
  repair was not kept.
* (b) At the routing stage, after its repair, with a setup margin of 40 ps
  and then 10 ps, each followed by a second hold repair. The hold repair
  padded 1,655 endpoints that had met hold narrowly, and the cells grew from
  8,458.7 to 8,548.5 and 8,539.4 um2. The first of the two runs was stopped
  in its finish stage.

A6 (04:12 to 04:16 UTC, ``build/grade_try2``) was A4 with a hold margin of
7 ps and no recovery. The cells fell to 8,457.4 um2 (54.17%) and the clock
slew check passed at 55.5 ps, but hold at FF read +7.1 ps with the flow's
extraction. Sign-off read A2's hold 1.3 ps below the flow (+9.3 against
+10.6 ps), so A6 would keep about 5.8 ps at sign-off, under the 6 ps.

3 Change
========

A7 (04:15 to 04:18 UTC, ``build/grade_try``) is A4 with
``flow/area_recovery.tcl`` at the routing stage, after its repair and ahead
of detailed routing. It runs the power recovery once with a setup margin of
10 ps and no second hold repair, and sizes down, and sets back to RVT, the
cells whose paths keep slack. The routing stage logs::

    Area recovery: standard cells 8458.7 um2 before, 8442.9 um2 after

After routing, setup at SS read +30.9 ps and hold at FF +8.5 ps. The ECO
stage met its setup goal of 40 ps with 14 swaps to a faster threshold
voltage, 13 of them LVT to SLVT (``5_2_eco.rpt``)::

    Misses: setup 30.9 ps, hold 8.5 ps, 0 slew, 0 capacitance and 0 fanout misses, against setup 40 ps and hold 8 ps
    Cells added 0, resized or swapped 14
    func_ss  setup WNS     40.4  TNS        0.0  hold WNS     29.3  TNS        0.0
    func_ff  setup WNS    253.4  TNS        0.0  hold WNS      8.5  TNS        0.0

Layout A7 has 8,454.7 um2 of cells, 54.16%, 11.9 um2 under the top of
the band. The clock slew check passed with its worst pin at 56.8 ps at TT
(``clkbuf_split_0/A``). Of the 59,805 standard and tie cells, 54,953 are
RVT, 3,747 LVT and 1,105 SLVT (1.8%). The table below gives the layouts of
the area work.

.. table:: Layouts A4 to A7 (flow's extraction)

   ======================================== ========== ========== ========== ==========
   Figure                                   A4         A5 (a)     A6         A7
   ======================================== ========== ========== ========== ==========
   Hold margin, routing and ECO (ps)        8          8          7          8
   Area recovery                            None       Tree step  None       Routing
   Setup slack at SS after routing (ps)     +50.2      \-         +37.7      +30.9
   Hold slack at FF, final (ps)             +9.2       \-         +7.1       +8.5
   Cell area (um2)                          8,470.6    8,514.4    8,457.4    8,454.7
   Utilization                              54.21%     54.36%     54.17%     54.16%
   Worst tree pin, TT (ps)                  55.4       \-         55.5       56.8
   ======================================== ========== ========== ========== ==========

4 Rebuild
=========

``make grade`` then rebuilt A7 in ``build/grade`` from floorplan to finish
(04:21 to 04:26 UTC), and the grade's flow was committed as ``c305c56``.
The rebuild's ``6_final.def`` is byte for byte that of the trial. The two GDS files
differ in 976 bytes, all in the time stamps of the library and structure
records. This rebuild was the grade's final layout until A8 replaced it
(section 6).

5 Not Checked
=============

* No sign-off figure of A7 is on record (section 6). The grade's record
  run (S21), its sign-off in the release clone (S23), the release run (S27)
  and the project's own checks on the grade (O7, O9) are of A8.
* Hold at FF at sign-off was estimated at about 7.2 ps from A2's offset of
  1.3 ps, and the stopped record run read hold at +8.0 ps. Leakage was measured on
  A2 only (run S20).
* The rebuild started at 04:21:46, before the grade's commits (``33561d7``
  at 04:21:56, ``c305c56`` at 04:52:52), so it read the working tree, which
  was not compared with commit ``c305c56`` afterwards.
* No timing figures of A5 (b) and no clock slew figures of A5 are on
  record.

6 Replaced by A8
================

The grade's record run was started on A7 at 04:52 UTC
(``make grade-record``), with the sign-off checks bench, size, placement,
routing, power, slack, constrained and exceptions under ``--record``. At
05:12 it was stopped at its end and its rows were taken out of
``runs/signoff.csv``, because the project's clock detour check, written
after A7, failed the layout. ``clkbuf_leaf_2_core_clk``, fed from the twin
``clkbuf_split_0``, reaches its load ``clkbuf_3_5_0_core_clk/A`` 56.0 um out
of the way, against the limit of 45 um. Layout A8 replaced A7 (record A8).
The run's figures below were read from its output before the rows were
taken out, and are not recorded.

.. table:: Stopped record run on A7 (not recorded)

   ======================================== ==============
   Figure                                   A7
   ======================================== ==============
   Setup slack (ps)                         +45.7
   Hold slack (ps)                          +8.0
   Full-load power (mW)                     17.263
   Cell area (um2)                          8,454.72
   Wire length (um)                         523,868
   Synthesized cells                        48,237
   Timed endpoints                          46,054
   ======================================== ==============
