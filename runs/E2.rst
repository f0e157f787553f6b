.. ===========================================================================
.. E2.rst -- clock ECO 2 on release 1.1's routed database
.. ===========================================================================

==============================================
 E2: Task-Bank Clock Branches Moved, ECO 2
==============================================

1 Diagnosis
===========

The own clock slew check failed on release 1.1 (run O5) at three pins of
``clknet_leaf_1_core_clk``. The net was read with ``scripts/clock_net.tcl``
on release 1.1's final database, one corner a session (``make eco2``,
reports ``clock_net_eco1_*.rpt`` in ``build/eco2/pnr/reports``)::

    Net clknet_leaf_1_core_clk at tt
      clkbuf_1_0__f_core_clk  BUFx16f (97.6, 94.5)  fanout 1  in 15.9 ps  out 13.4 ps  arrival  76.9 ps
      clkbuf_leaf_1_core_clk  BUFx16f (43.0, 92.1)  fanout 8  in 20.2 ps  out 41.6 ps  arrival 109.6 ps
      Wire 237.9 um: M2 0.1, M3 0.4, M4 1.7, M5 4.4, M6 126.5, M7 104.7
      Total capacitance: 44.70-50.14

The table gives the slew at each load at every corner, and the sinks below it.

.. table:: Loads of ``clknet_leaf_1_core_clk`` in release 1.1 (slew in ps)

   ============================================ ===== ===== ===== ===================
   Load                                         SS    TT    FF    Sinks
   ============================================ ===== ===== ===== ===================
   Driver output (``clkbuf_leaf_1_core_clk/Y``) 61.9  41.6  31.0
   ``clkbuf_3_2_0_core_clk/A``                  81.9  68.6  64.1  3 SRAMs (task bank 1)
   ``gen_segmenter_gate[0]`` CLK                77.7  63.5  58.4  445 flops
   ``gen_segmenter_gate[1]`` CLK                77.2  62.9  57.7  445 flops
   ``gen_segmenter_gate[3]`` CLK                74.3  59.4  53.7  445 flops
   ``clkbuf_3_3_0_core_clk/A``                  74.0  58.9  53.1  3 SRAMs (task bank 0)
   ``clkbuf_leaf_4_core_clk/A``                 72.0  56.6  50.6  710 flops
   ``clkbuf_3_0__f_core_clk/A``                 71.1  55.3  49.1  930 flops, 2 register files
   ``clkbuf_3_1__f_core_clk/A``                 70.9  55.0  48.6  295 flops
   ============================================ ===== ===== ===== ===================

At the worst pin the driver gives 41.6 ps and the wire adds 27.0 ps at TT,
so the driver is 61% of the figure as read. Taken in quadrature, as slews
of a driver and an RC line combine, the wire's part is 54.5 ps, which
agrees with the review's estimate of about 55 ps (FERRET-ISER Design Review,
section 3, row C1). The worst pin is ``clkbuf_3_2_0_core_clk/A``, whose branch
leaves the M7 trunk at x = 44.4 um and runs 43 um east on M6 at y = 66.6 um;
``clkbuf_3_3_0_core_clk``, farther away, reads 58.9 ps.

The net's parent ``clkbuf_1_0__f_core_clk`` lies between the two task-bank
buffers, so their clock ran 55 um west to the leaf buffer and back east.
Below each of them stand two more buffers within 1.5 um
(``clkbuf_4_0__f``, ``clkbuf_leaf_9`` and ``clkbuf_4_1__f``,
``clkbuf_leaf_10``), which delay the SRAM branches to the arrival of the
gated branches. The log of release 1.0's clock tree stage
(``build/pnr/logs/cts.log``) says that the tree was built up to 90 ps later
than it could be for hold (CTS-0957) and that 65 ps were held back for
legalizing and routing (CTS-0911). It names no reason for the leaf buffer's
place. The tree builder named that buffer a leaf because its sinks are the
root gates and the SRAM branches, but it sits at the level of the root gates,
above the level-3 buffers that it drives.

The remedy that ``signoff/pending`` gave for this item in release 1.1, a
larger driver at the next full layout, does not hold: a BUFx24 would cut
only the driver's part, by 11 to 15% (row C1). The row is removed, since
ECO 2 closes the item.

2 Trials
========

Each trial was run through ``eco2_route`` and the finish stage, and judged
on the flow's extraction against ECO 1's endpoint table. The allowance of
FERRET-ISER Specification, section 13.3, was written down before the choice
was made, but after the first trial had run.

