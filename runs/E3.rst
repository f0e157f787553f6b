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
49.7 ps, on the ``cs_`` stage branch (cap 39.7 ps against a need of
22.8 ps), so no branch was held back by its launch slack. The port registers by interface, before and after the
delays, are in ``7_eco3.rpt`` (section 3).

2 Trials
========

Each trial ran the first stage on release 1.3's database and was judged on
its own figures before routing. T3 onwards were routed and signed off.

.. table:: Trials of clock ECO 3 (figures in ps; the first stage's session, then routed)

   ====== ================================================ ============ ============ ==========================
   Trial  Change                                           Skew SS, FF  Mean SS, FF  Outcome
   ====== ================================================ ============ ============ ==========================
   Start  Release 1.3                                      74.5, 43.0   354.8, 192.5
   T1     One cell per early branch, placed when chosen    60.9, 34.7   358.8, 194.6 46 branches delayed, 2 not
   T2     A second cell, or the branches below, where one  51.5, 30.9   359.0, 194.8 Lifts read lower after
          cell does not fit                                                          placing
   T3     Cells placed only after every choice; hold       39.5, 21.9;  357.7, 194.0 Hold +6.1 ps at sign-off
          margin 8 ps                                      routed 38.9,              (run S28)
                                                           22.0
   T4     As T3, hold margin 10 ps                         38.9, 22.0   358.2, 194.3 Signed off (run S29), but
                                                                                     one branch lifted 17 ps
                                                                                     past the window's start
   E3     Two cells chosen from the smallest first lift    38.9, 22.0   358.4, 194.5 Release 1.4
          up
   ====== ================================================ ============ ============ ==========================

T1 left two branches without a delay. Below the ``cs_`` stage gate the
delay drives the gate's whole net, and the slowest single cell gave
22.6 ps against a need of 22.8 ps. ``clkbuf_3_1_0_core_clk`` had 17.2 ps
of room at FF, and every cell lifted it by 17.3 ps or more there. T2 adds
a second cell ahead of the slowest single cell that fits, and otherwise
takes the branches and groups below in place of the branch.

T2 still read 51.5 ps. The groups below ``clkbuf_twin_1`` were measured
38.0 ps later when their cell was chosen, but ended only 23 ps later. In
this session a placed cell drops the extracted parasitics of its nets, so
the parent net of the twin lost its wire delay once its new load was
placed. T3 places the cells only after every choice and every figure, and
its session figures then held to within 1 ps after routing.

T3's route stage repaired hold at the grade's 8 ps. Its sign-off (run S28)
passed every check but ``record``, which needs the ECO's row in
``runs/signoff.csv``, with hold at FF at +6.1 ps on an input port path into
the ``cs_`` stage flops::

    hold/func/FF pass 0.006103 ns (at least 0), cs_tdata[8] to u_task_manager.cs_stage[8]$_DFF_P_/D

Those flops rose by about 17 ps at FF, and the flow's extraction read the
path 2 ps above sign-off, so only 0.1 ps was left above the 6 ps kept for
the chip. T4 keeps 10 ps in the route stage. It took 131 hold cells and
signed off with hold at +8.2 ps (run S29, SIGNOFF PASS, 31 passed), and
every own check passed on it (run O11).

T4's delay table showed that ``clkbuf_twin_1`` needed 36.5 ps, more than
any single cell gives there (20.1 to 35.2 ps), and that the second cell,
put ahead of the slowest single cell, brought its lift to 53.9 ps, 17 ps
past the window's start and 0.4 ps under its end. E3 tries each first cell
from the smallest lift up and takes the first pair that reaches the start:
``clkbuf_twin_1`` then gets 39.6 ps from two ``BUFx12f``. The ``cs_`` stage
branch, which T3 and T4 split into its two buffers, now takes two
``BUFx6f`` below its root gate for 24.0 ps.

3 ECO 3
=======

E3 is ``flow/eco3_clock.tcl`` and ``flow/eco3_route.tcl`` as committed.
The first stage inserts 50 cells on 48 branches and removes 352 fill cells
under them::

    Delays:                 48 branches first planned, 50 cells inserted, 0 branches not lifted
    Skew at the flops:      SS 74.5 to 39.5 ps, FF 43.0 to 21.8 ps
    Mean arrival:           SS 354.8 to 357.8 ps, FF 192.5 to 194.0 ps
    Groups not delayed:     moved by 3.4 ps at most

Its delay table (``7_eco3_plan.txt``, shortened) gives each branch, its
flops and early flops, the lift that it needs and the room above it at SS
and FF, the worst setup slack at SS of the paths that it launches out of the
branch, its cap, the cells and their lift at the earliest flop::

    n   kind   branch                                    regs early need_ss room_ss need_ff room_ff  launch     cap cells                lift_ss lift_ff
    1   branch clkbuf_4_0_0_core_clk                        1     1    13.9    51.9     0.0    23.2   485.0    51.9 BUFx12f                19.7   10.5
    2   branch clkbuf_leaf_0__011016_                      48    36     3.0    35.6     0.0    15.1   569.8    35.6 BUFx12f                19.0    9.8
    3   branch clkbuf_leaf_2__011016_                      53    31     5.5    31.5     0.0    17.1   107.3    31.5 BUFx12f                19.0    9.9
    4   branch clockgate$_734                               4     4     1.4    39.4     0.0    19.5   244.0    39.4 BUFx3                  16.2    8.3
    5   branch clkbuf_leaf_10__011016_                      1     1     4.3    42.3     0.0    18.0   351.0    42.3 BUFx12f                19.6   10.4
    6   branch clkbuf_leaf_11__011016_                      1     1     4.6    42.6     0.0    18.2   231.6    42.6 BUFx12f                19.6   10.3
    7   branch clkbuf_leaf_12__011016_                      2     2     4.3    42.3     0.0    18.1   199.3    42.3 BUFx12f                19.6   10.4
    8   branch clkbuf_leaf_13__011016_                      2     2     4.7    42.6     0.0    18.4   196.2    42.6 BUFx12f                19.6   10.4
    9   branch clockgate$_742                               6     6     1.9    39.8     0.0    18.8   696.9    39.8 BUFx6f                 15.5    8.1
    10  branch clockgate$_768                               5     5     0.6    38.6     0.0    19.3   736.0    38.6 BUFx3                  14.2    7.4
    11  branch clockgate$_791                               6     6     2.6    40.5     0.0    20.0   291.6    40.5 BUFx6f                 15.3    8.1
    12  branch clockgate$_792                               5     5     0.1    38.0     0.0    18.8   335.9    38.0 BUFx3                  13.9    7.3
    13  branch segmenter_gate[2].u_gate                   445   307     9.8    33.4     0.0    14.2   127.2    33.4 BUFx6f                 18.6    9.6
    14  branch segmenter_gate[3].u_gate                   445   228    11.9    32.3     0.0    14.2   110.6    32.3 BUFx6f                 18.3    9.5
    15  branch clockgate$_833                               6     6     1.1    38.9     0.0    18.1   767.6    38.9 BUFx6f                 16.2    8.5
    16  branch clockgate$_834                               6     6     0.0    37.9     0.0    17.5   766.3    37.9 BUFx6f                 16.0    8.4
    17  branch clockgate$_851                               6     6     0.3    38.1     0.0    17.4   538.2    38.1 BUFx6f                 16.2    8.5
    18  branch clockgate$_852                               6     6     0.3    38.2     0.0    17.8   534.7    38.2 BUFx6f                 15.7    8.3
    19  branch clockgate$_836                               6     6     0.5    38.4     0.0    18.8   692.6    38.4 BUFx6f                 15.8    8.3
    20  branch clockgate$_839                               6     6     0.1    38.0     0.0    18.1   760.2    38.0 BUFx6f                 16.2    8.5
    21  branch clkbuf_leaf_10__011017_                      2     2     0.2    38.2     0.0    16.4   194.2    38.2 BUFx12f                19.6   10.3
    22  branch clkbuf_leaf_9__011017_                       2     2     0.1    38.1     0.0    16.4   185.3    38.1 BUFx12f                19.6   10.3
    23  branch clockgate$_844                               5     5     0.9    38.8     0.0    18.4   732.7    38.8 BUFx6f                 16.3    8.6
    24  branch clkbuf_leaf_4__011006_                      30    18     1.4    36.3     0.0    17.4   299.5    36.3 BUFx12f                19.7   10.5
    25  branch clkbuf_leaf_5__011006_                      24    18     2.8    35.0     0.0    16.3   694.8    35.0 BUFx12f                19.7   10.5
    26  branch clockgate$_443                               6     6     0.5    38.5     0.0    18.5   341.8    38.5 BUFx6f                 16.9    8.7
    27  branch clockgate$_461                               5     5     1.3    39.3     0.0    18.1   305.7    39.3 BUFx6f                 18.4    9.5
    28  branch clkbuf_leaf_10__011006_                     12    12     1.2    36.6     0.0    15.6    58.4    36.6 BUFx12f                19.5   10.3
    29  branch clkbuf_leaf_21__011006_                      2     2     0.4    38.3     0.0    16.1    49.8    38.3 BUFx12f                19.7   10.5
    30  branch clkbuf_leaf_17__011006_                      5     5     0.6    38.0     0.0    19.8   529.1    38.0 BUFx6f                 15.2    8.2
    31  branch clockgate$_463                               5     5     3.3    40.2     0.0    21.5   296.3    40.2 BUFx6f                 15.3    8.2
    32  branch clockgate$_707                               6     6     2.6    40.6     0.0    21.9   331.3    40.6 BUFx6f                 15.2    8.1
    33  branch clockgate$_699                               6     6     2.9    40.7     0.0    21.4   302.6    40.7 BUFx6f                 16.1    8.5
    34  branch clkbuf_leaf_10__011015_                      3     3     1.0    39.0     0.0    21.3   120.2    39.0 BUFx12f                19.6   10.3
    35  branch clkbuf_leaf_9__011015_                       1     1     0.5    38.5     0.0    20.4   244.7    38.5 BUFx12f                19.6   10.3
    36  branch clockgate$_688                               6     6     0.4    38.2     0.0    22.1   670.5    38.2 BUFx6f                 13.7    7.5
    37  branch clkbuf_leaf_11__011015_                      1     1     3.1    41.1     0.0    20.8    58.4    41.1 BUFx12f                20.0   10.8
    38  branch clkbuf_leaf_12__011015_                      1     1     3.0    41.0     0.0    20.8    87.5    41.0 BUFx12f                19.6   10.4
    39  branch clkbuf_3_3__f_core_clk                      86    86    22.8    52.8    10.6    29.0    49.7    39.7 BUFx6f+BUFx6f          24.0   13.7
    40  branch clkbuf_2_0__f__011010_                     635   531     7.3    27.6     0.0    13.2    55.0    27.6 BUFx12f                19.7   10.5
    41  branch clockgate$_582                               4     4     2.1    40.1     0.0    21.1    95.4    40.1 BUFx3                  15.8    8.2
    42  branch clkbuf_leaf_24__011010_                      6     6     1.5    39.4     0.0    22.3   721.2    39.4 BUFx12f                14.6    8.6
    43  branch clkbuf_leaf_25__011010_                     12     6     0.2    37.1     0.0    21.3   722.7    37.1 BUFx12f                19.5   10.4
    44  branch clkbuf_twin_1                               36    36    36.5    54.3    19.0    31.4   131.9    54.3 BUFx12f+BUFx12f        39.6   21.1
    45  branch clkbuf_twin_0                               16    16    32.5    53.9    15.4    30.4    50.4    40.4 BUFx4                  35.1   18.0
    46  branch clkbuf_3_0_0_core_clk                        9     9     5.7    39.8     0.0    15.7    74.6    39.8 BUFx12f                19.3   10.1
    47  branch clkbuf_3_1_0_core_clk                        8     8     4.4    39.8     0.0    17.2   219.0    39.8 BUFx12f                19.4   10.2
    48  branch clkbuf_1_1_0__011011_                       61    61     4.6    37.8     0.0    13.6   218.5    37.8 BUFx6f                 18.4    9.2

.. table:: Port registers by interface, before and after the delays (SS, ps)

   ========= ====== ======================= =======================
   Interface Flops  Release 1.3 min, mean,  ECO 3 min, mean, max
                    max
   ========= ====== ======================= =======================
   ``rx_``   299    337.3, 344.4, 358.8     339.2, 345.5, 359.3
   ``wr_``   211    327.9, 344.7, 351.6     341.3, 344.9, 359.8
   ``tc_``   22     323.2, 330.7, 360.9     354.4, 358.6, 361.0
   ``rs_``   185    327.9, 344.4, 348.6     341.2, 348.8, 362.1
   ``cq_``   246    316.3, 346.6, 351.8     340.8, 347.0, 360.8
   ``cs_``   92     309.3, 322.1, 360.9     341.9, 344.4, 359.7
   ``scan``  28     337.4, 353.9, 377.7     339.2, 354.6, 376.5
   ========= ====== ======================= =======================

The route stage routes the 88 nets at the delay cells' pins, extracts, and
times the result before any data repair. This is the trial that sets the
goals::

    Delays routed, no data repair
      func_ss  core_clk flops: skew  38.9 ps (339.9 to 378.8), mean 358.4 ps
      func_ff  core_clk flops: skew  22.0 ps (182.9 to 204.9), mean 194.5 ps
      setup at SS               0 endpoints under 10 ps
      hold at FF              130 endpoints under 10 ps
      hold at TT                6 endpoints under 10 ps
      hold at FF, shift       121 endpoints under 10 ps
      func_ss  setup WNS     12.1  TNS        0.0  hold WNS     -2.8  TNS       -2.8
      func_ff  setup WNS    236.1  TNS        0.0  hold WNS     -3.9  TNS       -7.1

Setup at SS fell from +40.0 ps to +12.1 ps on the flow's extraction, and no
endpoint is under 10 ps. In trial T3 the first repair inserted 1,717 hold
cells for 100.2 um2 and left hold at +13.7 ps at FF, since the repair by
default also pads ends that already meet its margin. This is the padding of
about 1,650 ends that layouts A1 and A7 saw (FERRET-ISER Design Review,
section 5, row K1). Repairing only the ends that miss the margin takes 134
cells and 7.84 um2 here. The setup repair found nothing to swap, and the
area recovery found no cell to size down with 10 ps kept. The router
reports no violation::

    Hold cells:             134, 7.84 um2
    Area recovered:         0.00 um2
    Cells resized:          0
    After the repair
      func_ss  setup WNS     12.1  TNS        0.0  hold WNS     19.2  TNS        0.0
      func_ff  setup WNS    236.1  TNS        0.0  hold WNS     10.1  TNS        0.0

The goals of the ECO's sign-off configuration follow: 184 cells added
against a bound of 200, none removed, moved or resized against bounds of
0, 0 and 10, and the nets rerouted against a bound of 400, set from run S31 (section
4).

4 Sign-off and Own Checks
=========================

Run S31 signed off layout E3 in the working build at commit 72da363, beside
run S32, which recorded its figures::

    SIGNOFF PASS ferret_iser_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    frozen   ports, pins, pin_order, outline, logic, placement: 0 changes against release 1.3's final DEF
    goals    cells_added 184 (at most 200), cells_removed 0, cells_moved 0, cells_resized 0 (at most 10), nets_rerouted 369 (at most 400)
    setup/func/SS pass 0.023869 ns, u_task_manager.tc_stage[9]$_DFF_P_/QN to u_response_builder.fifo_entry_q[4][13]$_DFFE_PP_/D
    hold/func/FF  pass 0.008165 ns, u_rx_parser.rx_tready_q$_DFF_P_/QN to u_response_builder.event_last$_DFF_P_/SI
    port_skew/func/SS/core_clk pass 0.018229 ns (at most 0.05), mean 0.3584; 0 of 1060 port registers over

Run O12 ran every own check on layout E3, with the skew check's bad case on
release 1.3 and the late read clock case first::

    clock_skew_bad_case.log:FAIL  clock skew: core_clk flops 74.5 ps at SS (allowance 42.0), 43.0 ps at FF (allowance 26.0), over at SS, FF
    clock_late_read.log:FAIL  register file clocks: 2 register files, worst write clock lead 224.1 ps at SS (...), limit 10.0 ps
    PASS  clock skew: core_clk flops 38.9 ps at SS (allowance 42.0), 22.0 ps at FF (allowance 26.0)
    PASS  clock mean: core_clk flops 358.4 ps at SS (reference 354.8), 194.5 ps at FF (reference 192.5), tolerance 10.0 ps
    PASS  register file clocks: 2 register files, worst write clock lead -0.7 ps at SS (...), limit 10.0 ps
    PASS  clock slew: 23876 tree pins at or below 60.0 ps at TT
    PASS  clock detour: 621 tree buffers, worst load 37.6 um out of the way, limit 45 um
    PASS  utilization (6_final.def): 54.10% of a 29690.8 um2 core, target 54% within 0.2 points
    power quarter: 3.367 mW standard cells (clock 2.024), 37.5% of full
    power idle:    0.905 mW standard cells (clock 0.693), 10.1% of full

Run V7 then wrote release 1.4's views, with release 1.3's abstract written
first as the reference. Its LEF equals release 1.3's in size, origin, 1,488
pins, their order and 1,532 shapes, after the six bad cases failed.

.. table:: Release 1.3 against release 1.4

   ============================================= ============ ============
   Figure                                        Release 1.3  Release 1.4
   ============================================= ============ ============
   Skew at the core_clk flops, SS (ps)           74.5         38.9
   Skew at the core_clk flops, FF (ps)           43.0         22.0
   Mean arrival, SS and FF (ps)                  354.8, 192.5 358.4, 194.5
   Port-register skew, core_clk, func SS (ps)    44.7         18.2
   Setup slack, func SS, sign-off (ps)           +49.4        +23.9
   Hold slack, FF, sign-off (ps)                 +8.9         +8.2
   Worst tree pin at TT (ps)                     56.1         56.1
   Worst detour (um)                             38.6         37.6
   Cells, cell area (um2)                        59,354,      59,538,
                                                 8,420.2      8,437.8
   Utilization                                   54.04%       54.10%
   Clock power at TT, full load (mW)             4.383        4.488
   Clock power at TT, quarter load (mW)          1.975        2.024
   Clock power at TT, idle (mW)                  0.671        0.693
   Idle and quarter over full load               9.9%, 37.4%  10.1%, 37.5%
   ============================================= ============ ============

Release 1.3's figures are those of runs S23 and O9.

5 Not Checked
=============

* The lift of each delay was chosen on release 1.3's extraction with the
  new nets unrouted. It held to within 1 ps after routing on the skew and
  the mean, but no per-branch comparison was made.
* The window's widths of 38 and 24 ps were set from the allowance and not
  varied. A wider window would need fewer cells but leave less room for the
  routed wires.
* A single cell lifts a branch by at least about 14 ps at SS, so a branch
  that needs only a few ps still moves by that much. The 41 branches that
  needed under 6 ps at SS took 13.7 to 20.0 ps.
* The area recovery ran and found no cell to size down with 10 ps of setup
  kept, so the hold cells' 7.84 um2 are not paid back. The layout stays in
  the utilization band.
* Flat timing at the chip was not run, so the 6 ps of hold kept for it is
  an assumption, as in release 1.3.
