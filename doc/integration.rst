.. ===========================================================================
.. integration.rst -- FERRET-ISER notes for chip integration
.. ===========================================================================

===============================
FERRET-ISER Integration Notes
===============================

1 Block
=======

FERRET-ISER is delivered as one flat hard block, ``ferret_iser``, that serves
one 200 Gb/s port. The adapter uses two instances, one for each port. The
block holds 12 SRAM macros and about 59,700 placed cells. Signals use M1 to M7
inside the block. M8 and M9 carry the chip's grid over the block, and the chip
routes no signal over it. The SRAM macros are the kit's ``fakeram_256x64`` and
``fakeregfile_64x64``, which have abstracts and timing views but no layout.
The block's GDS holds them as empty cells at their placed positions.

Ports, formats and registers are given in the FERRET-ISER Interface
Specification. These notes give what the chip must provide around the block.
Release 1.1 differs from release 1.0 only in the event counters and in the
views, as section 11 gives.

The outline is fixed at RTL freeze by the FERRET-ISER Specification, section
6.2. The floorplan script snaps it to the grid, the die's width to the
0.054 um placement site and its height to the 0.27 um row, with the core
8 rows (2.16 um) inside the die on every side. The outline is listed below
with that of layout L7, the final layout (commit 2c3e075), from which every
layout figure in these notes is taken.

.. table:: Outline

   ==================== ============= =============== ==============
   Item                 Frozen        Floorplan       Layout L7
                        outline       script
   ==================== ============= =============== ==============
   Die width            193.6 um      193.590 um      193.590 um
   Die height           161.3 um      161.190 um      161.190 um
   Core width                         189.270 um      189.270 um
   Core height                        156.870 um      156.870 um
   Cell rows                          581             581
   ==================== ============= =============== ==============

The die of layout L7 is read from its DEF by ``scripts/pin_groups.py``, and
its core and rows from the rows of the same DEF. Sign-off run S9 reports the
same die and core. Every coordinate in these notes counts from the
lower left corner of the die, which is the block's origin.

2 Edges and Pin Groups
======================

The transport engine abuts the west edge and the command processor lies
across the die to the east. Control, clocks, resets and scan enter on the
north edge, and the south edge has no pins. Each pin sits on a track of its
layer, and the pins of a group alternate between the two layers of their
edge.

The pin groups of layout L7 are listed below, as ``scripts/pin_groups.py``
reads them from its DEF. A position runs along the edge from the origin (y on
the west and east edges, x on the north edge) and is given for the first and
the last pin of the group, in the order of the table.

.. table:: Pin groups (layout L7)

   ===== ============================= ==== ========= ======= ======
   Edge  Group                         Pins From (um) To (um) Layers
   ===== ============================= ==== ========= ======= ======
   West  ``rx_`` receive stream        299  158.9     109.9   M4, M6
   West  ``tc_`` transport completions 66   109.8     99.1    M4, M6
   West  ``wr_`` work requests         258  98.9      56.7    M4, M6
   West  ``rs_`` response sends        331  56.5      2.2     M4, M6
   North scan pairs 0 to 7             16   2.4       9.2     M5, M7
   North ``axil_`` control port        106  9.7       57.9    M5, M7
   North ``test_mode``                 1    94.9      94.9    M5
   North ``ctrl_rst_n``                1    97.2      97.2    M7
   North ``ctrl_clk``                  1    99.6      99.6    M5
   North ``core_clk``                  1    101.9     101.9   M7
   North ``core_rst_n``                1    104.3     104.3   M5
   North ``scan_en``                   1    106.6     106.6   M7
   North scan pairs 8 to 15            16   128.7     189.4   M5, M7
   East  ``cq_`` command queue         258  122.5     66.8    M4, M6
   East  ``cs_`` command status        130  66.5      38.5    M4, M6
   ===== ============================= ==== ========= ======= ======

The transport engine's pins must face the west pins in the same order, from
north to south. The west groups spread over the whole height of the core,
and the east groups lie beside the command queue, centred on the core's
height. On the north edge the scan pairs 0 to 7 and the control port lie west
of task bank 0, and the scan pairs 8 to 15 east of it. The test, reset and
clock pins sit at the middle of the north edge, over the channel inside
bank 0 (x = 92.7 to 108.9 um). The chip's clock wires must reach the two
clock pins from the north.

3 Clocks
========

3.1 Clock ports
---------------

The block has two clock ports, listed below. Their pins are given in
section 2.

.. table:: Clock ports

   ========== ============ =========== ================================
   Port       Frequency    Period      Requirement
   ========== ============ =========== ================================
   core_clk   937.5 MHz    1.06667 ns  From the chip's clock
   ctrl_clk   468.75 MHz   2.13333 ns  Divided from core_clk by the
                                       chip, in phase as in section 3.2
   ========== ============ =========== ================================

Each port drives its own tree inside the block. In shift mode both ports
carry the same 200 MHz scan clock.

3.2 Phase rule
--------------

Each rising edge of ctrl_clk must coincide at the block's ports with every
second rising edge of core_clk. The block finds the control phase itself
from a toggle flop in the control domain (FERRET-ISER Specification, section
4.2), so either core_clk edge of a pair may be the aligned one. The block
treats the two clocks as related synchronous clocks and has no synchronizer
between them. Its constraints assume that the edges coincide at its ports.
Any offset between them at the boundary adds directly to the skew of the
paths between the domains, and the chip's flat timing must cover it. In shift
mode the scan clock must reach both ports with coincident edges for the same
reason.

3.3 Insertion delay and skew
----------------------------

The insertion delay is the arrival of the rising clock edge at a sink,
counted from the clock port and taken midway between the early and the late
arrival with the 5% on-chip variation. It is the same arrival from which the
port budgets of section 5 count. The skew is the spread of those arrivals
over the sinks. The flops and the SRAM clock pins are given apart. The 12
macros have 14 clock pins, because each register file has a read and a write
clock.

