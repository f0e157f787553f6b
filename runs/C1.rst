.. ===========================================================================
.. C1.rst -- compact derivative's trial floorplan at global route
.. ===========================================================================

=====================================================================
 C1: Trial Floorplan of the Compact Derivative at Global Route
=====================================================================

1 Floorplan
===========

The compact derivative (release 1.5) places release 1.1's netlist, under
release 1.2's constraints, in an outline about 15% smaller, at 64%
utilization (FERRET-ISER Specification, section 16). The floorplan script
takes the outline as its one new setting and finds every object by query.
The trial was made at 178.4 x 148.7 um, which the script snaps to the site
width and the row height, as below. The outline was later enlarged by one
row and six sites (record C3), and the trial was run again in it on the
release's layout (section 3).

.. table:: Outline of the trial against release 1.2

   ============================= ======================== ========================
   Figure                        Release 1.2              Trial
   ============================= ======================== ========================
   Die (um)                      193.590 x 161.190        178.416 x 148.770
   Die area (um2)                31,204.8                 26,542.9
   Aspect                        1.2010                   1.1993
   Core (um)                     2.16 to 191.43,          2.16 to 176.256,
                                 2.16 to 159.03           2.16 to 146.61
   Core area (um2)               29,690.8                 25,148.2 (535 rows)
   ============================= ======================== ========================

The die is 4,661.9 um2 (14.9%) smaller and the core 4,542.6 um2 (15.3%).
The macros were placed by the released rules from the east edge, mirrored
and never rotated, as the table shows (from ``logs/floorplan.log`` of the
first trial).

.. table:: Macro placement of the trial (um)

   ================================= ======== ================== ================== ===========
   Macros                            Count    x                  y                  Orientation
   ================================= ======== ================== ================== ===========
   Command queue, two columns        4        126.616 to 160.056 32.256 to 116.352  R0, MY
   Bank 0 pair (north)               2        44.050 to 77.490   104.592 to 146.592 R0, MY
   Bank 0 third macro                1        93.690 to 110.410  104.592 to 146.592 MY
   Bank 1 pair (south)               2        44.050 to 77.490   2.160 to 44.160    R0, MY
   Bank 1 third macro                1        93.690 to 110.410  2.160 to 44.160    MY
   Session table register files      2        18.360 to 26.720   46.272 to 102.352  MY
   ================================= ======== ================== ================== ===========

The regions that the data flow uses shrink as the table shows. Release 1.2's
figures are those of its floorplan.

.. table:: Regions of the floorplan (um)

   ============================= ======================== ========================
   Region                        Release 1.2              Trial, as placed
   ============================= ======================== ========================
   West strip, x                 2.16 to 59.22 (57.1)     2.16 to 44.05 (41.9)
   Bank pairs, x                 59.22 to 92.66           44.05 to 77.49
   Third bank macros, x          108.86 to 125.58         93.69 to 110.41
   Command queue, x              141.79 to 175.23         126.62 to 160.06
   Band between banks, y         44.16 to 117.02 (72.9)   44.16 to 104.59 (60.4)
   ============================= ======================== ========================

Every channel beside a macro is 16.2 um wide, so none was closed. The
channel between bank 0's third macro and the command queue is only 11.8 um
tall, where the two overlap. The clock pins lie at x 78.57 to 92.61 um about
the middle of the north edge (89.2 um), and 6 VDD and 6 VSS bumps of the
50 um grid fall on the die. The floorplan check passes the placed trial at
61.3%, in the placed band of 60.0% to 64.2%, after failing on release 1.0's
outline as its bad case. In the final outline of 178.74 x 149.04 um the
same rules move each macro by at most 0.324 um east and 0.288 um north
(record C3).

2 Outline from the Routed Area
==============================

The outline is fixed from the routed instance area, counted as the
project's utilization check counts it (cells, taps and macros over the
core). The check was run on the placed DEF and on the trial's DEF, as below.

.. table:: Instance area in the trial's outline (um2)

   ============================= ========= ====== ======== =========== ===========
   Stage                         Cells     Taps   Macros   Total       Utilization
   ============================= ========= ====== ======== =========== ===========
   Placed (``3_detail_place``)   7,809.3   119.9  7,490.6  15,419.8    61.32%
   After repair at global route  8,463.6   119.9  7,490.6  16,074.1    63.92%
   ============================= ========= ====== ======== =========== ===========

