.. ===========================================================================
.. A8.rst -- tree buffers away from their parent, the grade's final layout
.. ===========================================================================

=============================================
 A8: Tree Buffers Away from Their Parent
=============================================

1 Check
=======

The grade's tree must hold no leaf buffer placed away from its parent, as
``clkbuf_leaf_1_core_clk`` was in release 1.1 (FERRET-ISER Specification,
sections 13.1 and 14.5). No check looked for one until after layout A7, and
the slew split of record A4 acts only on nets over its slew aim.

``scripts/clock_detour.tcl`` reads the final database. For every load of a
tree buffer it takes the Manhattan distance between cell centres from the
buffer to the load, less that from the buffer's parent (the driver of the
buffer's input net) to the load. A positive figure is the detour of the
load's clock, which runs out to the buffer and back. The check fails a
layout in which any load lies more than 45 um out of the way. The limit is
set between the two releases, which were measured as below.

.. table:: Worst detour by layout

   ============= ============================== =============================== =========== ======
   Layout        Buffer                         Load                            Detour (um) Check
   ============= ============================== =============================== =========== ======
   Release 1.1   ``clkbuf_leaf_1_core_clk``     ``clkbuf_3_2_0_core_clk/A``     52.2        FAIL
   Release 1.2   ``clkbuf_leaf_3__011007_``     ``clockgate$_520/CLK``          42.7        PASS
   A7            ``clkbuf_leaf_2_core_clk``     ``clkbuf_3_5_0_core_clk/A``     56.0        FAIL
   A8            \-                             \-                              38.6        PASS
   ============= ============================== =============================== =========== ======

In release 1.1 eight buffers reach a load over 20 um out of the way. The
worst two loads are the task-bank branches that ECO 2 moved to a buffer
beside the parent (52.2 and 49.5 um, record E2). Release 1.2 keeps every
load within 42.7 um, so a limit of 45 um fails the fault and passes its
fix. ``make own-checks`` first runs the check on release 1.1's tree, which
``make eco1`` builds, and fails if the check passes there.

2 Cause
=======

The check failed layout A7. The slew split had moved
``clkbuf_leaf_2_core_clk`` onto ``clkbuf_split_0``, the twin of the root
buffer beside ``clkbuf_0_core_clk``, and its load
``clkbuf_3_5_0_core_clk/A`` lies 56.0 um nearer that twin than
``clkbuf_leaf_2_core_clk``. This is the fault of release 1.1's
``clkbuf_leaf_1_core_clk``. The next loads, at 44.1, 43.3 and 41.0 um, lie
in the branch of clock net ``_011010_``, under the limit. The record run of
A7 was stopped for this failure (record A7).

3 Change
========

``flow/clock_split.tcl`` now moves tree loads to twin buffers in two
passes. First, a load whose detour, measured as the check measures it,
exceeds 40 um moves to a twin of its buffer placed beside the parent's
driver and fed from the parent's net. The aim keeps 5 um under the check's
limit. The slew split of record A4 then follows as before. Every load keeps
its number of levels. A buffer fed from the clock port has no parent's
driver, and the script now leaves it, so ``clknet_0_core_clk`` is no longer
split. Its twin held the worst pin of A4 and A7 at TT. The tree step of A8
logs::

    Clock twins: clknet_leaf_2_core_clk, 1 of 5 loads out of the way moved to clkbuf_twin_0 beside clkbuf_0_core_clk
    Clock twins: clknet_2_0__f__011010_, 2 of 5 loads out of the way moved to clkbuf_twin_1 beside clkbuf_0__011010_
    Clock twins: core_clk is not driven by a tree buffer and stays
    Clock twins: clknet_0_core_clk is not driven by a tree buffer and stays
    Clock twins: clknet_leaf_0_core_clk over the slew aim, 4 of 8 loads moved to clkbuf_twin_2 beside clkbuf_leaf_0_core_clk
    Clock twins: clknet_leaf_2_core_clk over the slew aim, 2 of 4 loads moved to clkbuf_twin_3 beside clkbuf_leaf_2_core_clk
    Clock twins: u_clock_control.u_gate_cs_stage.u_cell from ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R
    Clock twins: clknet_0__011012_ over the slew aim, 6 of 11 loads moved to clkbuf_twin_4 beside clkbuf_0__011012_
    Clock twins: 5 twins, 4 nets still over 55.0 ps at TT (estimate)

The load moved to ``clkbuf_twin_0`` is ``clkbuf_3_5_0_core_clk/A``, the
load that failed A7. The register file clocks and the other settings of
A7 are unchanged, and the tree step logs the same write clock offsets as
layout A2.

4 Results
=========

A8 was made from 05:16 to 05:22 UTC in ``build/grade_try``. After routing,
setup at SS read +29.2 ps and hold at FF +8.7 ps. The area recovery logs::

    Area recovery: standard cells 8417.7 um2 before, 8408.3 um2 after

The ECO stage met its setup goal of 40 ps with 32 swaps to a faster
threshold voltage, 30 of them LVT to SLVT and 2 RVT to LVT
(``5_2_eco.rpt``)::

    Misses: setup 29.2 ps, hold 8.7 ps, 0 slew, 0 capacitance and 0 fanout misses, against setup 40 ps and hold 8 ps
    Cells added 0, resized or swapped 32
    func_ss  setup WNS     40.0  TNS        0.0  hold WNS     31.0  TNS        0.0
    func_ff  setup WNS    245.3  TNS        0.0  hold WNS      8.7  TNS        0.0