The figures of release 1.2 (ECO 2's layout) are listed below, as the clock
report of section 9 gives them with extracted parasitics and one corner
loaded in each timing session (run O6).

.. table:: Clock insertion delay and skew in ps (release 1.2)

   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======
   Mode   Clock     Port      Sinks     Count  SS      SS      SS      SS      FF      FF      FF      FF
                                               min     mean    max     skew    min     mean    max     skew
   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======
   func   core_clk  core_clk  Flops     9526   373.4   392.5   407.5   34.1    202.5   215.7   224.2   21.7
   func   core_clk  core_clk  SRAM pins 14     348.1   380.4   404.8   56.8    185.4   205.0   218.9   33.5
   func   ctrl_clk  ctrl_clk  Flops     707    403.9   418.1   419.9   15.9    224.5   230.5   233.0   8.4
   shift  scan_clk  core_clk  Flops     9526   373.4   392.5   407.5   34.1    202.5   215.7   224.2   21.7
   shift  scan_clk  core_clk  SRAM pins 14     348.1   380.4   404.8   56.8    185.4   205.0   218.9   33.5
   shift  scan_clk  ctrl_clk  Flops     707    403.9   418.1   419.9   15.9    224.5   230.5   233.0   8.4
   shift  scan_clk  both      Flops     10233  373.4   394.2   419.9   46.4    202.5   216.7   233.0   30.5
   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======

The shift-mode figures equal the functional ones, because test mode changes
only the enables of the clock gates and not the tree. The mean of ctrl_clk
lies 25.6 ps after that of core_clk at SS and 14.8 ps after it at FF, within
the 53 ps that the FERRET-ISER Specification, section 5.3, allows. An offset
between the two clocks at the ports adds to these figures (section 3.2). The
six task-bank SRAMs clock 24 to 39 ps earlier than in release 1.1 (section
12), so the SRAM clock pins arrive on average 12.1 ps before the core_clk
flops at SS and 10.7 ps before them at FF, and spread wider. These SRAM
figures rest on the macros' typical-only views and are estimates. With the
derate applied in full, the earliest early arrival at a core_clk flop is
344.4 ps at SS and 186.7 ps at FF, and the latest late arrival 438.5 ps at
SS and 241.8 ps at FF.

The Liberty views carry the insertion delay in their arcs. They are written
without a driving cell at the clock ports, so the chip's own clock driver
counts once.

4 Resets
========

The block has one active-low reset for each clock. Their requirements are
listed below.

.. table:: Reset ports

   ============ ============ ============================== ================================
   Port         Domain       Minimum low time, with both    Domain leaves reset
                             clocks running
   ============ ============ ============================== ================================
   core_rst_n   core_clk     16 core_clk cycles             At the second core_clk rising
                                                            edge after release
   ctrl_rst_n   ctrl_clk     8 ctrl_clk cycles (16 core_clk At the second ctrl_clk rising
                             cycles)                        edge after release
   ============ ============ ============================== ================================

Assertion is asynchronous. The block takes it at the first rising edge of
the domain's clock after it, where each port of the domain takes its last
transfer. The valid and ready outputs then fall just after that edge, and
no port of the domain accepts a transfer until the domain leaves reset.
Every valid and ready output changes only just after a rising edge of its
own clock. The minimum length covers the longest chain that a reset must
clear, the core reset's effect on the epoch in 8 core_clk cycles, doubled
(FERRET-ISER Specification, section 4.5). The two synchronizer cycles after
release come on top.

At power-up, and for any reset of the whole block, the chip must follow the
sequence below.

#. Start core_clk and ctrl_clk in phase as in section 3.2.
#. Assert both resets, at any time, before or after the clocks start.
#. Hold both low for at least 16 core_clk cycles while both clocks run.
#. Release them together or in either order. Each domain leaves reset at the
   second rising edge of its own clock after its release, and the epoch is
   then 0.
#. A port may take its first transfer in the first cycle after its domain
   leaves reset. The first ``rx_`` beat after a core reset is taken two
   cycles after release at the earliest.

Either reset may also be asserted alone at any time, for the same minimum
length. The effect of each reset, alone and together, is given in the
FERRET-ISER Interface Specification, section 8.3. The chip must meet the
following rules around the resets.

* The transport engine's ends of ``rx_``, ``wr_``, ``tc_`` and ``rs_`` are
  reset with ``core_rst_n``, that is, whenever ``core_rst_n`` is asserted.
  No packet is then left half sent across a core reset.
* After both resets together the epoch restarts at 0. The command processor
  and the transport engine must discard every earlier command, start and
  work request before both resets are released.
* The epoch wraps after 16 core resets alone. No neighbour may hold work
  from before the last 15 core resets.
* The AXI4-Lite master must be reset with ``ctrl_rst_n``, or drop a
  transaction that is in progress after the first ``ctrl_clk`` edge after
  the assertion, because the block takes no transfer from then on.

After a core reset alone, late statuses on ``cs_`` and late reports on
``tc_`` carry an old epoch and are dropped by the block, so the command
processor and the transport engine need not be reset with it.

5 Port Budgets, Drivers and Loads
=================================

The block is timed with the external budgets below, which the neighbours
must meet. Every budget counts from the clock edge at the block's registers,
which comes the mean insertion delay of section 3.3 after the edge at the
clock port. In layout L7 that is 393.9 ps for core_clk and 417.9 ps for
ctrl_clk at SS, and 215.5 ps and 230.4 ps at FF. Sign-off takes its own mean
over the registers of each clock, and its figures are given at the end of
this section.

.. table:: Port budgets and assumed drivers and loads

   ================= ======== ================ ============ ====================== ===========
   Ports             Clock    Outside the      Outside the  Driver at each input   Load at
                              block, func      block, shift                        each output
   ================= ======== ================ ============ ====================== ===========
   West streams      core_clk 427 ps (40%)     2.0 ns       ``BUFx4_ASAP7_75t_R``  3 fF
   East streams      core_clk 533 ps (50%)     2.0 ns       ``BUFx4_ASAP7_75t_R``  10 fF
   Control port      ctrl_clk 1.07 ns (50%)    2.0 ns       ``BUFx4_ASAP7_75t_R``  3 fF
   Scan ports        core_clk 533 ps (50%)     2.0 ns       ``BUFx4_ASAP7_75t_R``  3 fF
   ================= ======== ================ ============ ====================== ===========

The west streams are ``rx_``, ``tc_``, ``wr_`` and ``rs_``, the east streams
``cq_`` and ``cs_``, the control port ``axil_`` and the scan ports
``scan_in`` and ``scan_out``. In shift mode every budget is 2.0 ns, 40% of
the 5.0 ns period, on the scan clock.

An input must arrive at the block's pin within the outside budget of the
clock edge at the block's registers, and the neighbour must capture an output
within the same budget, its setup included. For the east streams the 533 ps
include the wire across the die and its repeaters. The minimum delays are 0,
so the neighbours must hold their outputs to the block until the clock edge
at the block's registers and need no hold time beyond that edge for the
block's outputs. A weaker driver or a larger load than the table gives must
be checked in the chip's timing.

The port registers of each interface must lie within 5% of the period of
their clock's mean arrival, 53 ps for core_clk, 107 ps for ctrl_clk and
250 ps for the scan clock. The mean arrival and the largest offset of a port
register from it in layout L7, as sign-off run S9 measured them, are listed
below in ps.

.. table:: Mean clock arrival at the registers and port-register offset in ps (layout L7, run S9)

   ====== ========= ======= ======= ======= ======= ======= ======= =======
   Mode   Clock     SS      SS      TT      TT      FF      FF      Limit
                    mean    offset  mean    offset  mean    offset
   ====== ========= ======= ======= ======= ======= ======= ======= =======
   func   core_clk  392.9   21.6    279.2   16.5    215.7   13.7    53.3
   func   ctrl_clk  416.1   12.4    297.4   6.1     230.0   3.3     106.7
   shift  scan_clk  394.5   23.2    280.4   17.9    216.7   14.7    250.0
   ====== ========= ======= ======= ======= ======= ======= ======= =======

Sign-off's means lie within 1.8 ps of those of section 3.3. No port register
is over its limit, of 1,058 on core_clk, 95 on ctrl_clk and 1,153 in shift
mode.

The resets are asynchronous. In functional mode ``core_rst_n`` and
``ctrl_rst_n`` reach only their synchronizers inside the block, bounded at
one period of the reset's own clock (1,066.665 ps and 2,133.33 ps), and at
2.5 ns in shift mode, without a hold check. Every output is launched by a
flop of its clock, the masked valid and ready outputs included, so the
chip's reset tree needs no timing against the block's clocks. The block's timing assumes ``BUFx4_ASAP7_75t_R``
and 3 fF at the clock, reset and test ports as well. ``test_mode`` and
``scan_en`` are held constant by case analysis in each mode and are not
timed, so the chip must change them only while the block's clocks are
stopped.

6 Power
=======

6.1 Supply straps
-----------------

The block has one supply pair, VDD and VSS. Its grid runs from the M1 and M2
rails through straps on M5, M6 and M7 to the M8 and M9 straps listed below,
which the chip's grid must meet at the same pitch. The supply pins of the
block are its M8 and M9 straps. The M9 straps run over the whole height of
the core. From release 1.1 the abstract obstructs M8 and M9 outside the
straps, so the chip's grid meets them from above, through V9 on their pin
shapes, and not from the block's edge (section 7.1).

.. table:: M8 and M9 straps

   ====== =========== ======= ================================== ================================
   Layer  Direction   Width   Arrangement                        Centres in layout L7
   ====== =========== ======= ================================== ================================
   M8     Horizontal  2.0 um  One VDD and one VSS strap, 1.0 um  VDD at y = 3.16, 23.5, 48.5,
                              apart, along every line at y = 0,  73.5, 98.5, 123.5 and 148.5 um,
                              25, 50 ... um (each bump row and   VSS 3.0 um above each
                              midway), VDD 1.5 um below the line
                              and VSS 1.5 um above it
   M9     Vertical    2.0 um  Four interleaved VDD and VSS       VDD at x = 3.16 to 21.16,
                              pairs, 1.0 um apart at a pitch of  39.5 to 57.5, 89.5 to 107.5
                              6.0 um, a 23 um group centred on   and 139.5 to 157.5 um, every
                              each bump column (x = 0, 50, 100,  6.0 um, VSS 3.0 um east of each
                              150 um)
   ====== =========== ======= ================================== ================================

A pair or group whose bump line lies on the core's edge, or beyond it, moves
inside the core. This moves the M8 pair of the row y = 0 and the M9 group of
the column x = 0, which is why their straps start at 3.16 um. The straps are
read from the DEF of layout L7 by ``scripts/pin_groups.py``, which finds 7
M8 and 16 M9 straps of each rail. The deck allows M8 and M9 at most 2 um
wide, so the M9 metal under each bump column is split into four pairs, 8 um
of each rail.

6.2 Bump sites
--------------

The package's bumps are expected on one 50 um grid aligned to the block's
origin, with VDD and VSS alternating. A site at (x, y) carries VDD when
(x + y) / 50 is even, so the origin is a VDD site and bumps of the same rail
are 70.7 um apart. The sites over the block, on layout L7, are listed below.

.. table:: Bump sites over the block

   ============ ======== ======== ======== ========
   y (um)       x = 0    x = 50   x = 100  x = 150
   ============ ======== ======== ======== ========
   150          VSS      VDD      VSS      VDD
   100          VDD      VSS      VDD      VSS
   50           VSS      VDD      VSS      VDD
   0            VDD      VSS      VDD      VSS
   ============ ======== ======== ======== ========

The IR analysis feeds each site through one source, a square as wide as the
strap (2 um), on the nearest M9 strap of the site's rail and inside the
core. The chip must place the block in R0 with its origin on a VDD site of
the bump grid. A mirrored copy changes which sites fall on which straps, and
needs its own IR analysis. Bumps beyond the die also feed the chip's grid
but are not counted, so the analysis is pessimistic near the north and east
edges.

6.3 IR drop
-----------

The block takes a static drop of 3% per rail at 1.25 times its full-load
power as its share of the chip's supply budget, which is 2.4% or 16.8 mV of
the 0.70 V supply at TT at full-load power (FERRET-ISER Specification,
section 7.3). Drop in the package and in the chip's grid outside the block
adds to the block's own and must come out of the rest of the chip's budget.
The block's figures on layout L7 are listed below.

.. table:: Static IR drop at TT, 0.70 V (layout L7)

   ======================== ================ =============== ============== =================
   Analysis                 Load             Worst drop      Worst pin (um) Made by
   ======================== ================ =============== ============== =================
   Project IR check, VDD    1.25 x full load 1.05% (7.34 mV) 127.82, 131.49 Run O4
   Project IR check, VSS    1.25 x full load 1.07% (7.50 mV) 16.58, 96.66   Run O4
   Project IR check, VDD    Full load        0.84% (5.87 mV) 127.82, 131.49 Run O4
   Project IR check, VSS    Full load        0.86% (6.00 mV) 16.58, 96.66   Run O4
   Sign-off IR check, VDD   Full load        0.86% (6.01 mV) 127.82, 131.49 Run S9
   Sign-off IR check, VSS   Full load        0.90% (6.27 mV) 16.58, 96.66   Run S9
   ======================== ================ =============== ============== =================

The share at 1.25 times full load is judged on the project's check. Its
figures come from run O4 on layout L7, with the check as corrected in commit
8e2ad03, which feeds every bump through a strap-wide source. The earlier
check fed only four of the eight bumps of each rail, so the IR figures of
the runs before O4 are not valid (FERRET-ISER Specification, section 7.3). The two
analyses find the worst pin of each rail at the same place. Sign-off's
figures lie 2% to 5% above the project's, mainly because it takes a higher
sheet resistance for M8 and M9.

The full-load power behind these figures is 16.14 mW at TT, macros included
(sign-off run S9), and 16.11 mW in the project's check. Its SRAM part of
7.98 mW (7.91 mW in the project's check) rests on the macros' typical-only
view, so every drop figure is an estimate.

6.4 Workload power
------------------

The power of the three workloads of the FERRET-ISER Specification, section
8.4, is listed below in mW at TT, 0.70 V and 25 C. It comes from the final
netlist of layout L7, the layout flow's TT parasitics and the activity of
run O4, through ``scripts/workload_power.py``. The activity covers 39,975
core_clk cycles at full load, 43,972 at quarter load and 44,000 in idle.

.. table:: Workload power in mW (layout L7, run O4)

   ============================= ========== ============ ==========
   Figure                        Full load  Quarter load Idle
   ============================= ========== ============ ==========
   Clock network                 3.937      1.782        0.573
   Registers                     2.490      0.808        0.158
   Combinational logic           1.754      0.440        0.017
   Standard-cell leakage         0.023      0.024        0.024
   Standard cells                8.205      3.054        0.772
   Standard cells, share (limit) 100%       37.2% (40%)  9.4% (15%)
   SRAMs (estimate)              7.906      3.140        1.547
   Total (estimate)              16.111     6.194        2.319
   ============================= ========== ============ ==========

The clock network holds the tree buffers and the clock gates with the clock
nets that they drive, and the registers include their own clock pins. The
idle SRAM power is the macros' leakage alone, since no SRAM is enabled or
clocked in an idle cycle. The SRAM figures rest on the macros' typical-only
view.

7 Hand-off Views
================

``make views`` writes the hand-off views of releases 2.0, 2.1 and 2.2 into
``build/pnr/views``, ``build/grade/pnr/views`` and ``build/compact/pnr/views``
and checks them. None of them is kept in the repository.
Every timing session loads one corner only, because with several corners
loaded the timer gives the fast corner the slow corner's clock arrival. The
views are listed below with the script that writes each one and the check
that holds it.

.. table:: Hand-off views

   ======== =========================================== ============================== ====================================
   View     Files in each release's ``views`` folder    Written by                     Checked by
   ======== =========================================== ============================== ====================================
   GDS      ``ferret_iser.gds``                         Copy of ``6_final.gds``        Sign-off's drc and lvs, which read
                                                                                       ``6_final.gds``
   LEF      ``ferret_iser.lef``                         ``flow/views_abstract.tcl``    ``flow/views_abstract_check.tcl``
   Netlist  ``ferret_iser.v``                           Copy of ``6_final.v``          Read by the SDC and port checks
   SPEF     ``ferret_iser_ss.spef``, ``_tt``, ``_ff``   ``flow/views_parasitics.tcl``  Compared by hand with sign-off's
                                                                                       parasitics (section 7.2)
   Liberty  ``ferret_iser_ss.lib``, ``_tt``, ``_ff``    ``flow/views_timing.tcl``      ``flow/views_ports.tcl``
   Liberty  ``ferret_iser_shift_ss.lib``, ``_ff``       ``flow/views_shift.tcl``       ``flow/views_ports.tcl`` and
            (shift mode)                                                               ``flow/views_shift_check.tcl``
   SDC      ``ferret_iser_func_ss.sdc`` and so on, one  ``flow/views_sdc.tcl``         ``flow/views_sdc_check.tcl`` and
            for each mode and corner                                                   ``flow/views_sdc_compare.tcl``
   ======== =========================================== ============================== ====================================

The checks write ``views_abstract.rpt``, ``views_ports.rpt``,
``views_ports_shift.rpt`` and ``views_sdc.rpt`` in each layout's ``reports`` folder, and
``make views`` fails when any of them fails. The SDC check needs the report
of a sign-off run on the same ``6_final.def`` and constraint files, so
``make signoff`` comes first. Release 1.0's views were checked by run V1 on
layout L7, against sign-off run S9. Release 1.1's come from run V2 on the
ECO's layout, against run S13, and every check of that run passed. Those of
releases 2.0 to 2.2 come from run V13, against runs S55, S54 and S56, and
every check passed. Figures
marked L7 below come from V1, or from a ``make views`` on L7 by hand for the
obstructions and the shift-mode views, which release 1.1 added.

7.1 Abstract
------------

The abstract is OpenROAD's abstract of the final database with two changes.
Every M8 and M9 strap of VDD and VSS is a pin shape. M8 and M9 are obstructed
over the whole die outside those pin shapes, so that the chip's router finds
the straps as pins and cannot route anything else over the block on the
grid layers. The obstructions that the abstract writer puts over the straps
would hide the pins, so they are replaced by these.

The straps end inside the die. The M9 straps stop 2.151 um inside the north
and south edges. The M8 straps of VDD stop 2.16 um inside the west edge and
5.558 um inside the east edge, and those of VSS 4.688 um and 4.758 um. That
margin is obstructed as well. The chip's grid must therefore meet the
straps from above, through V9 on their pin shapes, and a strap of the chip
on M8 or M9 cannot run into the block from its edge.

The check reads the abstract back into the layout tool and compares it with
the final database: the die size, each pin's direction and placed shapes,
signal pins on M4 to M7 only, every M8 and M9 strap as a supply pin shape,
and no signal wiring on M8 or M9. On M8 and M9 it fails when an obstruction
overlaps a pin shape, when any area of the die is neither pin nor
obstruction, or when a track of the layout's grid, in either direction, is
free anywhere over the block. ``make views`` first runs it on two copies of
the abstract that ``tests/cases/views_abstract/bad_abstracts.tcl`` writes,
and it must fail on both. One has no obstructions on M8 and M9, which makes
it equal to release 1.0's abstract, and the other has one obstruction over
the whole die on each layer, which hides every strap. The pin shapes of
layout L7 are listed below.

.. table:: Pin shapes of the abstract (layout L7)

   ============ ======= ========
   Pins         Layer   Shapes
   ============ ======= ========
   VDD          M8      7
   VDD          M9      16
   VSS          M8      7
   VSS          M9      16
   Signal pins  M4      671
   Signal pins  M5      72
   Signal pins  M6      671
   Signal pins  M7      72
   ============ ======= ========

The grid layers of the abstract of layout L7 are listed below, as the check
reports them.

.. table:: Grid layers of the abstract (layout L7)

   ====== ========== ============ ================= =================
   Layer  Pin shapes Obstructions Free area (um2)   Free tracks
   ====== ========== ============ ================= =================
   M8     14         33           0                 0 of 4433
   M9     32         97           0                 0 of 4433
   ====== ========== ============ ================= =================

The copy without obstructions failed with 26,024.5 um2 free on M8 and
21,163.9 um2 on M9, and the covered copy with all 14 and 32 pin shapes under
an obstruction. In a scratch top with the block placed as a macro, the
router's DRC check found 8 shorts between the block and one signal wire
across it on each of M8 and M9, and none with release 1.0's abstract. That
trial was run by hand and is not part of ``make views``.
7.2 Parasitics
--------------

The kit has one set of extraction rules, so the three SPEF files hold the
same values. OpenROAD extracts them from ``6_final.def`` with the via
resistances of the kit's ``setRC.tcl``, as sign-off does. On layout L7 they
equal the parasitics of sign-off run S9 but for the date line. That
comparison is made by hand and is not part of ``make views``. The layout
flow's own ``6_final_*.spef`` come from the router's extraction, with which
the ECO stage of layout L7 read the functional setup slack at SS as 40.1 ps
against sign-off's 47.5 ps, so they are not handed off.

7.3 Timing Views
----------------

The Liberty views are written in functional mode at SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), from the functional constraints without
their driving cells. The port check reads the three views and the netlist
with the functional SDC. Every pin of the abstract must be a port of each
view, with a timing arc or constraint in every view or else a written reason
in ``flow/views_ports.tcl``. The netlist must bear out the kind of each
reason: a supply pin, an input under case analysis, an input that no logic
reads or an output held constant. The three views of layout L7 gave the
same result, which is listed below.

.. table:: Ports against the timing views (layout L7)

   ============================ ================================================= =====
   Arcs or reason               Ports                                             Count
   ============================ ================================================= =====
   Clock                        ``core_clk``, ``ctrl_clk``                        2
   Setup and hold, core_clk     Inputs of the streams and ``scan_in``             416
   Setup and hold, ctrl_clk     Inputs of the control port and ``scan_in``        59
   Setup only                   ``core_rst_n``, ``ctrl_rst_n``                    2
   Clock-to-output, core_clk    Outputs of the streams and ``scan_out``           666
   Clock-to-output, ctrl_clk    Outputs of the control port and ``scan_out``      40
   Reason: supply               VDD, VSS                                          2
   Reason: case analysis        ``scan_en``, ``test_mode``                        2
   Reason: not read             ``axil_araddr[1:0]``, ``axil_awaddr[1:0]``,       101
                                ``axil_wstrb``, ``rx_tuser[7:6]``,
                                ``cs_tdata[15:14]``, ``cs_tdata[63:24]``,
                                ``tc_tdata[11:0]``, ``tc_tdata[31:26]``,
                                ``tc_tdata[63:33]``
   Reason: constant             ``axil_bresp[0]``, ``axil_rresp``,                198
                                ``cq_tdata[1]``, ``cq_tdata[31:23]``,
                                ``cq_tdata[63:56]``, ``wr_tdata[171:160]``,
                                ``wr_tdata[255:231]``, ``rs_tdata[3:0]``,
                                ``rs_tdata[95:5]``, ``rs_tdata[159:128]``,
                                ``rs_tkeep[11:0]``, ``rs_tuser[39]``
   ============================ ================================================= =====

The reasons follow the formats of the FERRET-ISER Interface Specification,
sections 3.4, 5 to 7 and 9.

The shift-mode views are written at SS and FF from the shift-mode
constraints without their driving cells. Their session differs from the
functional one in two ways. With ``test_mode`` at 1 the timer passes no
clock edge through the kit's clock gates (section 7.4), so the session
reads the clock-gate copy of the sequential Liberty, as the SDC check does.
On layout L7 the copy changes only the minimum pulse width at ``core_clk``
(170.76 ps against 170.24 ps at SS), and every arc of a port is the same. The timer also gives a clock with two source ports one clock pin only,
and then relates the arcs of the control domain to ``core_clk``, which left
99 ports up to 75 ps off at SS. The session therefore splits the
scan clock into ``scan_clk`` on ``core_clk`` and ``scan_clk_ctrl`` on
``ctrl_clk``, with the same period and waveform, and the chip drives both
pins with its one scan clock (section 3.2). The port check reads both views
with the shift-mode SDC and gives the table above, except that each reset
has setup arcs to both clock pins, because in test mode both resets act on
both domains directly.

7.3.1 Shift-mode view check
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/views_shift_check.tcl`` times each shift-mode view as a black box in
a wrapper with the block's ports, and then the netlist with its SPEF, both
under the hand-off shift-mode SDC of the corner. ``flow/views_sdc_compare.tcl``
compares the worst setup and hold slack of every port. A view fails when it
is more than 5 ps optimistic or more than 15 ps pessimistic at any port. The
resets are listed but not compared, because their bound is a
``set_max_delay`` that ignores clock latency, which a setup arc against a
clock pin cannot hold. Their figures in the views are 341 ps and 377 ps
above the netlist's at SS and 192 ps and 210 ps at FF, so the views must not
be used to time the resets in shift mode. The tester holds them still
through the shift, and the bound of section 5 applies. The result on the
ECO's layout (run V2, against sign-off run S13) is listed below, with the
port of the largest difference. Layout L7 gave the same ports, within 0.4 ps.

.. table:: Shift-mode views against the netlist, slack in ps (ECO 1, run V2)

   ====== ====== ===== ================= ========= ========= ==========
   Corner Check  Ports Port              Netlist   View      Difference
   ====== ====== ===== ================= ========= ========= ==========
   SS     Setup  1181  ``rx_tdata[226]`` 2698.016  2693.446  -4.570
   SS     Hold   1181  ``wr_tready``     61.290    49.929    -11.361
   FF     Setup  1181  ``rx_tdata[226]`` 2835.037  2831.771  -3.266
   FF     Hold   1181  ``rs_tready``     37.122    33.191    -3.931
   ====== ====== ===== ================= ========= ========= ==========

On layout L7 only ``wr_tready`` (11.4 ps) and ``rs_tready`` (5.2 ps) at SS
were more than 5 ps pessimistic. The worst slack is listed below against
the sign-off run.

.. table:: Shift-mode worst slack in ps (ECO 1, run V2)

   ====== ====== ========== ============ ============ ==========
   Corner Check  Sign-off   Netlist, all Netlist,     View
                            ports        ports held
   ====== ====== ========== ============ ============ ==========
   SS     Setup  1580.348   1580.348     2403.270     2403.186
   SS     Hold   40.817     61.290       61.290       49.929
   FF     Setup  2045.850   2045.850     2706.842     2706.895
   FF     Hold   11.274     19.728       19.728       17.910
   ====== ====== ========== ============ ============ ==========

Sign-off's worst setup slack in shift mode is the bound of ``ctrl_rst_n`` at
both corners, which the views do not hold, and its worst hold slack lies
inside the block. Chip timing of shift mode reads the shift-mode views with
the scan clock at both clock pins. The resets in shift mode are timed flat,
from the netlist, the corner's SPEF and the hand-off shift-mode SDC with the
clock-gate copy of the sequential Liberty (section 7.4). The functional SS
view was timed the same way once by hand. Every port agreed within 5 ps in
setup, hold was up to 11.4 ps pessimistic at ``wr_tready``, and the resets
were 339 ps and 417 ps optimistic, so the same holds for the resets in
functional mode.

7.4 Constraints
---------------

The project's constraints count each port budget from the mean clock arrival
at the registers. They find the register nearest that mean at run time with
a script of the sign-off installation, and they test a flow variable, so
chip integration cannot read them. The hand-off SDC files are written from
the timed final layout instead. OpenROAD reads ``6_final.def``, the corner's
Liberty and SPEF and the project's SDC as sign-off does, ``write_sdc`` gives
the constraints as the timer holds them, and each delay against the
reference register becomes a plain delay from the clock's edge at the port,
as listed below. Times are in ps and capacitances in fF, and each exception
keeps the comment of the project's SDC as its written reason.

.. table:: Plain port delays

   ============ ====== ==========================================================
   Port         Delay  Value
   ============ ====== ==========================================================
   Input        -max   Budget plus the late clock arrival at the reference register
   Input        -min   Budget plus the early arrival
   Output       -max   Budget less the late arrival
   Output       -min   Budget less the early arrival
   ============ ====== ==========================================================

Each file therefore serves setup and hold at its own corner only. The
reference registers and their arrivals in layout L7, as the header of each
file gives them, are listed below.

.. table:: Reference registers and clock arrivals in ps (layout L7)

   ====== ====== ======== =============================================================== ======= =======
   Mode   Corner Clock    Register                                                        Early   Late
   ====== ====== ======== =============================================================== ======= =======
   func   SS     core_clk ``u_wr_arbiter.skid_data_q[136]$_DFFE_PP_``                     360.4   425.3
   func   SS     ctrl_clk ``u_control_regs.axil_rdata[6]$_DFFE_PP_``                      384.9   447.4
   func   TT     core_clk ``u_command_queue.head_q[2]$_DFFE_PP_``                         256.6   301.7
   func   TT     ctrl_clk ``u_control_regs.read_address_q[9]$_DFFE_PP_``                  275.2   319.6
   func   FF     core_clk ``gen_segmenter[3].u_segmenter.current_q[104]$_DFFE_PP_``       199.0   232.5
   func   FF     ctrl_clk ``u_control_regs.axil_rdata[4]$_DFFE_PP_``                      212.9   247.1
   shift  SS     scan_clk ``u_task_manager.queue_entry_q[4][54]$_DFFE_PP_``               362.0   427.0
   shift  TT     scan_clk ``u_task_manager.queue_entry_q[6][55]$_DFFE_PP_``               257.6   303.2
   shift  FF     scan_clk ``u_response_builder.fifo_entry_q[0][13]$_DFFE_PP_``            198.7   234.8
   ====== ====== ======== =============================================================== ======= =======

Two settings of the timing session are not part of the SDC. Sign-off also
times recovery, removal and clock gating checks (OpenSTA's
``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled``). In shift mode ``test_mode`` holds the
SE pin of every clock gate at 1, and OpenSTA then passes no rising edge
through the kit's clock gates, whose GCLK arcs carry a when condition on ENA
and SE. Shift mode must therefore be read with a copy of the sequential
Liberty whose clock gate arcs have no such condition, as the check reads it
(``views_work/liberty`` beside the views). With the kit's Liberty as shipped, the
shift-mode SDC of layout L7 gives a hold slack of 51.5 ps at SS against
sign-off's 40.8 ps (run S9), because the gated registers are left untimed.
That figure comes from a separate timing session with the kit's Liberty and
is not part of ``make views``.

7.5 SDC Check
-------------

OpenSTA reads each hand-off SDC alone, with the netlist and the corner's
Liberty and SPEF. Its worst setup and hold slack must agree with the
sign-off report within 5 ps, and its worst slack of the paths from the
inputs and of the paths to the outputs must agree within 5 ps with the
project's SDC in the resolving session. The check refuses a sign-off report
of another ``6_final.def`` or of other constraint files. The slack of layout
L7 is listed below against sign-off run S9.

.. table:: Worst slack in ps, sign-off run S9 against the hand-off SDC (layout L7)

   ====== ====== ========== ========== ========== ==========
   Mode   Corner Setup,     Setup,     Hold,      Hold,
                 sign-off   hand-off   sign-off   hand-off
   ====== ====== ========== ========== ========== ==========
   func   SS     47.520     47.520     40.813     40.813
   func   TT     209.167    209.167    24.068     24.068
   func   FF     280.420    280.420    11.283     11.283
   shift  SS     1561.623   1561.623   40.813     40.813
   shift  TT     1871.072   1871.072   24.068     24.068
   shift  FF     2039.231   2039.231   11.283     11.283
   ====== ====== ========== ========== ========== ==========

The port-path figures agreed within 0.001 ps. Each check was seen to fail once on a bad input, on layout L5. The
SDC check failed on a copy of the functional FF file whose -min input delay
on ``rx_tdata[128]`` was 20 ps lower, with a hold slack of -1.1 ps against
10.0 ps. The port check failed on a view without the arcs of ``rx_tvalid``
and on a wrong reason for that port. The abstract check runs on its bad
cases in every ``make views`` (section 7.1). The shift-mode view check
failed by hand on layout L7, on an SS view written with one scan clock on
both ports, whose setup and hold slack was up to 75 ps low on 99 ports.

8 Test Mode
===========

The block has full scan in 16 chains. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]`` and holds flops of one clock domain only, so no chain needs
a lockup latch. In layout L7, 14 chains are on core_clk with 680 or 681
flops each and 2 on ctrl_clk with 352 or 353, 10,229 flops in all. The chain
order is in the final netlist. The project's scan shift simulation shifted
every chain of the final netlist end to end in run O4. The chip must hold
the block's test and reset inputs as listed below.