Placement to routing grew the instances by 654.3 um2 (2.60 points), against
the 950 um2 (3.2 points at 54%) that release 1.2 measured. A core at
exactly 64% of 16,074.1 um2 would be 25,115.8 um2, a die of about
178.4 x 148.6 um. Snapped to rows, that die is one row (0.27 um) lower than
the trial's and would read 64.04%. The trial's outline, at 63.92%, was kept
because it was measured through routing, and layout C2 was built in it. Two
other ways of sizing were worked out and not built. Release 1.2's growth of
950 um2 gives a die of about 179.9 x 150.0 um (26,984 um2), over the locked
26,900 um2, on which the block would route at 62.84%. The placed area alone
gives about 174.8 x 145.7 um (25,459 um2), under the locked 26,100 um2, and
66.72% routed.

Once the port buffers were held at their pins, the same outline routed at
64.21%, over the band. The outline was then derived again from that layout's
routed area and fixed at 178.74 x 149.04 um (record C3).

3 Trial Runs
============

``flow/global_route_trial.tcl`` runs the routing stage's global route and
its repair on the tree step's database, keeps an overflowing route so that
it can be seen, and times the design before and after the repair.
``scripts/route_density.py`` then reads the router's guides and the DEF and
writes the demand by layer, the maps ``5_1_trial_routes_congestion.png`` and
``5_1_trial_routes_density.png`` and the cell density by region. Each run
first gives the script a truncated guide, and it failed there as it must
(``unparsed guide line``). This record gives two runs of ``make
compact-global-route`` on 2026-12-26, at the times below (UTC, read from the
modification times of the make logs less the stage's logged duration).

.. table:: Runs of the trial

   ============ =========== ==================== ==============================
   Run          Time        Outline (um)         Database
   ============ =========== ==================== ==============================
   First trial  20:02-20:03 178.416 x 148.770    Tree step of layout C2
   Rerun        21:38-21:39 178.740 x 149.040    Tree step of layout C5
   ============ =========== ==================== ==============================

The first trial judged the floorplan that layouts C2 and C3 used. Its
floorplan and placement DEFs are byte for byte those of the five tree trials
of record C2, whose own routing stages had already routed it globally. The
rerun judges the release's layout C5, with its port buffers held at their
pins and its tree aimed at 50 ps (record C3). The rerun wrote over the first
trial's files in ``build/compact/pnr/reports/5_1_trial*``, so those files
now hold the rerun. The first trial's figures below were read from them
before that, and cannot be read again. The maps
``runs/compact_congestion.png`` and ``runs/compact_density.png`` are copies
of the rerun's, taken after it ended. Every figure below names its run.

4 Results
=========

4.1 Congestion
--------------

The router's counts of gcell edges over their adjusted capacity are given
below. Every such edge kept free tracks in its real capacity, so neither run
overflows. The incremental route after the repair first logged an
overflow on the nets that it reopened (345 in the first trial, 359 in the
rerun) and then rerouted them with the nets around the congestion.

.. table:: Gcell edges over the adjusted capacity

   ================================= =================== ===================
   Figure                            First trial         Rerun
   ================================= =================== ===================
   First global route                30 edges, 31 tracks 72 edges, 74 tracks
   After the repair                  29 edges, 30 tracks 43 edges, 43 tracks
   Edges without free tracks         0                   0
   Gcells in the congestion report   27 (20 H, 7 V)      41 (37 H, 4 V)
   ================================= =================== ===================

The first trial's 27 gcells, of 0.57 um, were each over by one or two
tracks. They lay between x 92.9 and 122.0 um: 16 on the east edge of bank
0's third macro, from the band to the core's north edge, 7 in the channel
from that macro to the queue, and 4 at the east end of the band. The worst
read capacity 23 and usage 25 horizontally at (109.44, 103.74).

The rerun's 41 gcells lie as below (``5_1_trial_congestion.rpt``). Two read
capacity 19 and usage 21 at (110.01, 102.60) and (110.01, 103.17), and every
other is over by one track.

.. table:: Gcells of the rerun's congestion report

   ================================================= === === ==================================
   Place                                             H   V   Gcells (um)
   ================================================= === === ==================================
   East edge of bank 0's third macro                 23  0   x 109.4 to 110.0, y 99.2 to 119.7
   East edge of bank 1's third macro                 5   0   x 108.9 to 110.0, y 33.6 to 37.1
   Mouth of the channel from bank 0's third macro    1   4   x 111.7 to 116.3, y 98.6 to 104.3
   to the queue
   East end of the band                              6   0   x 88.4 to 99.2, y 84.4 to 99.8
   West strip beside the session table               2   0   x 25.65, y 82.1 and 84.4
   ================================================= === === ==================================

For comparison, the routing stage of release 1.0's layout (L7) has 70 edges
over the adjusted capacity at its first route and 49 after repair, and that
of the grade's layout (A8) 246 and 86. The rerun's counts, 72 and 43
edges, are those that the routing stage of layout C5 logged itself.

4.2 Demand by layer
-------------------

The guide-based estimate counts, on each layer, the distinct nets whose
guide covers a gcell, against the layer's preferred-direction tracks less
the adjustment. Each of the 81,693 gcells is counted once a layer. The two
runs' ``5_1_trial_routes.txt`` give the following.

.. table:: Guide demand by layer (estimate)

   ===== ===== ================ ================ ================ ================
   Layer Dir   Peak, first      Peak, rerun      Over 100%, first Over 100%, rerun
   ===== ===== ================ ================ ================ ================
   M2    H     314.3%           285.7%           14,158           14,284
   M3    V     230.8%           230.8%           14,631           15,252
   M4    H     156.2%           187.5%           1,771            1,960
   M5    V     155.6%           155.6%           1,352            1,492
   M6    H     147.1%           147.1%           700              670
   M7    V     125.0%           125.0%           278              252
   ===== ===== ================ ================ ================ ================

The rerun's report reads::

    layer  dir   tracks  adjust   gcells    capacity     demand   peak %    >80%    >90%   >100%
    M4     H       3105    0.20    81693      777492     237285    187.5    7892    4456    1960
    M5     V       3724    0.25    81693      728973     183793    155.6    7171    4127    1492
    M6     H       2329    0.15    81693      619630     183023    147.1    4175    3797     670
    M7     V       2793    0.20    81693      583178     123658    125.0    6188    2384     252

M2 and M3 read far higher than the router's own figures. A pin's via stack
puts its net on M2 and M3 in the gcell of the pin, and no layer's capacity
is reduced for straps or macro obstructions, so the counts over 100% on M2
and M3 say little. M4 to M7 are the better guide. In the rerun about 10%
more gcells are over 100% on M4 and M5, and fewer on M6 and M7.

Read from the rerun's map, ``runs/compact_congestion.png``, the horizontal
demand runs highest over the east half of the band, from about x 74 um to
the command queue, and north of the queue beside bank 0's third macro. The
vertical demand runs highest in the channels on both sides of the third bank
macros, through the band, with a narrower column along the west edge of the
bank pairs. The router's gcells lie where these areas meet. The first
trial's map, read before it was overwritten, showed the same areas.

4.3 Cell density
----------------

The standard-cell density by region after the repair, over the free rows
(less the macros and their halos), is given below from the two runs'
``5_1_trial_routes.txt``. The regions follow the macros, so their boxes
differ a little between the outlines.

.. table:: Standard-cell density by region after the repair

   ================== ====================== ====================== ========= =========
   Region             Cells / free, first    Cells / free, rerun    First     Rerun
                      (um2)                  (um2)
   ================== ====================== ====================== ========= =========
   West strip         2,775.7 / 5,349.9      2,788.9 / 5,407.8      51.9%     51.6%
   Band               2,550.9 / 3,942.1      2,574.1 / 3,960.3      64.7%     65.0%
   Third macros to    1,364.3 / 2,151.8      1,426.8 / 2,156.2      63.4%     66.2%
   queue
   East of the queue  445.6 / 2,247.7        438.2 / 2,252.3        19.8%     19.5%
   Core               8,463.6 / 16,848.4     8,457.5 / 16,942.3     50.2%     49.9%
   ================== ====================== ====================== ========= =========

The west strip, which lost about a third of its width, is filled to about
52% in both runs, below the band's 65%. The rerun's map,
``runs/compact_density.png``, shows its densest bins on both sides of the
session table.

4.4 Timing
----------

The trial times both modes with global-route parasitics, 5% OCV and the
uncertainties, before and after the routing stage's repair
(``5_1_trial.rpt``). The rerun's report reads::

    Global route, before repair
      func_ss  setup WNS    -37.8  TNS      -59.0  hold WNS     22.7  TNS        0.0
      func_ff  setup WNS    259.1  TNS        0.0  hold WNS     -1.8  TNS       -1.8
      shift_ff setup WNS   1977.2  TNS        0.0  hold WNS     -1.8  TNS       -1.8
      slew violations 183, capacitance violations 0
    Global route, after the routing stage's repair
      func_ss  setup WNS     22.3  TNS        0.0  hold WNS     35.3  TNS        0.0
      func_ff  setup WNS    264.4  TNS        0.0  hold WNS     10.8  TNS        0.0
      shift_ff setup WNS   2006.5  TNS        0.0  hold WNS     10.8  TNS        0.0
      slew violations 0, capacitance violations 0

The two runs compare as below.

.. table:: Timing at global route (ps)

   ========================================= ============= =============
   Figure                                    First trial   Rerun
   ========================================= ============= =============
   Setup at SS before repair (TNS)           -12.8 (-14.6) -37.8 (-59.0)
   Hold at FF before repair, func and shift  -1.8, -2.3    -1.8, -1.8
   Slew violations before repair             0             183
   Setup at SS after repair                  +18.4         +22.3
   Hold at FF after repair, func and shift   +13.8, +13.8  +10.8, +10.8
   Hold buffers added (endpoints)            1,473 (44)    1,702 (57)
   Slew and capacitance violations after     0             0
   ========================================= ============= =============

In the first trial three endpoints missed setup before the repair, the worst
in the response builder's FIFO count. The repair resized 7,572 cells (4,438
of them to another threshold voltage), added 222 buffers and removed 71. In
the rerun five endpoints missed setup, the worst at
``u_command_queue.notice_error_q``, and the repair resized 4,633 cells
(3,046 to another threshold voltage), added 54 buffers and removed 90. The
rerun's 183 slew violations before the repair are gone after it. The worst
paths at SS after the repair are listed below.

