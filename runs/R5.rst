.. ===========================================================================
.. R5.rst -- power grid against the bump plan
.. ===========================================================================

======================================
 R5: Power Grid against the Bump Plan
======================================

1 Method
========

The sign-off drop check needs the workloads' activity, which did not exist
yet, so the grid was sized on an estimate. The placed DEF of run R4 was read
with the TT libraries and a flat activity (0.2 on the inputs and 0.15 on
every net), which gives 59.7 mW, 37 mW of it in the twelve SRAMs clocked
every cycle, and so overstates full load. Each bump was one 1.6 um square
source on M9 at its point of the bump plan, and M8 and M9 took the
resistance of the extraction rules. The limit is 16.8 mV, 2.4% of 0.70 V at
full-load power (FERRET-ISER Specification, section 7.3). The script was a
scratch script and is not part of the project.

2 Grids Compared
================

Four grids were compared on the VDD net.

.. table:: Estimated static drop by grid

   ==== ============================================ ============ ========== ===========================
   Grid Change                                       Average (mV) Worst (mV) Map (mV)
   ==== ============================================ ============ ========== ===========================
   A0   M8 and M9 pairs of 1.6 um at the bump pitch, 13.3         53.5       15 to 28 over the west half
        M7 0.544 um every 10.8 um
   A    M9 8 um wide (3.2 um in the edge column),    8.1          46.7       5 to 22
        M8 2 um
   B    A with M7 every 5.4 um                       6.3          30.9       4 to 19
   C    A with M8 pairs every 25 um, every second    5.5          43.8       3 to 18
        one under a bump row
   ==== ============================================ ============ ========== ===========================

3 Decision
==========

Grid C was chosen. M8 and M9 carry no signals, so the wider M9 straps and
the extra M8 pairs cost no routing, while grid B doubles the M7 straps that
signals share. M8 was given more pairs rather than wider straps because its
LEF allows at most 2.0 um. With C the VDD median was 6.1 mV and the 99.9th
percentile 12.8 mV, and VSS read 6.6 and 13.6 mV. The worst spots lay in one
row at (65, 88.6) um that held the root clock gates of the task manager and
the response builder, which drive every register of their unit until the
clock tree is built.

4 What Failed Later
===================

The 8 um M9 straps passed the flow and sign-off's grid check, but break
the DRC deck's rule M9.W.5, at most 2 um, in run S2. The M9 metal of each
bump column is now drawn as four interleaved pairs of 2 um straps (record
S2). The table compares this estimate with sign-off's drop on the routed
layout of L3, which uses the workload's activity and extracted wires, so the
two methods differ.

.. table:: Drop estimate and sign-off

   =================== ========================= ==========================
   Figure              R5 estimate, grid C       S2 sign-off, grid C
   =================== ========================= ==========================
   Power (mW)          59.7, flat activity at TT 19.16, workload_full at TT
   Worst VDD drop (mV) 43.8                      5.43 (0.78%)
   Worst VSS drop (mV) 51.0                      5.92 (0.85%)
   =================== ========================= ==========================

Not checked: the drop of the grid with 2 um M9 pairs.
