.. ===========================================================================
.. L6.rst -- layout on the frozen outline, and the ECO stage
.. ===========================================================================

=====================================================
 L6: Layout on the Frozen Outline, and the ECO Stage
=====================================================

1 Outline
=========

Layout L5 took its die from the synthesized netlist (191.808 x 159.840 um,
55.0%). From commit 1a290c6 the floorplan takes the frozen figures of the
specification, section 6.2, and snaps them to the grid::

    Die 193.590 x 161.190 um (frozen 193.6 x 161.3 um), 31204.8 um2, aspect 1.2010
    Core 189.270 x 156.870 um, 581 rows, 29690.8 um2

The core's height is no longer a multiple of 2.16 um, so the north bank would
have left the M4 pitch if placed flush with the core. Its origin rounds down
to the pitch, 6 nm below flush. The first floorplan then put soft blockages at
the north mouth of the channel inside bank 0, where the clocks enter, because
the channel ended 6 nm short of the core's edge. A channel that reaches within
a row of the edge now has no mouth there. The bump columns (x = 0, 50, 100
and 150 um) and rows are those of L5, and every one of the 16 bump sites still
found its own strap under the pad. The power sources written by the floorplan
equal those of L5, and the configuration's sources agree with them
(``check_sources.py``: 16 bump points agree).

2 First layout and sign-off
===========================

L6 ran from floorplan to finish in about 5 minutes (commit 2776409). Placed
utilization was 52.0%, routed 54.17%. The flow's own figures after detailed
routing, extracted::

    func_ss  setup WNS     26.0  TNS        0.0  hold WNS     41.6  TNS        0.0
    func_ff  setup WNS    279.9  TNS        0.0  hold WNS     11.9  TNS        0.0
    Router violations: 0

The ECO stage found nothing to fix at that point and passed the routed
database through unchanged. Sign-off S7 on L6 passed::

    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup slack was +36.2 ps, 4.4 ps below L5, on the same path, the session
update from the register file's read data to its write data. On L6 the
path's logic took 36 ps more and crossed two hold delay cells (HB1 and HB2,
128 ps together) that pad the write data for the register file's hold
requirement, where L5 had one (HB3, 138 ps). The write clock reaches the
macro 65 ps before the read clock in both layouts, since each has its own
gate and leaf buffer.

3 ECO stage
===========

The ECO was a separate target that read sign-off's parasitics from its work
folder and rewrote the files that finish writes. From commit 2776409 it is a
stage of the chain (route, ECO, finish) that runs on every build, on the
routing stage's own extraction, and writes ``5_2_eco.odb`` for finish. With
nothing to fix it copies the routed database and says so::

    ECO: nothing to fix (setup 26.0 ps, hold 11.9 ps, 0 slew, 0 capacitance and 0 fanout misses), the routed database passes unchanged

To win back the margin, commit 2c3e075 gives the ECO goals of 40 ps setup
and 10 ps hold at the flow's extraction, which reads setup about 10 ps below
sign-off. A setup shortfall is met by swapping cells to a faster flavour of
the same footprint, so no cell moves and no wire changes. Hold and
design-rule misses still get the full repair with incremental routing. On
L7 the ECO swapped 14 cells, ten from LVT to SLVT and four from RVT to LVT::

    Misses: setup 26.0 ps, hold 11.9 ps, 0 slew, 0 capacitance and 0 fanout misses, against setup 40 ps and hold 10 ps
    Cells added 0, resized or swapped 14
    func_ss  setup WNS     40.1  TNS        0.0  hold WNS     41.6  TNS        0.0

Sign-off S8 on L7 passed every check but one::

    FAIL  record       19 of 20 items passed, 0 s
            fail bench_cmd_per_kcycle: 194.5, recorded as 200 (within 4)

The bench's throughput run had replaced the saturation run, and its own seed
gives 194.5 commands per 1,000 cycles. ``runs/signoff.csv`` was then written
from S8.

.. table:: L5 against L6 and L7

   ============================== ================ ================ ================
   Figure                         L5 (S6)          L6 (S7)          L7 (S8)
   ============================== ================ ================ ================
   Die                            191.808 x        193.590 x        193.590 x
                                  159.840 um       161.190 um       161.190 um
   Utilization, routed            55.0%            54.17%           54.17%
   Cell area                      8,415.3 um2      8,458.9 um2      8,458.9 um2
   Setup slack, func SS           +40.6 ps         +36.2 ps         +47.5 ps
   Hold slack, FF                 +10.0 ps         +11.3 ps         +11.3 ps
   Port skew, worst               14.5 ps          23.2 ps          23.2 ps
   Clock slew, TT                 37.9 ps          39.3 ps          39.3 ps
   IR drop at full load (VSS)     0.79%            0.90%            0.90%
   Power with macros, TT          16.07 mW         16.14 mW         16.14 mW
   Signal wire                    518.4 mm         513.4 mm         513.4 mm
   ============================== ================ ================ ================

Port skew rose with the new tree but stays under its limit of 53.3 ps.

4 Findings on the build
=======================

The findings of the review of the build were fixed as follows.

* Corner set-up. ``flow/corners.tcl`` reads the corners and defines the
  scenes and kept-out cells for the clock tree, routing and ECO stages. The
  old and new scripts, run on the same placed database of L6, wrote
  byte-identical ``4_cts.def`` and ``5_route.def`` with the same slacks
  (setup +26.0 ps, hold +11.9 ps after routing).
* Layout picture. ``runs/layout.png`` shows the cells of each unit in their
  own colour, the signal wires and the pin groups. The specification's
  section 6.6 judges the placement of each unit from it.
* Model counterexamples. ``pipe_window_back_to_back`` and
  ``pipe_last_response_then_command`` are bench runs of their own. The
  design check allows twelve runs, so ``saturation``, ``wr_rate`` and
  ``latency`` became the phases of ``throughput``. The pipeline run passed in
  the four-state simulator in 75,879 cycles, with no unknown value on a
  checked output.

5 Not checked
=============

The hand-off views, the two IR figures, the workload power table and the
clock figures are recorded with the release. No run with placement regions
for the split units was made.
