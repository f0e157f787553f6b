.. ===========================================================================
.. N1.rst -- layouts of releases 2.0 to 2.2 and their tree trials
.. ===========================================================================

=====================================================================
 N1 to N15: One Flow for Three Layouts, and the Tree Builder's Bounds
=====================================================================

1 Starting Point
================

Releases 2.0 to 2.2 are new layouts of the reset-mended RTL: the 937.5 MHz
grade and the 1 GHz grade in release 1.2's outline, and the compact
derivative in release 1.5's. Releases 1.2 and 1.4 had reached their trees
through ECOs (ECO 2 moved two branches off an overloaded net; ECO 3 delayed
the early branches that the 1 GHz grade's twin step had made), and release
1.5's flow had reached its own without one. Release 1.5's flow (each clock
port buffered at its pin, the register files' write clocks on their read
clocks, port buffers held at their pins, no twins, slew aim 50 ps) was
therefore taken for all three, with the routing stage's power recovery of
the 1 GHz grade. The question was whether its tree meets the clock checks
in the larger outline and at 1 GHz, where releases 1.0 and 1.3 had not.

Runs N1 to N7 ran on release 1.1's netlists, before the mended RTL was
ready, in scratch build folders (2026-12-27, 06:51 to 07:42 UTC, all times
below on that day). Runs N8 to N15 ran on the mended netlists. Each was
judged with the project's clock slew, detour and skew checks and the
utilization check on its final layout.

2 Trials
========

The table lists every run, with the tree builder's options beyond
``-max_skew 30 -max_slew 50 -no_gate_clones``. Skew is core_clk's at the
flops, SS and then FF, against 45 and 28 ps for the 937.5 MHz grade and the
derivative and 42 and 26 ps for the 1 GHz grade.

.. table:: Tree trials and layouts

   ===== =========== ====================================== ============= ========== ================ ============
   Run   Layout      Tree options, step                     Worst tree    Worst      Skew SS, FF      Utilization
                                                            pin at TT     detour     (ps)
   ===== =========== ====================================== ============= ========== ================ ============
   N1    937.5 MHz   none                                   55.4 ps       35.9 um    29.5, 20.7       54.00%
   N2    1 GHz       none                                   66.2 ps, fail 35.4 um    26.4, 21.7       54.30%, over
   N3    937.5 MHz   50 um between tree cells               36.9 ps       45.2, fail 31.8, 19.7       54.10%
   N4    1 GHz       50 um, port buffers free               46.7 ps       29.5 um    39.3, 19.1       54.29%, over
   N5    937.5 MHz   clock nets cut at 60 um                59.7 ps       36.2 um    125.5, fail      54.11%
   N6    1 GHz       clock nets cut at 60 um                53.7 ps       22.1 um    155.0, fail      54.49%, over
   N7    1 GHz       half the capacitance limit             52.8 ps       22.1 um    35.8, 21.2       54.00%
   N8    937.5 MHz   half the capacitance limit             64.6 ps, fail 48.8, fail 31.1, 22.8       54.03%
   N9    Compact     half the capacitance limit             63.4 ps, fail 45.2, fail 30.0, 20.1       63.99%
   N10   1 GHz       half the capacitance limit             51.3 ps       37.5 um    36.0, 19.2       54.13%
   N11   Compact     half the limit and 60 um               47.4 ps       45.3, fail 36.1, 21.7       63.95%
   N12   937.5 MHz   half the limit and 60 um               54.4 ps       30.0 um    38.7, 21.5       54.07%
   N14   Compact     half the limit, clusters 50 um         64.9 ps, fail 3 over     36.7, 27.6       63.94%
   N15   Compact     half the limit and 60 um, detour step  48.6 ps       39.4 um    40.1, 22.5       63.93%
   N16   1 GHz       half the limit and 60 um, detour step  65.1 ps, fail 39.8 um    40.4, 27.0 fail  54.35%, over
   ===== =========== ====================================== ============= ========== ================ ============

Run N13, the 937.5 MHz grade with clusters of 50 um, was stopped in its tree
step once N14 had failed.

3 Causes
========

Every slew miss lay at the input of a leaf buffer on a net that the tree
builder had left long. In N2 the root net of the ``cs_`` input stage's gate,
``clknet_0__011012_``, carried 191 um of wire from one ``BUFx16f`` to ten
leaf buffers on both sides of the gate, and the two farthest, 83 um away,
read 66.2 and 66.1 ps. In N8 core_clk's ``clkbuf_leaf_0_core_clk`` drove 11
buffers over 222 um of wire, one of them, ``clkbuf_2_2_0_core_clk``, beside
the buffer's own parent, so the same net failed both the slew check (64.6
ps) and the detour check (48.8 um). In N9 a net of 172 um to 13 loads read
63.4 ps. Over the nets of N1 and N2 with a tree pin above 42 ps, the slew
followed the net's wire and load, from 55 ps at about 185 um and 7 loads to
66 ps at 191 um and 10. The builder aims its slew at the registers' clock
pins only, so these inputs of its own buffers were not bounded.