.. table:: Trial rounds (TT slews and arrivals; hold with the flow's extraction)

   ============================== =========== =========== ============== ============ ==========
   Trial                          Worst pin   Leaf input  Leaf's flops   Task banks   Hold, FF
                                  (ps)        slew (ps)   (ps)           (ps)         (ps)
   ============================== =========== =========== ============== ============ ==========
   Release 1.1                    68.6        20.2        269.1-287.4    275.2-279.4  +11.9
   1. Task banks on parent's net  48.3        44.4        +9             -52 to -40   +7.9
   2. New buffer between loads    48.2        41.3        +5             -24 to -20   +9.4
   3. New buffer beside parent    48.8        31.7        -0.3 to 0.0    -31 to -24   +8.8
   4. As 3, and a wider rule on   76.9        31.7        \-             \-           -2.2
      ``clknet_leaf_0_core_clk``
   ============================== =========== =========== ============== ============ ==========

The shift of the task-bank sinks is estimated from release 1.1's arrivals,
as the parent's output arrival, plus one BUFx16f delay where a buffer is
added, against the input arrival of the two task-bank buffers. The
estimates below were worked out for this record, after the trials.

.. table:: Task-bank sink shift, estimate and trial (ps)

   ============================== ============= ============= ============= =============
   Choice                         SS, estimate  SS, trial     FF, estimate  FF, trial
   ============================== ============= ============= ============= =============
   Hung on the parent's net       about -60     \-            about -41     \-
   New buffer below the leaf      about +35     not tried     about +20     not tried
   New buffer beside the parent   about -30     -39 to -31    about -24     -27 to -20
   ============================== ============= ============= ============= =============

Trial 1 was judged at TT only, where it moved the task banks by -52 to
-40 ps. It put no cell in, but the parent's net then carried the long wires
to both task banks. The leaf buffer's input slowed from 20.2 to 44.4 ps and
its 3,270 flops arrived 9 ps later, against an allowance of 6 ps at FF.
Trial 2 placed the new buffer at the midpoint of its loads, and the router
drew the parent's trunk into a staircase of short M6 and M7 segments through
it. Trial 3 keeps the parent's trunk on one M6 track and is the change made.

Trial 4 tested a change of metal alone, twice the width and spacing on
M4 to M7, on the root's other long net, whose load ``clkbuf_2_0__f_core_clk``
reads 55.8 ps at TT. The net's loads went to 59 to 77 ps and hold at FF to
-2.2 ps, because the wider wire adds capacitance that the driver must
charge. It confirms the review's estimate for a wider rule on the failing
net (row C2), and was not kept.

3 Change
========

``flow/eco2_route.tcl`` finds the loads of the net that lie nearer the
parent's driver than their own, places a BUFx16f in the run of fill nearest
that driver, feeds it from the parent's net and moves the two loads to it::

    clkbuf_task_banks_core_clk BUFx16f_ASAP7_75t_R at (95.418, 93.420) um, fed from clknet_1_0__f_core_clk, drives clknet_task_banks_core_clk
    clkbuf_3_2_0_core_clk/A from clknet_leaf_1_core_clk to clknet_task_banks_core_clk
    clkbuf_3_3_0_core_clk/A from clknet_leaf_1_core_clk to clknet_task_banks_core_clk

Eleven fill cells gave up their place, and the finish stage filled what the
buffer left. The router reported no violation. The cell area rose by 0.3 um2
to 8,464.4 um2, and utilization stays at 54.19% against the bar of 54.2%.

.. table:: Changed nets at TT, release 1.1 and ECO 2

   ================================== ============ ========== ============ ==========
   Net                                Wire (um)    Load (fF)  Driver (ps)  Worst (ps)
   ================================== ============ ========== ============ ==========
   ``clknet_leaf_1_core_clk``, 1.1    237.9        44.7-50.1  41.6         68.6
   ``clknet_leaf_1_core_clk``, ECO 2  157.8        30.1-34.2  30.9         48.8
   ``clknet_1_0__f_core_clk``, 1.1    58.3         10.3-10.9  13.4         20.2
   ``clknet_1_0__f_core_clk``, ECO 2  65.8         13.2-14.5  15.6         31.7
   ``clknet_task_banks_core_clk``     79.6         15.1-16.4  18.0         24.1
   ================================== ============ ========== ============ ==========

At SS the worst pin of the leaf buffer's net went from 81.9 to 58.3 ps, and
at FF from 64.1 to 45.5 ps.

4 Timing and Clocks
===================

The arrivals of the moved branches, from the same reports (ps):

.. table:: Sink arrivals below the changed nets

   ===================== ============= ============= ============= =============
   Sinks                 SS, 1.1       SS, ECO 2     FF, 1.1       FF, ECO 2
   ===================== ============= ============= ============= =============
   Task-bank SRAMs       387.2-395.1   348.1-363.6   210.9-215.0   185.4-195.1
   Leaf buffer's flops   376.9-406.5   373.4-403.1   205.6-221.8   207.0-223.1
   ===================== ============= ============= ============= =============

The task banks now clock 24 to 39 ps earlier. On the side that the move
costs, their paths had at least 218 ps of setup at SS (into the SRAMs) and
152 ps of hold at FF (out of them), and keep 186 ps and 151 ps
(``clock_net_eco2_clknet_task_banks_core_clk_*.rpt`` lists each SRAM's worst
paths). The ranges of the leaf buffer's flops moved by -3.5 ps at SS and
+1.3 ps at FF. Inside them, the widest move between two of its branches is
4.3 ps at FF (section 4 below), inside the allowance of 6 ps.

``make eco2`` compares the worst 200 endpoints of each group in every scene
with ECO 1's table (``eco2_timing.rpt``)::

    Scene     Check    Before    After  Change
    func_ff   hold       11.9      8.8    -3.1
    func_ff   setup     279.9    279.7    -0.2
    func_ss   hold       41.7     36.4    -5.3
    func_ss   setup      40.1     40.1    +0.0
    func_tt   hold       24.6     23.7    -0.9
    func_tt   setup     207.4    206.1    -1.3
    shift_ff  hold       11.9      8.8    -3.1
    shift_ss  hold       41.7     36.4    -5.3

The branch of ``clkbuf_3_1__f_core_clk`` no longer shares its route with
the task bank's, and its input slew fell from 70.9 to 48.2 ps at SS, so the
rx_parser input stage below it (``u_gate_rx_stage``) clocks 7.6 ps earlier at
SS and 3.1 ps earlier at FF. That gives the largest moves. Hold at SS on
``u_rx_parser.cdb_head_q`` fell by 7.2 ps to +36.4 ps: its data are
launched from ``u_rx_parser.stage_data`` in that stage, and its capture, on
the rx_parser gate below ``clkbuf_leaf_0_core_clk``, did not move. Hold at
FF on two seq_window scan inputs fell by 3.4 ps: the same stage launches
3.1 ps earlier, and the seq_window gate below ``clkbuf_3_0__f_core_clk``
captures 1.2 ps later. About 130 ctrl_clk setup endpoints at SS gained 3.4 ps
and about 180 shift setup endpoints lost 5.2 ps, all with more than 150 ps of
slack.

Run S15 timed the ECO with sign-off parasitics. Against release 1.1 (run
S13, ``runs/signoff.csv``):

.. table:: Sign-off figures, release 1.1 and ECO 2

   ============================================ ============== ==============
   Figure                                       S13 (1.1)      S15 (ECO 2)
   ============================================ ============== ==============
   Setup, func SS (ps)                          +47.5          +47.5
   Hold, func and shift FF (ps)                 +11.3          +8.1
   Port skew, core_clk, func SS (ps)            21.6           20.2
   Clock-pin slew, TT, sign-off (ps)            39.3           39.3
   Cell area (um2)                              8,464.1        8,464.4
   Wire length (um)                             515,141        515,197
   Power, workload_full, TT (mW)                16.14          16.15
   ============================================ ============== ==============

The hold path at FF is ``u_rx_parser.stage_data[209]`` to
``u_seq_window.open_q[23]/SI`` in both modes. The 8.1 ps keep the 5 ps that
section 13.3 holds back for flat timing at the chip.

The clock report on ECO 2's layout (``6_final_clock_insertion.txt``, own
checks) gives core_clk skew at the flops of 34.1 ps at SS and 21.7 ps at FF
(33.9 and 21.7 in release 1.1), inside the allowance of 45 and 28 ps. The
spread of the 14 SRAM clock pins grew from 17.6 to 56.8 ps at SS, since the
six task-bank SRAMs now clock earlier than the command-queue and register-file
SRAMs.

