.. ===========================================================================
.. A4.rst -- clock nets over the slew bar, split with twin buffers
.. ===========================================================================

==============================================
 A4: Clock Nets over the Slew Bar, A3 and A4
==============================================

1 Cause
=======

The project's clock slew check failed on layout A2 at 14 pins, up to
69.8 ps at TT against the bar of 60 ps (record A2). All lie on
``clknet_0__011012_``, below the cs input-stage gate, where one ``BUFx16f``
drives eleven leaf buffers spread over about 97 x 56 um through 184.8 um of
wire. The same pins read 84.8 ps at SS and 65.1 ps at FF. The tree step
gives the tree builder a bound of 60 ps, which this net breaks on
extraction.

2 Trial A3
==========

A3 (03:36 to 03:42 UTC, ``build/grade_try``) lowered the tree builder's
bound from 60 to 50 ps for the grade alone. The worst pin still read
63.0 ps at TT, at ``u_task_manager.gen_slot_group[14].u_gate.u_cell/CLK``,
with 5 pins over the bar. The cells rose to 8,501.5 um2 (54.32%, over the
band), and setup at SS fell to +31.0 ps after routing. A3 was rejected.

3 Change
========

A4 (03:55 to 03:59 UTC, ``build/grade_try``) adds ``flow/clock_split.tcl``
to the tree step, after the register file clocks. It reads the slew at every
tree pin at TT on the global routes. A net whose loads read over 55 ps gets a
twin of its driver, placed beside the driver and fed from the same net, and
the loads on the far half of the wider spread move to the twin. Every load
keeps its number of levels, so the branch's latency stays where the tree
builder balanced it. A clock gate that fed the split buffer now feeds two,
and goes one size up. The aim of 55 ps leaves room for the difference
between the global-route estimate and extraction.

A first version with an aim of 50 ps and no gate upsizing also split
``clknet_1_1__f__011001_`` and ``clknet_0__011014_``. It left 66.8 ps at
``clkbuf_0__011014_/A``, the input of a buffer whose ``ICGx1`` gate then
drove two buffers. Nets that read 50 to 55 ps on the estimate end under the
bar without a split, so the aim went to 55 ps, and the gate upsizing was
added.

A4 also keeps a hold margin of 8 ps to the end of the flow: 13 ps at the
tree step, 8 ps at routing and as the ECO stage's goal. The tree step of
layout A7, which runs the same scripts, logs::

    Clock split: clknet_0_core_clk, 2 of 3 loads moved to clkbuf_split_0 beside clkbuf_0_core_clk
    Clock split: clknet_leaf_0_core_clk, 4 of 8 loads moved to clkbuf_split_1 beside clkbuf_leaf_0_core_clk
    Clock split: clknet_leaf_2_core_clk, 3 of 5 loads moved to clkbuf_split_2 beside clkbuf_leaf_2_core_clk
    Clock split: clknet_0__011012_, 6 of 11 loads moved to clkbuf_split_3 beside clkbuf_0__011012_
    Clock split: u_clock_control.u_gate_cs_stage.u_cell from ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R
    Clock split: 4 nets split, 3 nets still over 55.0 ps at TT (estimate)

The script makes one pass, so three nets stay over the aim on the estimate.
On extraction every pin is under the bar.

4 Results
=========

The clock slew check passed on A4, with its worst pin at 55.4 ps at TT,
``clkbuf_split_0/A``. That pin is the input of the root buffer's twin, on
the net from the clock port. Setup at SS read +50.2 ps and hold at FF
+9.2 ps after routing, and the ECO stage had nothing to fix. The
utilization check failed at 54.21%, with 8,470.6 um2 of cells, 4.0 um2
over the top of the band. The twins and the larger gate add 1.3 um2 at the
tree step (movable cell area 8,056.5 to 8,057.8 um2 in layout A7's
log), so the rest of the 5.0 um2 over A2 came with the repair on the changed
tree and margins. The table below gives the three layouts.

.. table:: Clock slew and area, layouts A2 to A4 (flow's extraction)

   ============================================= ============ ============ ============
   Figure                                        A2           A3           A4
   ============================================= ============ ============ ============
   Worst tree pin, TT (ps)                       69.8         63.0         55.4
   Tree pins over 60 ps at TT                    14           5            0
   Worst tree pin, SS and FF (ps)                84.8, 65.1   \-           78.6, 45.4
   Setup slack at SS after routing (ps)          +44.7        +31.0        +50.2
   Hold slack at FF, final (ps)                  +10.6        \-           +9.2
   Cell area (um2)                               8,465.6      8,501.5      8,470.6
   Utilization                                   54.20%       54.32%       54.21%
   ============================================= ============ ============ ============

Record A7 gives the area fix.

5 Not Checked
=============

* No sign-off check ran on A3 or A4. Later trials reused their build
  folder, so their logs are lost, and their figures were read from the
  checks' output at the time of each run.
* No bar applies at SS and FF, and those slews were not judged.
* The tree was not searched for a leaf buffer placed away from its parent.
  The split acts only on nets whose loads read over the aim. Record A8
  gives the check and the fix.
* Hold at FF on A4 was read only with the flow's extraction.