.. table:: Test and reset inputs by phase

   ============ =========== ========= ========================== ==============================
   Phase        test_mode   scan_en   core_rst_n, ctrl_rst_n     Clock ports
   ============ =========== ========= ========================== ==============================
   Functional   0           0         As in section 4            core_clk and ctrl_clk
   Shift        1           1         High and still             Scan clock, up to 200 MHz, on
                                                                 both ports
   Capture      1           0         Driven by the tester,      The same scan clock on both
                                      acting directly            ports
   ============ =========== ========= ========================== ==============================

With ``test_mode`` at 1 every clock gate passes the clock and the reset
synchronizers are bypassed, so ``core_rst_n`` and ``ctrl_rst_n`` act directly
on their domains. The project's shift simulation holds both resets high
through the shift. The SRAM clocks pass in test mode and their enables follow
the chains, so a scan test can write the memories, and their contents are not
kept across it. The flops of the two reset synchronizers are outside the
chains. The SRAM macros have no built-in self-test, and scan covers only the
logic around them.

9 Layout Figures
================

Every layout figure in these notes comes from layout L7 in ``build/pnr``
(commit 2c3e075). The scripts that give them are listed below, so that they
can be read again from any later layout.

.. table:: Sources of the layout figures

   ============================ ========= ===================================================
   Figures                      Sections  Command and output
   ============================ ========= ===================================================
   Outline, pins and straps     1, 2, 6.1 ``python3 scripts/pin_groups.py build/pnr/6_final.def``
                                          prints the die size, the pin groups and the M8 and
                                          M9 straps, and with ``--rst`` the pin group table
   Insertion delay and skew     3.3, 5    ``scripts/report_clock_tree.tcl``, which the layout
                                          tool runs in ``make own-checks``, writes
                                          ``build/pnr/reports/6_final_clock_insertion.rst``
                                          (the table) and ``.txt`` (with the early and late
                                          bounds). ``CLOCK_CORNERS`` selects the corners,
                                          SS and FF by default.
   Mean arrival, port-register  5         ``make signoff`` (sign-off clocks check, its
   offset                                 ``clock_arrival`` figures and ``port_skew`` items)
   Bump source points           6.2       ``build/pnr/power_sources.toml``, written by the
                                          floorplan stage
   IR drop                      6.3       ``make own-checks`` (``scripts/ir_drop.py``, maps
                                          in ``build/own_checks/ir``) and ``make signoff``
                                          (sign-off ir check)
   Workload power               6.3, 6.4  ``make own-checks`` (``scripts/workload_power.py``,
                                          tables in ``build/own_checks/power``) and
                                          ``make signoff`` (sign-off power check)
   Scan chains                  8         ``build/pnr/scan_chains.txt``, and
                                          ``scripts/scan_shift.py`` in ``make own-checks``
   ============================ ========= ===================================================

