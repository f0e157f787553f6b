.. ===========================================================================
.. B2.rst -- tree buffer and root gates at the clock port
.. ===========================================================================

==================================================
 B2: Tree Buffer and Root Gates at the Clock Port
==================================================

1 Run
=====

Runs B1 to B5 used a test design with the real port list, about 11,000
cells, 2,400 flops, 5 root gates and 7 ``fakeram_256x64`` macros at 51%
utilization. It was built only to settle the tree builder's behaviour and is
not part of the project. The run was made on 2026-12-25 at 03:17 UTC.

The idle limit counts the clock tree, so every unit hangs on its own root
clock gate near the clock root (FERRET-ISER Specification, section 8.1). In
B2 the root gates were moved from their units to the clock port, so that the
long trunks from the port to each unit are gated as well. The register
latency at SS rose from 191 ps to about 270 to 290 ps. The tree was built
with a skew bound of 30 ps and a slew aim of 60 ps, and the buffer list was
varied.

2 Result
========

The table gives register latency and spread in ps, the largest register
clock slew at TT and the number of clock cells.

.. table:: Clock tree by buffer list

   ===================== ======= ========= ========= ========= ======= =====
   Buffers               SS mean SS spread FF spread TT spread TT slew Cells
   ===================== ======= ========= ========= ========= ======= =====
   Tree builder's choice 290.4   10.8      10.2      8.3       34.3    150
   BUFx12f only          270.1   16.5      17.4      17.5      36.4    134
   BUFx8 only            323.9   19.0      12.3      15.1      39.0    171
   BUFx4f to BUFx16f     278.5   11.8      12.6      11.3      42.6    154
   BUFx16f only          282.5   10.8      10.7      9.2       41.7    111
   ===================== ======= ========= ========= ========= ======= =====

Turning off gate cloning changed nothing here.

3 Decision
==========

Every level of the tree uses ``BUFx16f_ASAP7_75t_R``. It gives the spread
of the tree builder's own mix with 111 cells instead of 150, and a single
cell type lets the branches track across corners. Gate cloning stays off, so
each unit keeps one root gate.

``flow/cts.tcl`` places every clock gate on a clock port's own net beside its
port. On the trial netlist these were 19 gates, the 15 unit gates of
``u_clock_control`` and the 4 SRAM wrapper gates on ``core_clk`` (B6). From
run L1 on, the clock pins lie at the middle of the north edge and the root
gates stand in a column from the port into the channel that splits task
bank 0, since a row along the edge would reach onto the bank's macros.

4 Before and After
==================

The latency below is the register clock arrival at SS.

.. table:: Register latency with the root gates

   ================== ================= ====================
   Layout             Root gates        Latency at SS (ps)
   ================== ================= ====================
   Test design        in their units    191
   Test design        at the clock port 270 to 290
   L3, after the tree at the clock port 375 to 416
   S2, sign-off       at the clock port 369.6 mean core_clk,
                                        372.2 mean ctrl_clk
   ================== ================= ====================

Not checked: the root-gate enable budget of the FERRET-ISER Specification,
section 5.4, assumed 400 ps at the enable flop. The enable paths were not
reported on their own, but sign-off's slack check met every path, these
included, by at least +27.1 ps in run S2.
