.. ===========================================================================
.. C3.rst -- compact derivative's layouts C3 to C5
.. ===========================================================================

===============================================================================
 C3 to C5: Port Buffers at Their Pins, the Fixed Outline and the Tree at 50 ps
===============================================================================

1 Views Failure
===============

Layout C2 passed every own check (run O15) and every sign-off check but the
record (run S40), and its shift-mode Liberty views then failed the views
check in run V9 (record C2). For ``rx_tdata[232]`` the view read 112.695 ps
of hold slack at SS against 103.608 ps in the netlist, and 51.168 ps against
45.261 ps at FF. The check lets a view be pessimistic, never optimistic.

The timing-driven global placement had rebuffered ``rx_tdata[232]`` before
the port buffers were inserted. The port's only load was ``rebuffer4983``,
placed at (114.26, 113.40) um beside the flop
``u_rx_parser.stage_data[232]``, 116 um from the pin, so the port drove a
116 um wire itself. The netlist shows 49.9 ps at the port (``(in)``) at SS,
where the view has a pin of 23.1 fF. In layout C2, 15 ports had a load over
20 um from the pin. Releases 1.0 to 1.4 have 14 to 17 such ports (the worst
104.2 um at ``rx_tdata[228]`` in release 1.2 and 94.9 um at
``rx_tdata[232]`` in releases 1.3 and 1.4), and their views pass the same
check.

2 Port Buffers Held
===================

The first try (20:45 to 20:50 UTC on 2026-12-26, as are all times below,
read from file modification times) marked the 1,170 inserted port buffers
(``BUFx2``) do-not-touch where they stood. ``rx_tdata[232]`` still reached a
load 116.25 um away, because its buffer came from the placement and not from
the port buffer step. This try was not kept.

The fix is in ``flow/place.tcl``, under the setting ``PORT_BUFFERS_HELD``,
which only the derivative sets. After the port buffer step each port's own
buffer (the single buffer load of an input port, or the buffer that drives
an output port) is moved beside its pin if it lies over 5 um away, and is
marked do-not-touch, so that no later repair removes, moves or resizes it.
Layout C3's placement log reads::

    Port buffers held at their pins: 1383, of which 18 moved there

Layouts C4 and C5 moved 16 of the 1,383.

With the setting off, the placements of releases 1.0 and 1.3 were run again
and came out byte for byte the same. Releases 1.0 to 1.4 are not changed.

3 Layout C3 and the Outline
===========================

Layout C3 (20:51 to 20:56) was built in the trial outline of 178.416 x
148.770 um with the port buffers held. No port has a load over 7 um from its
pin. After routing the flow read setup +31.6 ps at SS and hold +8.4 ps at
FF. The project's clock checks passed: flop skew 36.9 ps at SS and 24.2 ps
at FF, worst tree pin 55.0 ps at TT, worst load 42.2 um out of its buffer's
way, and the write clock 0.4 ps ahead of the read clock. The repair of the
long wires behind the held buffers grew the cells, and the utilization check
read 64.21%, over the band of 64% within 0.2 points.

.. table:: Instance area of layout C3 in the trial outline (um2)

   ============= ======== ====== ======== ======== ===========
   Stage         Cells    Taps   Macros   Total    Utilization
   ============= ======== ====== ======== ======== ===========
   Placed        7,808.5  119.9  7,490.6  15,419.0 61.31%
   Routed        8,538.2  119.9  7,490.6  16,148.7 64.21%
   ============= ======== ====== ======== ======== ===========

Placement to routing grew the instances by 729.7 um2, against 654.3 um2
in layout C2. The outline was therefore derived again from layout C3's
routed area. A core at 64% of 16,148.7 um2 is 25,232.3 um2. With the core
8 rows (2.16 um) inside the die on every side and the die 1.2 times as wide
as it is tall, a die of height *H* has a core of (1.2 *H* - 4.32) x
(*H* - 4.32) um, which gives *H* = 148.97 um and a die of about
178.76 x 148.97 um. The setting was snapped to 3,310 sites of 0.054 um and
552 rows of 0.27 um.

.. table:: Fixed outline against the trial outline and release 1.2

   ===================== ==================== ==================== ====================
   Figure                Release 1.2          Trial                Fixed (C4, C5)
   ===================== ==================== ==================== ====================
   Die (um)              193.590 x 161.190    178.416 x 148.770    178.740 x 149.040
   Die area (um2)        31,204.8             26,542.9             26,639.4
   Aspect                1.2010               1.1993               1.1993
   Core (um)             189.27 x 156.87      174.096 x 144.450    174.420 x 144.720
   Core area (um2)       29,690.8             25,148.2 (535 rows)  25,242.1 (536 rows)
   Band 63.8% to 64.2%   \-                   16,044.6 to 16,145.1 16,104.5 to 16,205.4
   (um2 of instances)
   ===================== ==================== ==================== ====================