The clock report starts one timing session for each corner, because with
several corners in one session the timer can mix their clock latencies. It
stops with an error when a clock has no register sinks, when a register or
SRAM clock pin has no clock or no readable arrival, or when a corner's
session fails.

10 Estimates and Items Not Checked
==================================

The following figures are estimates.

* Timing to and from the SRAM macros, hold repair at their inputs and the
  clock arrival at their clock pins rest on their typical-only views
  (FERRET-ISER Specification, section 3.3).
* The SRAM power, and with it the full-load power and every IR drop figure,
  rests on the energy per access of the same views (FERRET-ISER
  Specification, section 3.4).

The following items were not checked for the block.

* The block inside the chip: flat timing with its neighbours, the offset
  between core_clk and ctrl_clk at the ports, and the hand-off views against
  flat timing.
* A mirrored or rotated copy, for the order of its pins and for its IR drop.
* Drop in the package and in the chip's grid, dynamic drop and
  electromigration.
* Crosstalk, since the block's timing has no signal-integrity analysis.
* Changes of ``test_mode`` or ``scan_en`` while the clocks run.

11 Release 1.1
==============

Release 1.1 is release 1.0 with functional ECO 1 (FERRET-ISER Specification,
section 12). For the chip, the following changed.

* A write to one of the nine event counters (0x100 to 0x120) clears it and
  is answered OKAY, whatever its data and strobes. Release 1.0 ignored such
  a write and answered OKAY. Software that wrote to a counter to no effect
  now clears it. The outcome of every case in which requests meet on one
  counter is given in the FERRET-ISER Interface Specification, section 9.1.
