.. ===========================================================================
.. E3.rst -- clock ECO 3 on release 1.3's routed database
.. ===========================================================================

==============================================
 E3: Early Clock Branches Delayed, ECO 3
==============================================

1 Diagnosis
===========

Release 1.3 reads 74.5 ps of skew at the core_clk flops at SS and 43.0 ps
at FF in its clock report (run O9), against the allowance of 42 ps and
26 ps (FERRET-ISER Specification, section 14.5). The first stage of
``make eco3`` reads release 1.3's final database with its own extraction at
SS and FF, one scene for each corner and mode, and writes the diagnosis to
``build/eco3/pnr/reports``. Its figures at SS and FF match the clock
report's: 9,526 flops, mean 354.8 and 192.5 ps, skew 74.5 and 43.0 ps.

``7_eco3_groups.txt`` lists each of the 1,215 leaf nets with its group of
flops, its arrival at both corners, whether it is early, and the twin,
root gate and leaf driver that it hangs on. The window ends at the latest
group, 379.9 ps at SS and 205.6 ps at FF, and is 38 and 24 ps wide
(specification, section 15.2). 189 groups with 1,538 flops start before
it. The earliest groups are::

    leaf_net                      regs  ss_min ss_mean ss_max  ff_min ff_mean ff_max early twin          gate
    _011664_                         6   305.4   305.5   305.7   162.6   162.7   162.9 yes   clkbuf_twin_1 u_gate_command_queue
    _011665_                         6   306.8   306.9   306.9   163.5   163.6   163.6 yes   clkbuf_twin_1 u_gate_command_queue
    clknet_leaf_19_core_clk          1   309.3   309.3   309.3   166.2   166.2   166.2 yes   clkbuf_twin_0 -
    _011661_                         6   311.3   311.8   312.9   165.7   166.2   167.3 yes   clkbuf_twin_1 u_gate_command_queue

The tree below the root buffer splits into one late half and the rest, as
below (flops, arrival at SS in ps, from the same run). The late half sets
the window's end. The early flops lie below two twins, the ``cs_`` input
stage gate, two segmenter gates, the command queue's gate and single leaf
gates spread over the rest.

.. table:: Main branches of release 1.3's core_clk tree at SS

   ========================================== ====== ======= ======= ======= ==============
   Branch                                     Flops  Min     Mean    Max     Early flops
   ========================================== ====== ======= ======= ======= ==============
   ``clkbuf_leaf_1_core_clk``                 4,589  351.4   366.8   379.9   0
   ``clkbuf_leaf_0_core_clk``                 2,909  327.9   343.6   356.5   775
   ``clkbuf_leaf_2_core_clk``                 1,207  305.4   341.2   353.2   669
   ``clkbuf_twin_2``                          805    336.2   348.2   357.6   78
   ``clkbuf_twin_0``                          16     309.3   323.3   326.0   16
   ========================================== ====== ======= ======= ======= ==============

``7_eco3_plan.txt`` then lists every branch taken, with its flops, early
flops, the lift that it needs and the room left above it at both corners,
the worst setup slack at SS of the paths that it launches out of the
branch (launch), its cap (that slack less 10 ps, or the room if smaller),
the delay cells chosen and their lift. The lowest launch slack was
49.7 ps, on the ``cs_`` stage branch and ``clkbuf_twin_4`` below it (cap
39.7 ps against a need of 22.8 ps), so no branch was held back by its
launch slack. The port registers by interface, before and after the
delays, are in ``7_eco3.rpt`` (section 3).

2 Trials
========

Each trial ran the first stage on release 1.3's database and was judged on
its own figures before routing.