The fixed outline is one row and six sites over the trial's, and saves
4,565.4 um2 of die (14.6%) and 4,448.7 um2 of core (15.0%) against release
1.2. It lies in the locked die band of 26,100 to 26,900 um2. The two other
ways of sizing still miss, taken from layout C5's placed area of
15,416.0 um2. Release 1.2's growth of 950 um2 gives a die of about
179.93 x 149.94 um (26,978 um2), over the band, on which layout C5 would
read 63.2%. The placed area alone gives about 174.77 x 145.64 um
(25,453 um2), under the band, and about 67.1%. The macros keep their
arrangement by the released rules, as layout C5's floorplan log gives them.

.. table:: Macro placement in the fixed outline (um)

   ================================= ===== ================== ==================
   Macros                            Count x                  y
   ================================= ===== ================== ==================
   Command queue, two columns        4     126.940 to 160.380 32.400 to 116.496
   Bank 0 pair (north)               2     44.374 to 77.814   104.880 to 146.880
   Bank 0 third macro                1     94.014 to 110.734  104.880 to 146.880
   Bank 1 pair (south)               2     44.374 to 77.814   2.160 to 44.160
   Bank 1 third macro                1     94.014 to 110.734  2.160 to 44.160
   Session table register files      2     18.360 to 26.720   46.416 to 102.496
   ================================= ===== ================== ==================

The west strip is 42.2 um wide and the band between the banks 60.7 um tall.
Every channel is 16.2 um wide, none was closed and 6 channel mouths are
kept sparse. The clock pins lie at x 78.894 to 92.934 um, about the middle
of the north edge at 89.370 um. The 6 VDD and 6 VSS bumps keep the places of
the trial outline, and ``make compact-checks`` finds the 12 bump points of
the floorplan and of the shared settings in agreement.

4 Layout C4 and the Clock Slew
==============================

Layout C4 (20:58 to 21:03), in the fixed outline with the port buffers held
and the tree step of layout C2, routed at 64.10% with setup +34.9 ps at SS
and hold +8.4 ps at FF after routing. Run O16 (21:03 to 21:25) ran the
project's checks on it and failed the clock slew check::

    func_tt   core_clk   11106 pins, worst  83.9 ps at clockgate$_169/CLK, 214 over 60.0 ps
    func_tt   ctrl_clk     778 pins, worst  37.4 ps at u_control_regs.readback_statsn_q[27]$_DFFE_PP_/CLK, 0 over 60.0 ps
    shift_tt  scan_clk   11884 pins, worst  83.9 ps at clockgate$_169/CLK, 214 over 60.0 ps
    FAIL  clock slew: 428 of 23768 tree pins over 60.0 ps at TT
    PASS  clock detour: 567 tree buffers, worst load 42.0 um out of the way, limit 45 um
    PASS  clock skew: core_clk flops 40.4 ps at SS (allowance 45.0), 27.2 ps at FF (allowance 28.0)
    PASS  register file clocks: 2 register files, worst write clock lead 5.3 ps at SS (u_seq_window.u_table.gen_regfile[0].u_regfile), limit 10.0 ps

The 428 pins are 214 core_clk tree pins, counted once in each mode. All of
them lie on the leaves of ``_011001_``, the gated clock of
``u_clock_control.u_gate_task_manager``: ``clkbuf_leaf_0``, ``5``, ``6``,
``7``, ``8``, ``9`` and ``10__011001_``, with 19 to 35 loads each, every
load over 60 ps. ``clkbuf_leaf_0__011001_``, for example, drives 34 slot
clock gates spread over x 91 to 134 um and y 3 to 57 um. The leaves' inputs
read 30 to 37 ps, so the leaves themselves are overloaded. The tree builder
aims its leaves at a slew bound at the registers, 60 ps here as in releases
1.0 to 1.4, and had estimated 61.5 ps for these. In layout C3, one row
smaller, the same tree step gave 55.0 ps, since the leaves' clusters move
with the placement.

Sign-off run S42 on layout C4 (21:03 to 21:28) ended with ``SIGNOFF PASS``
and 31 checks passed, setup +47.4 ps at SS and hold +14.5 ps at FF. Sign-off
does not hold the tree pins to the specification's 60 ps bar at TT, so its
pass does not cover O16's failure, and layout C4 was not kept.