* The abstract obstructs M8 and M9 over the whole block outside the supply
  straps (section 7.1), so the chip's grid meets the straps from above.
* Shift-mode Liberty views at SS and FF join the functional views
  (section 7.3).

Nothing changed at the ports, the pins, the outline, the clock tree, the
supply straps or the port budgets. The ECO adds 62 cells and removes 4 in
the control registers' area of the north-west, and moves no other cell. The
release 1.1 views are written from the ECO's layout into
``build/eco1/pnr/views`` and held to the ECO's sign-off run. The timing
figures of these notes were taken on layout L7 and hold for the ECO's
layout within 0.01 ps at the worst setup and hold paths (sign-off run S11
against S9). No core_clk endpoint among the worst 200 of each path group
moved by more than 3 ps.

12 Release 1.2
==============

Release 1.2 is release 1.1 with clock ECO 2 (FERRET-ISER Specification,
section 13), which brings every pin of the clock trees to 60 ps or less at
TT. For the chip, the following changed.

* The task-bank branches of core_clk hang on a new buffer beside their
  parent, so the six task-bank SRAMs clock 24 to 39 ps earlier at SS and 20
  to 27 ps earlier at FF. These are internal paths, with at least 186 ps of
  setup at SS and 151 ps of hold at FF left on them. The flops' insertion delay and skew are within
  0.2 ps of release 1.1 (section 3.3).