.. table:: Trials of the first stage (figures at SS and FF in ps, in the stage's session)

   ====== ================================================ ============ ============ ==========================
   Trial  Change                                           Skew SS, FF  Mean SS, FF  Outcome
   ====== ================================================ ============ ============ ==========================
   Start  Release 1.3                                      74.5, 43.0   354.8, 192.5
   T1     One cell per early branch, placed when chosen    60.9, 34.7   358.8, 194.6 46 branches delayed, 2 not
   T2     A second cell, or the branches below, where one  51.5, 30.9   359.0, 194.8 Lifts read lower after
          cell does not fit                                                          placing
   T3     Cells placed only after every choice             39.5, 21.9   357.7, 194.0 Routed as ECO 3
   ====== ================================================ ============ ============ ==========================

T1 left two branches without a delay. Below the ``cs_`` stage gate the
delay drives the gate's whole net, and the slowest single cell gave
22.6 ps against a need of 22.8 ps. ``clkbuf_3_1_0_core_clk`` had 17.2 ps
of room at FF, and every cell lifted it by 17.3 ps or more there, since it
drives a large buffer. T2 adds a second cell ahead of the slowest cell that
fits, and otherwise takes the branches and groups below in place of the
branch. The ``cs_`` stage branch then split into ``clkbuf_0__011012_`` and
``clkbuf_twin_4``, each with one cell.

T2 still read 51.5 ps. The groups below ``clkbuf_twin_1`` were measured 38.0
ps later when their cell was chosen, but ended only 23 ps later. In this
session a placed cell drops the extracted parasitics of its nets, so the
parent net of the twin lost its wire delay once its new load was placed.
T3 places the cells only after every choice and every figure, and its
session figures then held to within 1 ps after routing.

3 ECO 3
=======

T3 is ``flow/eco3_clock.tcl`` as committed. It inserts 50 cells on 49
branches (one branch takes two) and removes 353 fill cells under them::

    Delays:                 48 branches first planned, 50 cells inserted, 0 branches not lifted
    Skew at the flops:      SS 74.5 to 39.5 ps, FF 43.0 to 21.9 ps
    Mean arrival:           SS 354.8 to 357.7 ps, FF 192.5 to 194.0 ps
    Groups not delayed:     moved by 3.4 ps at most

.. table:: Port registers by interface, before and after the delays (SS, ps)

   ========= ====== ======================= =======================
   Interface Flops  Release 1.3 min, mean   ECO 3 min, mean, max
                    max
   ========= ====== ======================= =======================
   ``rx_``   299    337.3, 344.4, 358.8     339.2, 345.5, 359.3
   ``wr_``   211    327.9, 344.7, 351.6     341.3, 344.9, 359.8
   ``tc_``   22     323.2, 330.7, 360.9     354.4, 358.6, 361.0
   ``rs_``   185    327.9, 344.4, 348.6     341.2, 348.8, 362.1
   ``cq_``   246    316.3, 346.6, 351.8     340.0, 346.5, 369.8
   ``cs_``   92     309.3, 322.1, 360.9     341.2, 343.7, 359.7
   ``scan``  28     337.4, 353.9, 377.7     339.2, 354.6, 376.5
   ========= ====== ======================= =======================

The second stage, ``flow/eco3_route.tcl``, routes the 88 nets at the
delay cells' pins, extracts, and times the result before any data repair.
This is the trial that sets the goals::

    Delays routed, no data repair
      func_ss  core_clk flops: skew  38.9 ps (339.9 to 378.8), mean 358.2 ps
      func_ff  core_clk flops: skew  22.0 ps (182.9 to 204.9), mean 194.3 ps
      setup at SS               0 endpoints under 10 ps
      hold at FF               65 endpoints under 8 ps
      hold at TT                2 endpoints under 8 ps
      hold at FF, shift        59 endpoints under 8 ps
      func_ss  setup WNS     12.1  TNS        0.0  hold WNS      0.4  TNS        0.0
      func_ff  setup WNS    237.4  TNS        0.0  hold WNS     -3.2  TNS       -5.8

Setup at SS fell from +40.0 ps to +12.1 ps on the flow's extraction, and
no endpoint is under 10 ps. The first repair of this database inserted
1,717 hold cells for 100.2 um2 and left hold at +13.7 ps at FF, since the
repair by default also pads ends that already meet its margin. This is the
padding of about 1,650 ends that layouts A1 and A7 saw (FERRET-ISER Design
Review, section 5, row K1). Repairing only the ends that miss the margin of
8 ps took 71 cells and 4.16 um2 and left hold at +8.1 ps at FF. The setup
repair found nothing to swap, and the area recovery found no cell to size
down with 10 ps kept. The router reported no violation.

4 Hold Margin
=============

Run S28 signed off that layout in the working build. Every check passed
but ``record``, which needs the ECO's row in ``runs/signoff.csv``. Hold at
FF read +6.1 ps, on an input port path into the ``cs_`` stage flops::

    hold/func/FF pass 0.006103 ns (at least 0), cs_tdata[8] to u_task_manager.cs_stage[8]$_DFF_P_/D
    setup/func/SS pass 0.023869 ns (at least 0), u_task_manager.tc_stage[9]$_DFF_P_/QN to u_response_builder.fifo_entry_q[4][13]$_DFFE_PP_/D
    port_skew/func/SS/core_clk pass 0.018383 ns (at most 0.05), ... mean 0.3583; 0 of 1060 port registers over

The ``cs_`` stage flops rose by about 17 ps at FF, and the flow's
extraction read this path 2 ps above sign-off, so the 8 ps of the grade's
flow left only 0.1 ps above the 6 ps kept for the chip. The route stage now
keeps 10 ps. At that margin the repair takes 131 cells and 7.67 um2, and
hold reads +10.2 ps at FF on the flow's extraction::

    Hold cells:             131, 7.67 um2
    Area recovered:         0.00 um2
    Cells resized:          0
    After the repair
      func_ss  core_clk flops: skew  38.9 ps (339.9 to 378.8), mean 358.2 ps
      func_ff  core_clk flops: skew  22.0 ps (182.9 to 204.9), mean 194.3 ps
      func_ss  setup WNS     12.1  TNS        0.0  hold WNS     22.4  TNS        0.0
      func_ff  setup WNS    237.4  TNS        0.0  hold WNS     10.2  TNS        0.0

The goals of the ECO's sign-off configuration follow from trial T3: 181
cells added against a bound of 200, none removed, moved or resized against
bounds of 0, 0 and 10, and the nets rerouted against the bound given in
section 5.

5 Sign-off and Own Checks
=========================

Run S29 signed off layout E3 in the working build at commit 2e73c65, after
run S30 had recorded its figures::

    SIGNOFF PASS ferret_iser_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    frozen   ports, pins, pin_order, outline, logic, placement: 0 changes against release 1.3's final DEF
    goals    cells_added 181 (at most 200), cells_removed 0, cells_moved 0, cells_resized 0 (at most 10)
    setup/func/SS pass 0.023869 ns, u_task_manager.tc_stage[9]$_DFF_P_/QN to u_response_builder.fifo_entry_q[4][13]$_DFFE_PP_/D
    hold/func/FF  pass 0.008165 ns, u_rx_parser.rx_tready_q$_DFF_P_/QN to u_response_builder.event_last$_DFF_P_/SI
    port_skew/func/SS/core_clk pass 0.018382 ns (at most 0.05), mean 0.3583; 0 of 1060 port registers over

Sign-off counted 363 rerouted nets, and the configuration's bound on them
was then set to 400. Run O11 ran every own check on layout E3, with the
skew check's bad case on release 1.3 and the late read clock case first::

    clock_skew_bad_case.log:FAIL  clock skew: core_clk flops 74.5 ps at SS (allowance 42.0), 43.0 ps at FF (allowance 26.0), over at SS, FF
    clock_late_read.log:FAIL  register file clocks: 2 register files, worst write clock lead 224.1 ps at SS (...), limit 10.0 ps
    PASS  clock skew: core_clk flops 38.9 ps at SS (allowance 42.0), 22.0 ps at FF (allowance 26.0)
    PASS  clock mean: core_clk flops 358.2 ps at SS (reference 354.8), 194.3 ps at FF (reference 192.5), tolerance 10.0 ps
    PASS  register file clocks: 2 register files, worst write clock lead -0.7 ps at SS (...), limit 10.0 ps
    PASS  clock slew: 23876 tree pins at or below 60.0 ps at TT
    PASS  clock detour: 621 tree buffers, worst load 37.6 um out of the way, limit 45 um
    PASS  utilization (6_final.def): 54.10% of a 29690.8 um2 core, target 54% within 0.2 points
    power quarter: 3.365 mW standard cells (clock 2.022), 37.5% of full
    power idle:    0.905 mW standard cells (clock 0.693), 10.1% of full

.. table:: Release 1.3 against release 1.4

   ============================================= ============ ============
   Figure                                        Release 1.3  Release 1.4
   ============================================= ============ ============
   Skew at the core_clk flops, SS (ps)           74.5         38.9
   Skew at the core_clk flops, FF (ps)           43.0         22.0
   Mean arrival, SS and FF (ps)                  354.8, 192.5 358.2, 194.3
   Port-register skew, core_clk, func SS (ps)    44.7         18.4
   Setup slack, func SS, sign-off (ps)           +49.4        +23.9
   Hold slack, FF, sign-off (ps)                 +8.9         +8.2
   Worst tree pin at TT (ps)                     56.1         56.1
   Worst detour (um)                             38.6         37.6
   Cells, cell area (um2)                        59,354,      59,535,
                                                 8,420.2      8,437.7
   Utilization                                   54.04%       54.10%
   Clock power at TT, full load (mW)             4.383        4.483
   Clock power at TT, quarter load (mW)          1.975        2.022
   Clock power at TT, idle (mW)                  0.671        0.693
   Idle and quarter over full load               9.9%, 37.4%  10.1%, 37.5%
   ============================================= ============ ============

Release 1.3's figures are those of runs S23 and O9.

6 Not Checked
=============

* The lift of each delay was chosen on release 1.3's extraction with the
  new nets unrouted. It held to within 1 ps after routing on the skew and
  the mean, but no per-branch comparison was made.
* The window's widths of 38 and 24 ps were set from the allowance and not
  varied. A wider window would need fewer cells but leave less room for the
  routed wires.
* The area recovery ran and found no cell to size down with 10 ps of setup
  kept, so the hold cells' 7.67 um2 are not paid back. The layout stays in
  the utilization band.
* Flat timing at the chip was not run, so the 6 ps of hold kept for it is
  an assumption, as in release 1.3.