.. table:: Worst setup paths at SS after the repair

   ===== ==================================================== ======================================================= =====
   Run   Start                                                End                                                     Slack
   ===== ==================================================== ======================================================= =====
   First ``u_seq_window.u_table.gen_regfile[1].u_regfile``    ``u_seq_window.bypass_word_q[93]``                      +18.4
   First ``u_command_queue.notice_pending_q[188]``            ``u_command_queue.u_notice_finder.group_first_q[2][1]`` +18.6
   First ``u_seq_window.bypass_hit_q``                        ``u_seq_window.u_table.gen_regfile[0].u_regfile``       +19.1
   Rerun ``u_task_manager.gen_slot_group[13].state_q[30][0]`` ``u_task_manager.u_allocator.group_first_q[6][0]``      +22.3
   Rerun ``u_seq_window.u_table.gen_regfile[0].u_regfile``    ``u_seq_window.bypass_word_q[62]``                      +24.0
   Rerun ``u_command_queue.notice_slot_q[2]``                 ``u_command_queue.notice_error_q``                      +25.0
   ===== ==================================================== ======================================================= =====

In both runs the worst core_clk paths are the session update around the
register files, the command queue's notice logic and the task manager's
allocator.

4.5 Unit placement
------------------

The first trial's placement picture log assigns each logic cell to a unit
and finds its clusters, as follows (centres in um). The picture was not made
again for the rerun's placement.