* Hold inside the block at FF is +8.1 ps, down from +11.3 ps. The ECO kept
  at least 5 ps of it for flat timing at the chip, which may read hold a few
  ps worse than the block alone and was not checked (section 10).
* core_clk port skew at SS is 20.2 ps against 53.3 ps (21.6 ps in release
  1.1).

Nothing changed at the ports, the pins, the outline, the supply straps or
the port budgets. The ECO adds one BUFx16f at (95.4, 93.4) um in place of
fill, and moves no other cell. The release 1.2 views are written from ECO 2's
layout into ``build/eco2/pnr/views`` and held to its sign-off run. The
figures of section 9 are those of layout L7, and ECO 2 changes the layout by
one cell and 182 rerouted nets.

13 Release 1.3, the 1 GHz Grade
===============================

Release 1.3 is a second speed grade of the block at core_clk 1.0 ns and
ctrl_clk 2.0 ns (FERRET-ISER Specification, section 14). It is laid out anew
from release 1.1's RTL and replaces release 1.2 as a drop-in. Its outline,
port list, pin shapes and pin order, macro places, supply straps and bump
sites are those of release 1.2. Sign-off holds the ports, pins, pin order
and outline to release 1.2's final DEF, and the views check holds the LEF's
pins and outline to release 1.2's LEF. The function, the reset behaviour and
the interface are release 1.1's.

13.1 What the chip changes
--------------------------

The chip uses the grade's views (``build/grade/pnr/views``) and changes only
the clock periods and the port budgets of its SDC, listed below. The clock
ports, the phase rule of section 3.2, the resets of section 4 and the test
mode of section 8 are unchanged.

.. table:: SDC settings of the two grades

   ================================== ==================== ====================
   Setting                            Release 1.2          Release 1.3
   ================================== ==================== ====================
   core_clk period                    1,066.665 ps         1,000 ps
   ctrl_clk period                    2,133.33 ps          2,000 ps
   West streams, outside the block    427 ps               400 ps
   East streams and scan, func mode   533 ps               500 ps
   Control port                       1,070 ps             1,000 ps
   Every data port, shift mode        2.0 ns               2.0 ns
   Reset bounds, func mode            1,066.665, 2,133.33  1,000, 2,000 ps
                                      ps
   Port-register offset limit         53.3 ps, 106.7 ps    50 ps, 100 ps
   ================================== ==================== ====================

The drivers and loads of section 5 stay. Power at full load rises to about
17.2 mW with the SRAM estimate (section 13.3), and the supply straps and
bumps of section 6 carry it.

13.2 Insertion delay and skew
-----------------------------

The grade's clock figures are listed below in ps, from the clock report of
its final layout with extracted parasitics and one corner a session (run
O7).

.. table:: Clock insertion delay and skew in ps (release 1.3)

   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======
   Mode   Clock     Port      Sinks     Count  SS      SS      SS      SS      FF      FF      FF      FF
                                               min     mean    max     skew    min     mean    max     skew
   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======
   func   core_clk  core_clk  Flops     9526   305.4   354.8   379.9   74.5    162.6   192.5   205.6   43.0
   func   core_clk  core_clk  SRAM pins 14     318.1   348.8   364.4   46.3    166.7   186.1   195.2   28.6
   func   ctrl_clk  ctrl_clk  Flops     707    374.9   381.8   384.4   9.5     207.7   211.3   213.0   5.4
   shift  scan_clk  both      Flops     10233  305.4   356.7   384.4   79.0    162.6   193.8   213.0   50.5
   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======

The insertion delay is about 38 ps shorter than in release 1.2 at SS, and
the mean of ctrl_clk lies 27.0 ps after that of core_clk at SS and 18.8 ps
after it at FF, within 50 ps, 5% of the period (FERRET-ISER Specification,
sections 5.3 and 14.2). Skew at the core_clk flops is 74.5 ps at SS and 43.0 ps at FF, over
the specification's allowance of 42 ps and 26 ps (section 14.5). It is
listed as an open item. Timing inside the block is closed with it, and it
counts for the chip only through flat timing, which was not run (section
10). With the derate applied in full, the earliest early arrival at a
core_clk flop is 281.1 ps at SS and 149.8 ps at FF, and the latest late
arrival 411.7 ps at SS and 222.5 ps at FF.

13.3 Timing, power and IR drop
------------------------------

The figures below are those of the grade's final layout (layout A8, runs
S21 and O7). Power and IR drop rest on the SRAMs' typical-only views and
are estimates.

.. table:: Release 1.3 figures

   ======================================== ==========================
   Figure                                   Release 1.3
   ======================================== ==========================
   Setup slack, func mode, SS               +49.4 ps
   Hold slack, FF, both modes               +8.9 ps
   Full-load power at TT, sign-off          17.24 mW, 8.41 mW of it
                                            SRAMs
   Standard cells at TT, full, quarter,     8.882, 3.318, 0.883 mW
   idle
   Static drop at 1.25 times full load      1.12% (VSS), 1.10% (VDD)
   Cells, area                              59,354, 8,420.2 um2
   ======================================== ==========================

Hold inside the block at FF keeps 8.9 ps, of which 6 ps are kept for flat
timing at the chip, where hold can read a few ps worse than in the block
alone.

14 Release 1.4, Clock ECO 3
===========================

Release 1.4 is release 1.3 with clock ECO 3, which brings the skew at the
core_clk flops within the allowance (FERRET-ISER Specification, section
15). It replaces release 1.3, and release 1.2, as a drop-in. Sign-off holds
its ports, pins, pin order, outline, logic and the place of every cell to
release 1.3's final DEF, and the views check holds its LEF's pins, shapes,
order and outline to release 1.3's LEF. The ECO only adds 50 clock delay
buffers and 134 hold buffers.

14.1 What the chip changes
--------------------------

The chip takes release 1.4's views (``build/eco3/pnr/views``): the Liberty
views, the netlist, the SPEF and the GDS are new, and the LEF is release
1.3's. The SDC settings are those of release 1.3 (section 13.1), and the
clock ports, phase rule, resets and test mode are unchanged. The port
budgets count from the mean arrival of all core_clk flops, which moved from
354.8 to 358.4 ps at SS and from 192.5 to 194.5 ps at FF.

14.2 Insertion delay and skew
-----------------------------

The clock figures of release 1.4 are listed below in ps, from the clock
report of its final layout with extracted parasitics and one corner a
session (run O12).

.. table:: Clock insertion delay and skew in ps (release 1.4)

   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======
   Mode   Clock     Port      Sinks     Count  SS      SS      SS      SS      FF      FF      FF      FF
                                               min     mean    max     skew    min     mean    max     skew
   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======
   func   core_clk  core_clk  Flops     9526   339.9   358.4   378.8   38.9    182.9   194.5   204.9   22.0
   func   core_clk  core_clk  SRAM pins 14     348.6   361.3   376.0   27.3    183.6   192.5   199.6   16.1
   func   ctrl_clk  ctrl_clk  Flops     707    374.8   381.8   384.4   9.5     207.7   211.3   213.0   5.4
   shift  scan_clk  both      Flops     10233  339.9   360.0   384.4   44.5    182.9   195.6   213.0   30.1
   ====== ========= ========= ========= ====== ======= ======= ======= ======= ======= ======= ======= =======

The mean of ctrl_clk lies 23.4 ps after that of core_clk at SS and 16.8 ps
after it at FF, within 50 ps (specification, sections 5.3 and 14.2). With
the derate applied in full, the earliest early arrival at a core_clk flop
is 310.0 ps at SS and 167.7 ps at FF, and the latest late arrival 410.3 ps
at SS and 221.8 ps at FF.

14.3 Port registers
-------------------

The port registers of each interface arrive as below in functional mode, in
ps, from the same report. Every interface lies within 20 ps of the core_clk
mean at SS, and sign-off's port-register skew for core_clk is 18.2 ps at SS
against 50 ps (run S31).

.. table:: Port-register arrivals by interface in ps (release 1.4)

   ========= ====== ========================= =========================
   Interface Count  SS min, mean, max         FF min, mean, max
   ========= ====== ========================= =========================
   ``rx_``   299    339.9, 346.3, 360.5       188.3, 193.3, 201.4
   ``wr_``   211    341.1, 345.0, 360.3       182.9, 186.5, 197.8
   ``tc_``   22     354.9, 358.4, 360.4       189.5, 192.4, 198.6
   ``rs_``   185    341.3, 349.1, 363.2       187.4, 191.8, 199.9
   ``cq_``   246    342.4, 348.5, 362.9       186.2, 188.9, 200.9
   ``cs_``   92     343.8, 349.5, 359.8       183.0, 191.3, 198.6
   ``axil_`` 95     375.1, 379.2, 381.0       207.6, 209.1, 211.3
   ========= ====== ========================= =========================

14.4 Timing, power and IR drop
------------------------------

The figures below are those of release 1.4's final layout (runs S31 and
O12). Power and IR drop rest on the SRAMs' typical-only views and are
estimates.