5 Trials C-F and C-G
====================

The tree builder's slew bound for the derivative was lowered, so that the
leaves keep a margin for extraction (Tools, section 1). Two trials ran from
the floorplan in folders of their own, side by side from 21:27 to 21:32,
with the bound at 50 ps (C-F) and 55 ps (C-G). Their placement DEFs are byte
for byte that of layout C5. The project's clock checks gave the following.

.. table:: Tree slew bound trials

   ============================== ============================ =============================
   Figure                         C-F, 50 ps                   C-G, 55 ps
   ============================== ============================ =============================
   Worst tree pin at TT (ps)      56.6, every pin passes       75.3, 368 over 60
   Worst pin                      ``clkbuf_3_5__f__011019_/A`` ``clkbuf_leaf_27__011001_/A``
   Flop skew, SS and FF (ps)      35.1, 20.6                   32.1, 19.1
   Setup at SS after routing (ps) +30.8                        +70.4
   Hold at FF after routing (ps)  +9.5                         +11.4
   Utilization                    64.04%                       63.87%
   ============================== ============================ =============================

At 55 ps the task manager's leaves still break the bar. At 50 ps every
tree pin meets it, and C-F was taken. Its final DEF and netlist are byte
for byte those of layout C5.

6 Layout C5
===========

``make compact`` built layout C5 in ``build/compact/pnr`` from 21:33 to
21:38, with the port buffers held and the tree builder at 50 ps. It is the
release's layout, and ``runs/layout_compact.png`` is its picture
(``6_final.png``). The tree step logs::

    Clock core_clk: buffer beside its pin, whose farthest load lay 58.1 um away
    Clock ctrl_clk: buffer beside its pin, whose farthest load lay 71.1 um away
    Clock ctrl_clk: 5 root buffers, mean latency 402.3 against 392.6 for core_clk
    Register file clocks: u_seq_window.u_table.u_write_gate.u_cell moved from clknet_leaf_10_core_clk to clknet_leaf_11_core_clk
    Register file clocks on clknet_leaf_1__011003_: read 405.9 ps, write 409.5 ps at SS
    Register file clocks on clknet_leaf_0__011003_: read 406.6 ps, write 409.8 ps at SS
    Register file clocks: 128 write data nets held

The routing stage's global route left 72 gcell edges over the adjusted
capacity, and 43 after the repair, all with free tracks. The repair added
1,702 hold buffers for the 57 endpoints that first missed hold. The router
left no violation and no antenna violation. The ECO stage then swapped five
cells to another threshold voltage and added 1,655 hold buffers for its
hold goal of 10 ps (``5_2_eco.rpt``)::

    Misses: setup 30.8 ps, hold 9.5 ps, 0 slew, 0 capacitance and 0 fanout misses, against setup 40 ps and hold 10 ps
    Cells added 1655, resized or swapped 5
    After the ECO, extracted
      func_ss  setup WNS     36.7  TNS        0.0  hold WNS     43.8  TNS        0.0
      func_ff  setup WNS    276.3  TNS        0.0  hold WNS     14.9  TNS        0.0
      shift_ff setup WNS   2005.6  TNS        0.0  hold WNS     14.9  TNS        0.0

The final layout has 61,253 standard and tie cells (RVT 56,940, LVT 2,754,
SLVT 1,559, 2.5% SLVT) in 8,554.0 um2. Placed, the block holds 7,805.3 um2
of cells, 120.1 um2 of taps and 7,490.6 um2 of macros, 15,416.0 um2 or
61.07%, in the placed band of 60.0% to 64.2%. Routed, it holds 16,164.7 um2
or 64.04%, 60.2 um2 above the band's floor and 40.7 um2 below its ceiling.

6.1 Own checks
--------------