The utilization check passed at 54.04%, with 8,420.2 um2 of cells, 46.4 um2
under the top of the band and 13.0 um2 over its middle. The clock slew check
passed with its worst pin at 56.1 ps at TT (``clkbuf_3_4_0_core_clk/A``).
At SS the worst pin reads 70.1 ps (``clkbuf_leaf_0__011003_/A``) and at FF
54.1 ps. The clock detour check passed with its worst load 38.6 um out of
the way. Of the 59,354 standard and tie cells, 54,902 are RVT, 3,395 LVT and
1,057 SLVT (1.8%). The table below compares A7 and A8. A7's slews at SS and
FF come from the project's clock slew check on A7, its detour from the
clock detour check, and the other figures of both from the flow.

.. table:: Layouts A7 and A8 (flow's extraction)

   ============================================= ============ ============
   Figure                                        A7           A8
   ============================================= ============ ============
   Utilization                                   54.16%       54.04%
   Cell area (um2)                               8,454.7      8,420.2
   Standard and tie cells                        59,805       59,354
   Twin buffers                                  4            5
   Worst tree pin, TT (ps)                       56.8         56.1
   Worst tree pin, SS (ps)                       80.6         70.1
   Worst tree pin, FF (ps)                       46.0         54.1
   Worst detour (um)                             56.0         38.6
   Setup slack at SS after routing (ps)          +30.9        +29.2
   Hold slack at FF after routing (ps)           +8.5         +8.7
   Cells swapped by the ECO stage                14           32
   Setup slack at SS, final (ps)                 +40.4        +40.0
   SLVT share                                    1.8%         1.8%
   ============================================= ============ ============

A8 has 34.5 um2 less cell area than A7. The cells stood at 8,417.7 um2
ahead of the area recovery, against 8,458.7 um2 in A7, so most of the
difference came before it, at the tree step or in the routing stage's
repair. It was not traced further. The worst pins of A7 at TT, SS and FF
were all on the root buffer's twin. In A8 the worst pin at FF is
``clkbuf_3_4_0_core_clk/A``, 8.1 ps above A7's, and under the bar of 60 ps
that applies at TT.

5 Rebuild and Sign-off
======================

``make grade`` then rebuilt A8 in ``build/grade`` from the tree step to
finish (05:25 to 05:31 UTC). Its ``6_final.def`` is byte for byte that of
the trial, compared after both runs. The tree step and the check were
committed as ``8aaf6b3``. This rebuild is the grade's final layout.

A8's sign-off figures are those of the grade's record run (S21), its
sign-off in the release clone (S23, SIGNOFF PASS, 31 passed) and the
release run (S27): setup +49.4 ps at SS, hold +8.9 ps at FF, core_clk
port-register skew 44.7 ps at SS in functional mode against 50 ps, 17.24 mW at full load. The project's own checks
(O7 on the working build, O9 in the clone) pass, but its clock report gives
74.5 ps of skew at the core_clk flops at SS and 43.0 ps at FF, over the
specification's allowance of 42 ps and 26 ps. The twins made the branches
below them up to 40 ps early (70.4 ps at the tree step, where layout A2
read 32.3 ps). The item is listed in ``signoff/pending``.

6 Trials on the Skew
====================

Three trials were run on A8's tree step in a folder of their own after the
release clone had started, to bring the branches back to where the tree
builder had balanced them. None was released, and their script is not in
the repository.

.. table:: Skew trials, core_clk flops at SS (ps)

   ====== ====================================================== ========== ==========
   Trial  Change to A8's tree step                               Tree step  Final
   ====== ====================================================== ========== ==========
   A8     As released                                            70.4       74.5
   A9     Slew aim 62 ps, and a new buffer at the centre of the  98.6       \-
          far half (one level more) in place of a twin
   A10    Slew aim 62 ps, twins as A8, and a gated branch more   70.3       \-
          than 15 ps early gets delay buffers at its gate
   A11    Slew aim 62 ps, twins as A8, and the registers below   65.8       70.6
          each twin and its buffer brought back within 12 ps of
          their arrival before the change (up to 4 buffers)
   ====== ====================================================== ========== ==========

A11 brought every twin's registers within -9.7 to +3.9 ps of their earlier
arrival (16 registers below the twin beside ``clkbuf_0_core_clk`` had come
74.1 ps early and took three buffers), yet the spread stayed, because the
gated branches also differ as the tree builder and repair leave them (the
``tc_stage`` branch ends 36 ps after the register mean at the tree step).
The skew therefore needs the gated branches balanced as a whole, which was
not done. The item stays in ``signoff/pending``.

7 Not Checked
=============

* Hold at FF on A8 was first read only with the flow's extraction; run S23
  gives +8.9 ps at sign-off.
* Four nets stay over the slew aim of 55 ps on the estimate, since the
  split makes one pass. On extraction every pin is under the bar at TT. No
  bar applies at SS and FF, and those slews were not judged.
* Read from the script, the tree step moves loads only from a ``BUFx16f``
  and leaves a buffer all of whose loads lie out of the way. The check
  covers every tree buffer that has a parent, so such a buffer would fail
  the check rather than be moved. The detour is measured between cell
  centres, not along the routed wire.