.. table:: Release 1.4 figures

   ======================================== ========================== ==========================
   Figure                                   Release 1.3                Release 1.4
   ======================================== ========================== ==========================
   Setup slack, func mode, SS               +49.4 ps                   +23.9 ps
   Hold slack, FF, both modes               +8.9 ps                    +8.2 ps
   Full-load power at TT, sign-off          17.24 mW                   17.35 mW
   Standard cells at TT, full, quarter,     8.882, 3.318, 0.883 mW     8.990, 3.367, 0.905 mW
   idle
   Clock network at TT, full, quarter,      4.383, 1.975, 0.671 mW     4.488, 2.024, 0.693 mW
   idle
   Static drop at 1.25 times full load      1.12% (VSS), 1.10% (VDD)   1.14% (VSS), 1.14% (VDD)
   Cells, area                              59,354, 8,420.2 um2        59,538, 8,437.8 um2
   ======================================== ========================== ==========================

Hold inside the block at FF keeps 8.2 ps, of which 6 ps are kept for flat
timing at the chip. The delay buffers run in idle cycles only where no root
gate lies above them, so idle clock power rose by 0.022 mW.

15 Release 1.5, the Compact Derivative
======================================

Release 1.5 is a compact derivative of the 937.5 MHz block in 15% less die
area (FERRET-ISER Specification, section 16). It is laid out anew from
release 1.1's synthesis in a smaller outline, with release 1.2's clocks,
constraints, port budgets, port list, pin edges and pin order, and release
1.1's function, resets and interface. Its layout is C5. Sign-off holds its
ports and their order along each edge to release 1.2's final DEF (run S44),
and the views check holds the LEF's pins, edges, layers and order to
release 1.2's LEF (run V10). The outline and the pin positions change, so it
is not a drop-in replacement for release 1.2.

15.1 What the chip changes
--------------------------

The chip takes the derivative's views (``build/compact/pnr/views``) and
changes the following.

* The block's place in the chip's floorplan, for the outline of section
  15.2.
* The wires to the pins, which keep their edges, layers and order but move
  along each edge (section 15.3).
* The bump sites over the block and the grid's connection to its M8 and M9
  straps (section 15.4).
* The timing views, and with them the clock latencies, which are shorter
  than release 1.2's (sections 15.5 and 15.6).

The ports, the SDC settings and port budgets of section 5, the clock ports
and the phase rule of section 3, the resets of section 4, the test mode of
section 8 and the function are those of release 1.2. Each port's own buffer
sits beside its pin (FERRET-ISER Specification, section 16.3).

15.2 Outline
------------

The outline of release 1.5 is listed below with release 1.2's, as the
floorplan log gives them. Sign-off run S44 reports the same die and core.

.. table:: Outline of release 1.2 and release 1.5

   =========== ============ ============
   Item        Release 1.2  Release 1.5
   =========== ============ ============
   Die width   193.590 um   178.740 um
   Die height  161.190 um   149.040 um
   Die area    31,204.8 um2 26,639.4 um2
   Core width  189.270 um   174.420 um
   Core height 156.870 um   144.720 um
   Core area   29,690.8 um2 25,242.1 um2
   Cell rows   581          536
   Utilization 54.19% (O6)  64.04% (O17)
   =========== ============ ============

The core lies 8 rows (2.16 um) inside the die on every side, and every
coordinate counts from the lower left corner of the die, as in section 1.

15.3 Pins
---------

The pin groups of release 1.5 are listed below against release 1.2's, in the
order of section 2, as ``scripts/pin_groups.py`` reads them from the two
final DEFs. A position runs along the edge from the origin and is given for
the first and the last pin of the group.

.. table:: Pin groups of release 1.2 and release 1.5 (um)

   ===== ============================= ==== ============== ============== ======
   Edge  Group                         Pins Release 1.2    Release 1.5    Layers
   ===== ============================= ==== ============== ============== ======
   West  ``rx_`` receive stream        299  158.9 to 109.9 146.8 to 101.6 M4, M6
   West  ``tc_`` transport completions 66   109.8 to 99.1  101.4 to 91.5  M4, M6
   West  ``wr_`` work requests         258  98.9 to 56.7   91.4 to 52.4   M4, M6
   West  ``rs_`` response sends        331  56.5 to 2.2    52.2 to 2.2    M4, M6
   North scan pairs 0 to 7             16   2.4 to 9.2     2.3 to 7.4     M5, M7
   North ``axil_`` control port        106  9.7 to 57.9    7.7 to 43.1    M5, M7
   North ``test_mode``                 1    94.9           80.0           M5
   North ``ctrl_rst_n``                1    97.2           82.4           M7
   North ``ctrl_clk``                  1    99.6           84.7           M5
   North ``core_clk``                  1    101.9          87.1           M7
   North ``core_rst_n``                1    104.3          89.4           M5
   North ``scan_en``                   1    106.6          91.7           M7
   North scan pairs 8 to 15            16   128.7 to 189.4 113.8 to 174.5 M5, M7
   East  ``cq_`` command queue         258  122.5 to 66.8  116.4 to 60.6  M4, M6
   East  ``cs_`` command status        130  66.5 to 38.5   60.4 to 32.5   M4, M6
   ===== ============================= ==== ============== ============== ======

The west groups still spread over the whole height of the core, and the east
groups lie beside the command queue, centred on the core's height. On the
north edge the scan pairs 0 to 7 and the control port lie west of task bank
0 and the scan pairs 8 to 15 east of it. The test, reset and clock pins sit
over the channel between bank 0's pair and its third macro (x = 77.8 to 94.0
um), 14.9 um west of their place in release 1.2. The transport engine's pins
must face the west pins in the same order.

15.4 Supply straps and bumps
----------------------------

The straps keep the arrangement of section 6.1 on the smaller die. The M9
straps are release 1.2's, 16 a rail at the same x, and run from y = 2.151 to
146.889 um. The row of bump sites at y = 150 um lies above the die, so each
rail has 6 M8 straps, VDD at y = 3.16, 23.5, 48.5, 73.5, 98.5 and 123.5 um
with VSS 3.0 um above each. The VDD straps on M8 run from x = 2.16 to 166.43
um and the VSS straps from 4.69 to 167.23 um. The abstract has 12 M8 and
32 M9 supply pin shapes, against 14 and 32 in release 1.2, and obstructs M8
and M9 elsewhere, as in section 7.1 (run V10).

The bump sites over the block are the 12 below, 6 a rail, on the grid of
section 6.2. Each feeds the IR analysis through one source on the M9 strap
of its rail, and the current is the project's IR check at full load (run
O17).

.. table:: Bump sites and IR sources (release 1.5)

   ========= ==== ================= =========================
   Site (um) Rail Source on M9 (um) Current at full load (mA)
   ========= ==== ================= =========================
   0, 0      VDD  3.160, 2.151      1.95
   0, 50     VSS  6.160, 50.000     4.32
   0, 100    VDD  3.160, 100.000    4.84
   50, 0     VSS  48.500, 2.151     2.47
   50, 50    VDD  51.500, 50.000    5.12
   50, 100   VSS  48.500, 100.000   7.09
   100, 0    VDD  101.500, 2.151    2.92
   100, 50   VSS  98.500, 50.000    4.17
   100, 100  VDD  101.500, 100.000  5.34
   150, 0    VSS  148.500, 2.151    1.37
   150, 50   VDD  151.500, 50.000   2.86
   150, 100  VSS  148.500, 100.000  3.60
   ========= ==== ================= =========================

The chip must place the block in R0 with its origin on a VDD site. Sites
above the die and beyond its east edge also feed the chip's grid but are not
counted, so the analysis is pessimistic near the north and east edges. The
worst points of both rails lie at the north edge (section 15.7). The
currents add up to 23.0 mA a rail, which is the full-load power of 16.12 mW
at 0.70 V.

15.5 Insertion delay and skew
-----------------------------

The clock figures of release 1.5 are listed below in ps, from the clock
report of layout C5 with extracted parasitics and one corner a session (run
O17).

.. table:: Clock insertion delay and skew in ps (release 1.5)

   ===== ======== ======== ========= ===== ===== ===== ===== ==== ===== ===== ===== ====
   Mode  Clock    Port     Sinks     Count SS    SS    SS    SS   FF    FF    FF    FF
                                           min   mean  max   skew min   mean  max   skew
   ===== ======== ======== ========= ===== ===== ===== ===== ==== ===== ===== ===== ====
   func  core_clk core_clk Flops     9526  349.6 368.1 384.7 35.1 191.3 202.2 211.9 20.6
   func  core_clk core_clk SRAM pins 14    365.4 373.5 382.5 17.1 198.9 203.9 210.4 11.5
   func  ctrl_clk ctrl_clk Flops     707   387.0 396.0 398.2 11.3 215.0 217.4 220.4 5.4
   shift scan_clk both     Flops     10233 349.6 370.0 398.2 48.6 191.3 203.3 220.4 29.1
   ===== ======== ======== ========= ===== ===== ===== ===== ==== ===== ===== ===== ====