.. table:: Unit placement of the first trial (``picture.log``)

   ================== ======= ============== =====================================================
   Unit               Cells   Centre         Clusters (cells at centre)
   ================== ======= ============== =====================================================
   task_manager       26,248  (95.1, 73.6)   One
   command_queue      4,591   (122.9, 87.6)  2,246 at (146.2, 110.0), 1,387 at (105.7, 31.9),
                                             600 at (88.7, 133.5)
   segmenters         5,547   (61.8, 46.5)   4,087 at (40.2, 56.7), 1,141 at (132.5, 17.5)
   control_regs       2,640   (20.4, 106.5)  2,401 at (19.8, 103.2), 215 at (26.4, 144.2)
   seq_window         2,297   (21.2, 90.9)   One
   rx_parser          2,241   (74.4, 120.1)  1,287 at (30.4, 124.1), 432 at (162.8, 91.4),
                                             292 at (126.6, 138.7)
   response_builder   2,019   (32.9, 56.5)   1,166 at (9.2, 34.9), 589 at (62.0, 91.4)
   wr_arbiter         1,280   (31.5, 57.6)   899 at (14.8, 62.6), 197 at (77.3, 45.0)
   ================== ======= ============== =====================================================

The task manager fills the band and the space around the third macros. The
west strip holds the parser's main cluster, the session table with
``seq_window`` beside it, ``control_regs``, and the main clusters of the
arbiter, the response builder and the segmenters. This follows the data flow
of the released floorplan. The picture of layout C5,
``runs/layout_compact.png``, shows the same arrangement.