Both bounds that split such nets did so. Half the capacitance limit
(``-sink_buffer_max_cap_derate 0.5``) split the nets of N2 (N7, 52.8 ps)
and of the mended 1 GHz grade (N10), but not those of the 937.5 MHz grade
and the derivative (N8, N9). A bound of 60 um between cells of the tree
(``-distance_between_buffers 60``) added to it brought them to 54.4 and
47.4 ps (N12, N11). At 1 GHz a bound of 50 um raised the skew at SS from
26.4 to 39.3 ps against 42 ps, and hold repair took 565 more cells, so the
block came out at 54.29%, over the band (N4). The 1 GHz grade therefore
keeps half the capacitance limit alone. Cutting the long clock nets after
the tree (``repair_clock_nets -max_wire_length 60``) left them unbalanced,
with 125 to 155 ps of skew (N5, N6), and bounding the clusters at 50 um
made both checks worse (N14).

The detour misses lay where the builder had put a buffer at the middle of
loads of which one lay beside the buffer's parent: 45.2 um in N3, 48.8 um in
N8 and 45.3 um in N11, the last at ``clkbuf_leaf_1_core_clk`` under
``clkbuf_2_0__f_core_clk``. The tree step now moves such a buffer toward its
parent's driver, one micron at a time and at most 20 um, until no load lies
more than 40 um out of its way (``flow/clock_detour_repair.tcl``). In N15 it
moved that buffer 5.4 um, from 45.4 to 39.9 um at the tree step, and the
routed layout reads 39.4 um. It moved nothing in the other two layouts.

4 Layouts
=========

Releases 2.0 to 2.2 are N12, N10 and N15. N12 was first built in a scratch
folder, and ``make`` then built it again with the detour step in the build
folder, byte for byte. N10 was built before the step existed. With it,
``make grade`` built it again to check that the step moves nothing there.

.. table:: Layouts of releases 2.0 to 2.2 (flow figures)

   ============================== ============== ============== ==============
   Figure                         2.0 (N12)      2.1 (N10)      2.2 (N15)
   ============================== ============== ============== ==============
   Setup WNS at SS after the ECO  +40.3 ps       +40.2 ps       +40.1 ps
   stage, extracted
   Hold WNS at FF                 +12.0 ps       +8.2 ps        +11.8 ps
   Global-route edges over the    108            18             152
   adjusted capacity, all with
   free tracks
   Router violations              0              0              0
   Cell area (utilization check)  8,428.1 um2    8,446.8 um2    8,525.9 um2
   Utilization                    54.07%         54.13%         63.93%
   Worst tree pin at TT           54.4 ps        51.3 ps        48.6 ps
   Worst detour                   30.0 um        37.5 um        39.4 um
   core_clk flop skew, SS and FF  38.7, 21.5 ps  36.0, 19.2 ps  40.1, 22.5 ps
   ============================== ============== ============== ==============

5 Quarter-Load Power at SS
=========================

The project's power script at SS, 0.63 V, 100 C gives release 2.1 a
quarter load of 40.1% of full-load standard-cell power, over the limit of
40%, where releases 2.0 and 2.2 take 38.5% and 39.0% (runs O21 to O23). The
clock network takes 1.688 of the 2.953 mW at quarter load. Its tree
buffers, which run at every cycle up to the root gates, are the difference:
release 2.1's core_clk tree has 72 buffers ahead of any gate, against 37 in
release 2.0 and 48 in release 2.2, and in the idle workload, where only
these run, the tree buffers draw 0.855 mW at TT against 0.532 mW. Standard-cell leakage at SS is 0.200 mW
of the quarter load (6.8%).

Two attempts followed, 09:05 to 09:25. N16 gave the 1 GHz grade the bound
of 60 um between tree cells of the other two layouts: 18 tree pins read up
to 65.1 ps at TT, FF skew was 27.0 ps against 26 ps and the block came out
at 54.35%, so it was not kept. N17 ended the 1 GHz grade's ECO stage with a
leakage recovery that slowed threshold voltages only where setup kept the
ECO's goal of 40 ps, with the same footprints. It changed no cell, the
layout came out byte for byte N10, and the step was dropped. The miss is
listed in ``signoff/pending``.

Nothing else was tried. The figures of N1 to N17 were read from the clock
and utilization checks run by hand on each layout and from the flow's
reports, and the trials' build folders were removed afterwards.