Against release 1.2, the core_clk flops arrive 24.4 ps earlier at SS and 13.5
ps earlier at FF, and the ctrl_clk flops 22.1 ps and 13.1 ps earlier. The
port budgets count from these means (section 5), so the chip's timing must
take the new latencies from the derivative's views. The mean of ctrl_clk
lies 27.9 ps after that of core_clk at SS and 15.2 ps after it at FF, within
the 53 ps of the FERRET-ISER Specification, section 5.3. Skew at the
core_clk flops is within the allowance of 45 ps at SS and 28 ps at FF. The
SRAM figures rest on the macros' typical-only views and are estimates. With
the derate applied in full, the earliest early arrival at a core_clk flop is
319.7 ps at SS and 175.7 ps at FF, and the latest late arrival 416.8 ps at
SS and 229.0 ps at FF.

15.6 Port registers
-------------------

The port registers of each interface arrive as below in functional mode, in
ps, from the same report. Every interface lies within 16.2 ps of its clock's
mean at SS, and sign-off's port-register skew is 18.4 ps for core_clk and
8.6 ps for ctrl_clk at SS, against 53.3 ps and 106.7 ps (run S44).

.. table:: Port-register arrivals by interface in ps (release 1.5)

   ========= ===== =================== ===================
   Interface Count SS min, mean, max   FF min, mean, max
   ========= ===== =================== ===================
   ``rx_``   299   351.9, 355.7, 366.6 192.6, 195.4, 206.4
   ``wr_``   211   358.1, 363.7, 370.7 196.9, 199.5, 206.3
   ``tc_``   22    360.9, 366.8, 369.6 199.9, 204.9, 206.4
   ``rs_``   185   357.3, 361.0, 366.5 196.9, 199.3, 206.3
   ``cq_``   246   359.2, 364.2, 378.7 195.2, 199.6, 208.9
   ``cs_``   92    357.1, 360.0, 362.9 196.5, 199.7, 204.3
   ``axil_`` 95    387.0, 394.1, 396.7 215.3, 216.7, 217.8
   ========= ===== =================== ===================

15.7 Timing, power and IR drop
------------------------------

The figures below are those of layout C5 (runs S44 and O17). Power and IR
drop rest on the SRAMs' typical-only views and are estimates.

.. table:: Release 1.2 and release 1.5 figures

   ============================================ =========================== ==============================
   Figure                                       Release 1.2                 Release 1.5
   ============================================ =========================== ==============================
   Setup slack, func mode, SS                   +47.5 ps (S19)              +45.1 ps (S44)
   Hold slack, FF, both modes                   +8.1 ps (S19)               +14.3 ps (S44)
   Full-load power at TT                        16.12 mW (O6)               16.12 mW (O17), 16.15 mW (S44)
   Standard cells at TT, full, quarter, idle    8.217, 3.064, 0.780 mW (O6) 8.213, 3.049, 0.835 mW (O17)
   Static drop at 1.25 x full load, VDD, VSS    1.05%, 1.07% (O6)           1.35%, 1.39% (O17)
   Static drop at full load, sign-off, VDD, VSS 0.86%, 0.90% (S19)          1.14%, 1.17% (S44)
   Placed cells, cell area                      59,726, 8,464.4 um2 (S19)   61,253, 8,554.0 um2 (S44)
   ============================================ =========================== ==============================

The project's IR check puts the worst drop of both rails at the north edge
of the core, at (78.95, 146.61) um on VDD and (78.95, 146.34) um on VSS,
over the channel west of bank 0's third macro and about 47 um from the bump
row at y = 100 um. Sign-off's check at full load finds the worst VSS point
beside it, at (79.14, 146.34) um, and the worst VDD point at (42.55, 120.15)
um, at the west edge of bank 0's pair. Hold inside the block at FF keeps
14.3 ps, of which 6 ps are kept for flat timing at the chip.

15.8 Hand-off views
-------------------

``make compact-views`` writes the views of release 1.5 into
``build/compact/pnr/views`` with the names, scripts and checks of section 7,
and holds the SDC views to sign-off run S44. The LEF has the new outline,
178.74 by 149.04 um. Its check holds it to release 1.2's LEF, and found the
same 1,488 pins with the same direction, use and layers, on the same edges
and in the same order along each edge: 954 on the west, 388 on the east,
144 on the north, none on the south, and VDD and VSS on no edge. The check
is first seen to fail on four altered copies of the LEF (a pin dropped, a
pin moved to another layer, a pin moved to another edge, and two pins
swapped along their edge), and to pass on release 1.2's LEF scaled to the
new outline. The abstract and port checks pass with the port counts of
section 7.3, and the hand-off SDC read back gives sign-off's worst slack in
every mode and at every corner within 0.001 ps (run V10).

The shift-mode views are held to the netlist as in section 7.3.1. The port
of the largest difference at each corner and check is listed below. Every
port lies within the 5 ps of optimism and the 15 ps of pessimism that the
check allows.

.. table:: Shift-mode views against the netlist, slack in ps (release 1.5, run V10)

   ====== ====== ===== ================ ========= ========= ==========
   Corner Check  Ports Port             Netlist   View      Difference
   ====== ====== ===== ================ ========= ========= ==========
   SS     Setup  1181  ``rx_tlast``     2559.307  2548.787  -10.520
   SS     Hold   1181  ``rx_tlast``     74.501    66.945    -7.556
   FF     Setup  1181  ``wr_tready``    2690.186  2684.842  -5.344
   FF     Hold   1181  ``rx_tlast``     27.715    24.187    -3.528
   ====== ====== ===== ================ ========= ========= ==========

Run V9 on the first layout at the trial outline had failed this check at
``rx_tdata[232]``, whose views read hold 9.1 ps above the netlist at SS and
5.9 ps at FF. The port then drove a 116 um wire to a buffer beside its
flop. Each port buffer is now held beside its pin (FERRET-ISER
Specification, section 16.3). The resets in shift mode are still timed flat
from the netlist, as in section 7.3.1.

The items of section 10 stay unchecked for release 1.5 as well. The views
of the release are written again from the fresh clone, and record S53 gives
that run.

16 Releases 2.0 to 2.2
======================

Releases 2.0, 2.1 and 2.2 carry the reset mend of the FERRET-ISER
Specification, sections 4.4 to 4.6 and 5.7, and replace releases 1.2, 1.4
and 1.5, which keep the five reset faults of the FERRET-ISER Design Review,
section 7. Each is laid out anew, with the ports, pins, pin order and
outline of the release that it replaces (for release 2.2, its ports and pin
order in its own outline), and with its clocks, constraints and port
budgets.

16.1 What the chip changes
--------------------------

The chip takes the new views of each release (``build/pnr/views``,
``build/grade/pnr/views`` and ``build/compact/pnr/views``) and follows the
reset rules of section 4, which changed in two places.

* A port takes its last transfer at the first rising edge of its domain's
  clock after the assertion, and its valid and ready outputs fall just after
  that edge. The outputs change only just after a rising edge of their own
  clock, so a command processor or AXI4-Lite master that keeps running
  through a reset samples them as any other output.
* The minimum reset length stays 16 core_clk cycles, which now covers a
  chain of 8 cycles doubled.

The chip's reset tree still needs no timing against the block's clocks. In
the hand-off SDC the reset exceptions now end at the synchronizers' clear
and preset pins, and every output, the masked valid and ready outputs
included, carries an ordinary output delay against its clock.

16.2 Clock arrivals
-------------------

The mean clock arrival at the registers of each interface and the largest
port-register offset from it, in ps, in functional mode, as the sign-off
runs S55, S54 and S56 measured them, are listed below. The port budgets of
section 5 count from these means.

.. table:: Mean clock arrival at the registers and port-register offset in ps

   ======= ========= ======= ======= ======= ======= ======= ======= =======
   Release Clock     SS      SS      TT      TT      FF      FF      Limit
                     mean    offset  mean    offset  mean    offset
   ======= ========= ======= ======= ======= ======= ======= ======= =======
   2.0     core_clk  390.3   19.4    276.7   12.6    213.4   10.3    53.3
   2.0     ctrl_clk  399.5   3.4     285.7   3.1     220.8   2.8     106.7
   2.1     core_clk  401.8   14.1    289.7   11.1    226.1   10.4    50.0
   2.1     ctrl_clk  421.0   1.8     301.0   2.3     232.7   2.4     100.0
   2.2     core_clk  418.8   17.2    299.1   10.7    232.1   10.0    53.3
   2.2     ctrl_clk  436.5   9.9     311.6   5.1     240.3   3.1     106.7
   ======= ========= ======= ======= ======= ======= ======= ======= =======

Hold at FF is at least +8.0 ps inside each block (release 2.1, run S54),
against the 6 ps kept for flat timing at the chip (FERRET-ISER
Specification, section 14.5). Flat timing at the chip was not run.