5 Decision
==========

The first trial met the conditions for detailed routing. No edge overflowed
its real capacity, and after the routing stage's repair at global route,
where the routing stage applies its gates of -20 ps of setup and -5 ps of
hold, every scene met setup and hold (FERRET-ISER Specification, section
16.2). Before the repair setup missed by 12.8 ps and hold by 2.3 ps.
The released arrangement of the macros was therefore kept. The second
arrangement that the specification names for an overflowing west strip or
band (the third macro of each bank moved beside the command queue) was not
built, because nothing overflowed, and the two floorplans were not compared.
Layout C2 was routed in detail on this floorplan.

The rerun on layout C5 leaves the decision as it was. It has more edges over
the adjusted capacity, none without free tracks. Its setup misses by
37.8 ps before the repair, and the routing stage's repair brings it to
+22.3 ps, well inside the gate, so layout C5 was routed in detail, with no
violation (record C3).
The trial's figures are compared with the derivative's budgets below.

.. table:: Trial against the derivative's budgets

   ============================================= ================ ============ ============
   Figure                                        Budget           First trial  Rerun
   ============================================= ================ ============ ============
   Global-route overflow before detailed routing 0                0            0
   Utilization, placed                           60.0% to 64.2%   61.32%       61.07%
   Utilization after repair at global route      64% within 0.2   63.92%       63.66%
   Setup at SS (ps), after repair                0 or more        +18.4        +22.3
   Hold at FF (ps), after repair                 +6 or more       +13.8        +10.8
   Die area (um2)                                26,100 to 26,900 26,542.9     26,639.4
   ============================================= ================ ============ ============

The routed band applies to the final layout. The rerun's 63.66% rises to
64.04% in layout C5, where the ECO stage adds hold buffers (record C3).

6 Not Checked
=============

* The first trial's reports, maps and placement picture were overwritten by
  the rerun, so its figures come from reading them at the time and cannot be
  read again from the working build. The copies in ``runs/`` are the
  rerun's.
* A third run of the trial, at 21:04 on layout C4's tree database, left no
  figures in this record, because the rerun overwrote its reports.
* The first trial ran after the tree trials of record C2, and not before
  them. The tree trials used the same floorplan and placement, and trials C
  and E were routed globally and in detail before this trial ran.
* The rerun's setup miss before the repair (-37.8 ps) and its 183 slew
  violations were not listed by pin, and their place was not traced. The
  repair cleared both.
* The demand by layer is an estimate from the guides. It does not deduct
  straps or macro obstructions, and M2 and M3 count pin via stacks. Only the
  router's own figure decides the overflow.
* The overflow that the incremental route logged before it rerouted (345 and
  359) was not traced. The routing stages of the layouts log the same kind
  of figure.
* Timing at global route rests on estimated parasitics, and the paths
  through the SRAMs and register files rest on their typical-only views
  (estimates).
* The units of 77% of the logic cells were assigned from their neighbours,
  since their names do not carry the unit, so the clusters are approximate.
  The parser's two small clusters at the east edge and north of the queue
  were not traced.