Run O17 (``make compact-own-checks``, 21:38 to 22:00) ran every own check
on layout C5, and all pass but the clock mean check, which was skipped as
in run O15, since the derivative has no reference mean to hold. The bad
cases failed as they must (the utilization check at a target of 54%, the
detour check on release 1.1's tree, the register file check with the read
clocks late, and the 16 cases of the checks' own tests)::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output, 3 cq_, 1 wr_, 6 rs_ beats
    power full    (6_final.v, TT, 42640 ns, 39975 cycles): 8.213 mW standard cells (clock 3.914, registers 2.491, combinational 1.779, leakage 0.029), SRAMs 7.906 mW apart (estimate)
    power quarter (6_final.v, TT, 46904 ns, 43972 cycles): 3.049 mW standard cells (clock 1.763, registers 0.810, combinational 0.447, leakage 0.030), 37.1% of full, SRAMs 3.140 mW apart (estimate)
    power idle    (6_final.v, TT, 46934 ns, 44000 cycles): 0.835 mW standard cells (clock 0.627, registers 0.160, combinational 0.017, leakage 0.031), 10.2% of full, SRAMs 1.547 mW apart (estimate)
    SRAMs in the idle window (6_final.v, 46934 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable, limit 95%; 0 gates with a constant enable
    threshold voltages (6_final.v): RVT 56940, LVT 2754, SLVT 1559 of 61253 cells (2.5% SLVT, limit 32%)
    PASS  utilization (6_final.def): 64.04% of a 25242.1 um2 core, target 64% within 0.2 points (cells 8554.0, taps 120.1, macros 7490.6 um2)
    IR drop at 1.25 x full load (6_final.def, TT, 16.12 mW at full load): VDD 1.35%, VSS 1.39%, limit 3%; maps in build/compact/own_checks/ir
    PASS  clock slew: 23778 tree pins at or below 60.0 ps at TT
    PASS  clock detour: 572 tree buffers, worst load 45.0 um out of the way, limit 45 um
    PASS  clock skew: core_clk flops 35.1 ps at SS (allowance 45.0), 20.6 ps at FF (allowance 28.0)
    PASS  register file clocks: 2 register files, worst write clock lead -3.6 ps at SS (u_seq_window.u_table.gen_regfile[0].u_regfile), limit 10.0 ps

The worst tree pin is ``clkbuf_3_5__f__011019_/A`` at 56.6 ps. The clock
report gives core_clk's flops a mean of 368.1 ps at SS and 202.2 ps at FF,
and ctrl_clk's 396.0 ps and 217.4 ps with a spread of 11.3 ps and 5.4 ps.
Against layout C2 the idle ratio rose from 9.0% to 10.2% and the quarter
load ratio from 36.7% to 37.1%, within the limits of 15% and 40%. The idle
clock power rose from 0.554 mW to 0.627 mW, while the full-load clock power
fell from 4.037 mW to 3.914 mW. The worst IR points lie under the north edge
at x 78.95 um.

6.2 Sign-off
------------

Run S43 (``make compact-record``, 21:38 to 21:53) ran the eight recorded
checks on layout C5, passed them and wrote its 18 figures as the
derivative's rows of ``runs/signoff.csv``, committed as ``63767fc``. Run S44
then ran the whole sign-off with the configuration ``ferret_iser_compact``
(21:55 to 22:21) and passed::

    SIGNOFF PASS ferret_iser_compact: 31 passed; not applicable: antenna, rebuilt, levels
    setup/func/SS pass 0.045095 ns (at least 0), u_seq_window.u_table.gen_regfile[0].u_regfile/rdata_out[35] to u_seq_window.bypass_word_q[63]$_DFFE_PP_/D
    hold/func/FF pass 0.014303 ns (at least 0), u_task_manager.queue_entry_q[3][185]$_DFFE_PP_/QN to u_task_manager.queue_entry_q[4][185]$_DFFE_PP_/SI
    port_skew/func/SS/core_clk pass 0.018367 ns (at most 0.053333), u_rx_parser.stage_data[38]$_DFF_P_/CLK at 0.3501, mean 0.3685; 0 of 1060 port registers over
    drop/VDD pass 1.1361 % (at most 2.4), 7.95 mV at clkbuf_leaf_0__011007_ (42.552, 120.15)
    drop/VSS pass 1.167 % (at most 2.4), 8.17 mV at _075520_ (79.137, 146.34)
    ports pass 0 changes
    pin_order pass 0 changes
    die_area_um2/min pass 26639 (at least 26100)
    die_area_um2/max pass 26639 (at most 26900)

Sign-off reads 16.154 mW, 527,647 um of wire, 61,253 placed cells and
8,554.0 um2 of cells. DRC ran on 54 of the die's 270 windows with no marker
in a judged rule, LVS passed 7 of 7 items, and the record check found every
figure within its tolerance of S43's. The worst setup path is again the
session table's read into the bypass. Hold at FF, +14.3 ps, keeps the 6 ps
held for flat timing at the chip.

6.3 Views
---------

Run V10 (``make compact-views``, 22:25 to 22:43) wrote layout C5's hand-off
views in ``build/compact/pnr/views`` and passed every check. The abstract
check failed on its four bad cases (other edge, swapped order, changed layer
and dropped pin) and then passed the derivative's LEF against release
1.2's::

    size     193.590 BY 161.190               178.740 BY 149.040               differs
    pins     1488                             1488                             pass
    PASS
    The abstract holds the reference's 1488 pins with the same direction, use and layers, on the same edges and in the same order along each edge: west 954, east 388, north 144, south 0, on no edge 2 (VDD VSS).

The hand-off SDC, read back alone, gave S44's worst slack in every mode and
corner to within 0.001 ps, after the comparison failed on a report of
another layout and on one that names no layout. The obstruction check
failed on an open grid and on covered straps and passed the abstract. The
shift-mode Liberty views are now pessimistic or equal at every compared
port::

    corner  check   ports worst port                netlist       view     diff  result
    SS      setup    1181 rx_tlast                 2559.307   2548.787  -10.520  pessimistic
    SS      hold     1181 rx_tlast                   74.501     66.945   -7.556  pessimistic
    FF      setup    1181 wr_tready                2690.186   2684.842   -5.344  pessimistic
    FF      hold     1181 rx_tlast                   27.715     24.187   -3.528  pass

``rx_tdata[232]``, 9.1 ps optimistic in run V9, is no longer the worst port.
The two reset ports are timed by a maximum delay without clock latency and
are not compared.

7 Before and After
==================

The four layouts compare as below. Clock figures come from the project's
clock checks on each final layout (C2 from run O15, C4 from run O16, C5
from run O17), and the other figures from the flow after routing, before
the ECO stage.

.. table:: Layouts C2 to C5

   ===================================== ============ ============ ============ ============
   Figure                                C2           C3           C4           C5
   ===================================== ============ ============ ============ ============
   Die (um)                              178.416 x    178.416 x    178.740 x    178.740 x
                                         148.770      148.770      149.040      149.040
   Port buffers                          Free         Held         Held         Held
   Farthest port load (um)               116          Under 7      \-           Under 7
   Tree builder's slew bound (ps)        60           60           60           50
   Worst tree pin at TT (ps)             55.6         55.0         83.9         56.6
   Flop skew, SS and FF (ps)             36.4, 25.7   36.9, 24.2   40.4, 27.2   35.1, 20.6
   Worst detour (um)                     42.2         42.2         42.0         45.0
   Write clock lead (ps)                 -1.2         +0.4         +5.3         -3.6
   Setup at SS after routing (ps)        +24.4        +31.6        +34.9        +30.8
   Hold at FF after routing (ps)         +11.5        +8.4         +8.4         +9.5
   Utilization                           63.92%       64.21%       64.10%       64.04%
   Sign-off                              S40, all but \-           S42, pass    S44, pass
                                         record
   Views                                 V9, fail     \-           \-           V10, pass
   ===================================== ============ ============ ============ ============

8 Failed or Not Checked
=======================

* The worst tree load of layout C5 lies 45.0 um out of its buffer's way,
  exactly at the detour limit of 45 um, with no margin. It is
  ``clkbuf_leaf_11__011018_/A``, driven by ``clkbuf_leaf_0__011018_`` from
  ``clkbuf_0__011018_`` on segmenter gate 2's clock (``_011018_``). The
  check passes at the limit, and the branch was not moved.
* Releases 1.0 to 1.4 keep 14 to 17 ports with a load over 20 um from the
  pin, and are not changed, since they rebuild exactly and their views pass.
  The counts come from a measure outside the project's checks; a count by
  the placed origin of the farthest cell on each port's net gives one more
  in each release.
* Layouts C3 and C4 were built over in ``build/compact/pnr``, so their
  figures come from reading their logs and reports at the time and cannot
  be read again. C3 had no own-check run, sign-off or views, only the
  project's clock checks. O16's lines above were read from its logs before
  run O17 wrote over them.
* The first try of the fix was judged only on ``rx_tdata[232]``.
* Layout C5's port loads were measured from its final DEF, by the placed
  origin of the farthest cell on each port's net, outside the project's
  checks. The worst lies 4.8 um from its pin (``axil_wdata[19]``).
* The cause of the leaves' overload in layout C4 was read from the slew
  check and the tree step's estimate. Why the same step met the bar in
  layout C3 was not traced further than the placement's change.
* The rise of the idle clock power from layout C2 to layout C5 (0.554 mW
  to 0.627 mW) was not traced.
* The SRAM power, the SRAM paths and every IR figure rest on the macros'
  typical-only views and are estimates.
* Flat timing of the derivative inside a chip was not run, so the 6 ps of
  hold kept for it is an assumption.