5 Sign-off
==========

Run S15, ``signoff run signoff/ferret_iser_eco2.toml --record -j 8`` on
commit dc14786's sources (21:13 to 21:33 UTC), ended::

    SIGNOFF PASS ferret_iser_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Excerpts::

    frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes (frozen.except allows 3 changes)
    goals   cells_added 1 (at most 1); cells_removed 0; cells_resized 0; cells_moved 0;
            nets_rerouted 182 (at most 190)
    equiv   10238 of 10238 registers' next states proved equal to the synthesised netlist
    faults  eco1_gate_not_opened and eco1_counter_not_cleared caught by bench:run/test=counter_clear_read
    clocks  port_skew/func/SS/core_clk 0.020234 ns; slew/func/TT 39.326 ps
    ir      drop/VSS 0.896 % (at most 2.4)

The change rewires three nets. The router moved 179 more in the trial
round, mostly signal wires beside the new routes under the tree's
double-spacing rule, so the goal on rerouted nets was set to 190 from that
round.

The own clock slew check on the same layout::

    func_tt   core_clk   11084 pins, worst  55.8 ps at clkbuf_2_0__f_core_clk/A, 0 over 60.0 ps
    func_ss   core_clk   11084 pins, worst  71.9 ps at clkbuf_0_core_clk/A, not judged
    func_ff   core_clk   11084 pins, worst  52.2 ps at clkbuf_2_0__f_core_clk/A, not judged
    PASS  clock slew: 23748 tree pins at or below 60.0 ps at TT

6 Left Open
===========

* ``clkbuf_2_0__f_core_clk/A`` on ``clknet_leaf_0_core_clk`` reads 55.8 ps at
  TT (56.1 ps in release 1.1), above the aim of 55 ps though under the bar.
  That net's loads head 5,800 flops, so moving any of them would shift far
  more arrivals than the allowance, and a wider rule made it worse (trial 4).
* The worst pin at SS is the root buffer's input, 71.9 ps, set by the clock
  port's driving cell; no bar applies at SS.
* The sign-off faults check names the first run that fails a fault; the
  failure of ``counter_clear_after_reset`` on the release 1.0 counter was
  seen in the simulator's runs (FERRET-ISER Verification Plan, section 7.4).
