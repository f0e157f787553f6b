.. ===========================================================================
.. C2.rst -- compact derivative's tree step and first layout
.. ===========================================================================

===============================================================
 C2: Tree Step and First Layout of the Compact Derivative
===============================================================

1 Tree Step Trials
==================

The derivative's clock tree must meet the skew allowance of 45 ps at SS and
28 ps at FF at the core_clk flops, the slew bar of 60 ps at every tree pin
at TT and the detour limit of 45 um from its first run, with no twin buffer
left early and no leaf buffer away from its parent (FERRET-ISER
Specification, section 16.5). Five trials of the tree step, runs C-A to C-E,
were run on the trial floorplan of record C1, each in a folder of its own
(``build/compact/trial_a`` to ``trial_e``). Their floorplan and placement
DEFs are byte for byte the same, so only the step after the tree builder
differs. Times are UTC on 2026-12-26, read from the files' modification
times to the minute.

.. table:: Tree step trials (skew from the tree step's clock report, estimate)

   ===== =========== ============================== =========== ==============================
   Trial Time        Step after the tree builder    Skew SS/FF  Result
                                                    (ps)
   ===== =========== ============================== =========== ==============================
   A     19:34-19:37 Register file clocks, then     42.9 / 33.7 4 twins, 2 gates one size up;
                     clock twins (the 1 GHz                     FF over 28 ps
                     grade's step)
   B     19:37-19:40 As A, then the router's own    42.9 / 33.7 No gain; not used
                     tree repair, four rounds
   C     19:39-19:45 Register file clocks           30.2 / 23.7 Routed; root net 63.4 ps at
                                                                TT, over 60 ps
   D     19:39-19:42 None (release 1.0's step)      30.2 / 23.7 Write clock 7.6 ps ahead of
                                                                read; not routed
   E     19:47-19:52 Clock port buffers, then       30.2 / 23.7 Routed; chosen (layout C2)
                     register file clocks
   ===== =========== ============================== =========== ==============================

2 Twins Left Out
================

Trial A ran the 1 GHz grade's step (records A4 and A8). The twin step moved
one load out of its buffer's way and the loads of three nets over its slew
aim to four twins, and sized two clock gates up::

    Clock twins: clknet_leaf_1__011056_, 1 of 3 loads out of the way moved to clkbuf_twin_0 beside clkbuf_0__011056_
    Clock twins: u_clock_control.gen_segmenter_gate\[2\].u_gate.u_cell from ICGx1_ASAP7_75t_R to ICGx2_ASAP7_75t_R
    Clock twins: clknet_1_1_0__011018_ over the slew aim, 2 of 4 loads moved to clkbuf_twin_1 beside clkbuf_1_1_0__011018_
    Clock twins: clknet_0__011006_ over the slew aim, 5 of 9 loads moved to clkbuf_twin_2 beside clkbuf_0__011006_
    Clock twins: u_clock_control.u_gate_rx_stage.u_cell from ICGx4_ASAP7_75t_R to ICGx5_ASAP7_75t_R
    Clock twins: 4 twins, 3 nets still over 55.0 ps at TT (estimate)

The larger gate drives segmenter 2's branch faster. Its 445 flops arrived at
a mean of 376.4 ps at SS against 392.7 ps for all flops, and the earliest of
them, at 366.0 ps, set the low end of the spread. Without the step (trial C)
the same branch reads a mean of 389.8 ps, and the response builder's branch,
also early in trial A, 392.1 ps against 383.6 ps. The spread rose from 30.2
to 42.9 ps at SS and from 23.7 to 33.7 ps at FF, over the FF allowance
already at the estimate. This is the fault of release 1.3, where the twins
left their branches early (record E3). The twins were therefore left out of
the derivative's step. Without them the worst load lies 42.2 um out of its
buffer's way, within the detour limit, and the slew bar is then broken at
the root net, as trial C showed.

Trial B added the router's own tree repair to trial A's step, four rounds
aimed at skew alone. The rounds changed 21, 6, 1 and 1 clock cells and
connections, and the repair's own skew measure, taken over early and late
arrivals with the derates in, read 77.1 ps for core_clk before and after.
The clock report's flop skew stayed at 42.9 ps at SS and 33.7 ps at FF. The
repair was not used. Its log lines are kept with the tools (the tools
README, section 5).

3 Root Net Slew
===============

Trial C, with the register file step alone, routed with no overflow and met
timing (section 4). The project's clock checks on its final layout passed
the skew allowance (36.8 ps at SS, 24.6 ps at FF) and the detour limit (42.2
um), but the clock slew check failed, its worst pin at 63.4 ps at TT at
``clkbuf_0_core_clk/A``. The tree builder places a clock's first buffer at
the middle of its loads. In the compact outline core_clk's first buffer lies
about 100 um from the clock pin, and the port's own driver fed that whole
wire. Trial D, with release 1.0's step, showed that the register file step
costs nothing in skew (30.2 ps and 23.7 ps in both) and removes a write
clock lead of 7.6 ps at the register files (write 400.0 ps against read
407.6 ps at SS).

``flow/clock_root.tcl`` was added to the tree step for trial E. Once the
tree is built, and before the clocks are related, it measures for each
clock the distance from the pin to the farthest load of the port's net.
Where that is over 50 um, a tree buffer is inserted at the pin's x, two rows
inside the core's north edge, and drives the long wire in the port's place.
The buffer delays every register of its clock alike, and the clocks are
related after it. The tree step of trial E logs::

    Clock core_clk: buffer beside its pin, whose farthest load lay 100.0 um away
    Clock ctrl_clk: buffer beside its pin, whose farthest load lay 63.0 um away
    Clock ctrl_clk: 3 root buffers, mean latency 410.0 against 418.0 for core_clk
    Register file clocks: u_seq_window.u_table.u_write_gate.u_cell moved from clknet_leaf_12_core_clk to clknet_leaf_13_core_clk
    Register file clocks on clknet_leaf_1__011003_: read 436.5 ps, write 434.6 ps at SS
    Register file clocks on clknet_leaf_0__011003_: read 436.9 ps, write 435.1 ps at SS
    Register file clocks: 128 write data nets held

The skew at the estimate is unchanged at 30.2 ps and 23.7 ps. The chosen
tree has no twin, so none can be left early.

4 Layout
========

Trial E ran from floorplan to finish. ``make compact`` then built the
derivative's first layout, run C2, in ``build/compact/pnr`` from 19:53 to
19:58 UTC, in the trial outline of 178.416 x 148.770 um with the port
buffers free to move. Its ``6_final.def`` is byte for byte that of trial E,
compared for this record. The unit placement is that of record C1's first
trial, since the placement is the same. Later layouts were built over it in
the same folder (record C3), and ``runs/layout_compact.png`` now shows
layout C5. Layout C2's own picture was not kept.

The routing stage's global route left 30 gcell edges over their adjusted
capacity by 31 tracks, and 29 by 30 tracks after the repair, all with free
tracks. The repair added 1,473 hold buffers for the 44 endpoints that first
missed hold. The router left no violation and no antenna violation. The
routing stage's summary and the ECO stage's report (``5_2_eco.rpt``) read::

    Router violations: 0
    Antenna violations: 0
    Extracted parasitics
      func_ss  setup WNS     24.4  TNS        0.0  hold WNS     31.2  TNS        0.0
      func_ff  setup WNS    283.0  TNS        0.0  hold WNS     11.5  TNS        0.0
    Misses: setup 24.4 ps, hold 11.5 ps, 0 slew, 0 capacitance and 0 fanout misses, against setup 40 ps and hold 10 ps
    Cells added 0, resized or swapped 7
    After the ECO, extracted
      func_ss  setup WNS     40.1  TNS        0.0  hold WNS     31.2  TNS        0.0

The worst path after routing runs from ``u_seq_window.bypass_hit_q`` to the
write data of ``gen_regfile[0]``. The ECO stage swapped seven cells to a
faster threshold voltage. The final layout has 59,540 standard and tie
cells (RVT 57,225, LVT 1,664, SLVT 651, 1.1% SLVT) in 8,463.6 um2 at 63.92%
utilization. The table compares trial C with layout
C2. Trial C's tree pin slew, skew, detour and write clock lead come from the
project's clock checks on its final layout, layout C2's from run O15, and
the other figures of both from the flow.

.. table:: Trial C against layout C2 (trial E)

   ============================================= ====================== ======================
   Figure                                        Trial C                Layout C2
   ============================================= ====================== ======================
   Driver of the core_clk root buffer's net      Clock port, 100 um     Port buffer beside the
                                                 away                   pin
   ctrl_clk against core_clk at the tree step,   407.6 against 417.0    410.0 against 418.0
   mean at SS (ps)
   Flop skew at the tree step, SS and FF (ps)    30.2, 23.7             30.2, 23.7
   Flop skew routed, SS and FF (ps)              36.8, 24.6             36.4, 25.7
   Worst tree pin at TT (ps)                     63.4                   55.6
   Worst detour (um)                             42.2                   42.2
   Write clock lead at the register files (ps)   -1.0                   -1.2
   Gcell edges over adjusted capacity, first     61, 41                 30, 29
   route and after repair
   Hold buffers at routing                       1,417                  1,473
   Setup at SS after routing (ps)                +38.2                  +24.4
   Setup at SS after the ECO stage (ps)          +40.2                  +40.1
   Hold at FF (ps)                               +11.1                  +11.5
   Standard and tie cells                        59,379                 59,540
   SLVT share after routing                      2.0%                   1.1%
   Utilization                                   63.92%                 63.92%
   ============================================= ====================== ======================

Trial C's worst pin is the root buffer's input, ``clkbuf_0_core_clk/A``.
In layout C2 every tree pin meets the bar, the worst by 4.4 ps at
``clkbuf_1_0__f_core_clk/A``. Setup after routing fell by 13.8 ps, and the
ECO stage recovers it (section 7).

5 Sign-off and Own Checks
=========================

Run S40 signed off layout C2 in the working build from 19:58 to 20:22 UTC
with the configuration ``ferret_iser_compact``. Every check passed but
record, since ``runs/signoff.csv`` held no row for the derivative yet::

    SIGNOFF FAIL ferret_iser_compact (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ferret_iser_compact: run once with --record, and commit it
    setup/func/SS pass 0.047177 ns (at least 0), u_seq_window.u_table.gen_regfile[1].u_regfile/rdata_out[33] to u_seq_window.bypass_word_q[105]$_DFFE_PP_/D
    hold/func/FF pass 0.0114 ns (at least 0), u_control_regs.stage_statsn_q[13]$_DFFE_PP_/QN to u_control_regs.stage_statsn_q[12]$_DFFE_PP_/SI
    port_skew/func/SS/core_clk pass 0.018958 ns (at most 0.053333), u_command_queue.notice_taken$_SDFF_PP0_/CLK at 0.3993, mean 0.3803; 0 of 1063 port registers over
    ports pass 0 changes
    pin_order pass 0 changes
    die_area_um2/min pass 26543 (at least 26100)
    die_area_um2/max pass 26543 (at most 26900)

Sign-off reads 16.209 mW, 521,069 um of wire and a static drop of 1.12%
(VDD) and 1.18% (VSS) at full load. DRC ran on 54 of the die's 270 windows
with no marker in a judged rule, and LVS passed 7 of 7 items. Run S41
(``make compact-record``, 20:22 to 20:36 UTC) ran the recorded checks again,
passed all eight, and wrote their 18 figures as the derivative's rows of
``runs/signoff.csv``, committed as ``7075978``. Layout C2 was not signed
off again, since run V9 failed and the layout was replaced.

Run O15 (``make compact-own-checks``, 19:58 to 20:18 UTC) ran every own
check on layout C2, and all pass but the clock mean check, which was
skipped (section 7). The checks' bad cases failed as they must, among them
the utilization check with a target of 54%, the detour check on release
1.1 and the register file check with the read clocks late::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output, 3 cq_, 1 wr_, 6 rs_ beats
    power quarter (6_final.v, TT, 46904 ns, 43972 cycles): 3.040 mW standard cells (clock 1.779, registers 0.810, combinational 0.435, leakage 0.017), 36.7% of full, SRAMs 3.140 mW apart (estimate)
    power idle    (6_final.v, TT, 46934 ns, 44000 cycles): 0.747 mW standard cells (clock 0.554, registers 0.159, combinational 0.017, leakage 0.017), 9.0% of full, SRAMs 1.547 mW apart (estimate)
    SRAMs in the idle window (6_final.v, 46934 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable, limit 95%; 0 gates with a constant enable
    PASS  utilization (6_final.def): 63.92% of a 25148.2 um2 core, target 64% within 0.2 points (cells 8463.6, taps 119.9, macros 7490.6 um2)
    IR drop at 1.25 x full load (6_final.def, TT, 16.19 mW at full load): VDD 1.34%, VSS 1.42%, limit 3%; maps in build/compact/own_checks/ir
    PASS  clock slew: 23832 tree pins at or below 60.0 ps at TT
    PASS  clock detour: 599 tree buffers, worst load 42.2 um out of the way, limit 45 um
    PASS  clock skew: core_clk flops 36.4 ps at SS (allowance 45.0), 25.7 ps at FF (allowance 28.0)
    PASS  register file clocks: 2 register files, worst write clock lead -1.2 ps at SS (u_seq_window.u_table.gen_regfile[0].u_regfile), limit 10.0 ps

The full load draws 8.283 mW in the standard cells (clock 4.037 mW). The
clock report gives core_clk's flops a mean of 381.4 ps at SS and 212.0 ps at
FF, and ctrl_clk's 398.0 ps and 218.6 ps with a spread of 8.8 ps and
6.7 ps. With six bumps a rail in place of eight, the drop rose from
release 1.2's 1.07% to 1.42%, by about the third that the specification
estimated.

Run V9 (``make compact-views``, 20:22 to 20:38 UTC) wrote the derivative's
hand-off views in ``build/compact/pnr/views`` and failed. The abstract check
failed on its changed layer, dropped pin, other edge and swapped order
cases, passed release 1.2's abstract scaled to the new outline, and then
passed the derivative's LEF against release 1.2's::

    size     193.590 BY 161.190               178.416 BY 148.770               differs
    pins     1488                             1488                             pass
    PASS
    The abstract holds the reference's 1488 pins with the same direction, use and layers, on the same edges and in the same order along each edge: west 954, east 388, north 144, south 0, on no edge 2 (VDD VSS).

The hand-off SDC, read back alone, gave S40's worst slack in every mode and
corner to within 0.001 ps, and the port lists passed. The abstract's
obstruction check passed after failing on its two bad cases (an open grid
and covered straps). The shift-mode Liberty views, timed in a wrapper
against the netlist, failed on hold at one port. The check allows a view
to be up to 15 ps pessimistic and never optimistic::

    corner  check   ports worst port                netlist       view     diff  result
    SS      hold     1181 rx_tdata[232]             103.608    112.695    9.087  FAIL
    FF      hold     1181 rx_tdata[232]              45.261     51.168    5.907  FAIL

The view gives ``rx_tdata[232]`` 9.1 ps more hold slack at SS and 5.9 ps
more at FF than the netlist. Release 1.2's shift-mode views pass the same
check, their worst hold port 11.4 ps pessimistic. Layout C2's shift-mode
Liberty views are therefore not fit for hand-off.

6 What Followed
===============

The cause of V9's failure was traced after the run. The placement had left
``rx_tdata[232]`` driving a wire of 116 um to its only load. Each port's
buffer is now held at its pin, the outline was derived again from the
routed area and fixed at 178.74 x 149.04 um, and the tree builder aims at
50 ps of slew. Record C3 gives these changes and layouts C3 to C5, of which
C5 is the release's layout.

7 Not Checked
=============

* Setup after routing fell from +38.2 ps in trial C to +24.4 ps in layout
  C2, and the worst path moved to the session update's write into the
  register file. The cause was not traced. The ECO stage brings it to
  +40.1 ps and sign-off reads +47.2 ps on another path.
* The clock mean check was skipped in run O15, since the derivative is a
  new layout with no reference mean to hold. The mean arrivals above are
  the derivative's own.
* Trial D was not routed, and trial B's repair was judged only by its own
  measure and the tree step's clock report. Every skew at the tree step is
  an estimate.
* Trial C's routed clock figures were read with the project's clock checks,
  whose logs were not kept with the trial.
* Tree pin slews at SS and FF were not judged, since the bar applies at TT.
  The worst pin at SS reads 71.0 ps at ``clkbuf_1_0__f__011018_/A``.
* The SRAM power, the SRAM paths and every IR figure rest on the macros'
  typical-only views and are estimates.
* Layout C2's shift-mode Liberty views fail their check (run V9). The
  cause and the fix are given in record C3. The functional-mode Liberty
  views are written but not compared with the netlist by that check.
* Flat timing of the derivative inside a chip was not run, so the 6 ps of
  hold kept for it is an assumption. Sign-off reads +11.4 ps.
