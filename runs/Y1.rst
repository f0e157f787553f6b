.. ===========================================================================
.. Y1.rst -- trial synthesis at three segmenter counts
.. ===========================================================================

===================================================
 Y1 to Y3: Trial Synthesis and the Segmenter Count
===================================================

1 Runs
======

The RTL of 03:16, before commit 9707e8d, was synthesized on 2026-12-25 at
03:40 UTC with ``SEGMENTERS`` at 2, 3 and 4. Each run used the project's
synthesis script and ``constraints/func.sdc`` at the SS corner, with RVT cells
first and then LVT and SLVT, registers kept, clock gating with
``ICGx1_ASAP7_75t_R`` and four threads. Each took 11 s. The FERRET-ISER
Specification, section 2.1, sets 2 segmenters and allows 3 or 4 after the
first synthesis, whichever brings the block nearest to 50,000 instances.

The counts below come from the netlist's cell report. Cells include the 12
macros, and the area is Liberty area, 7,338 um2 of it in the macros.

.. table:: Trial synthesis by segmenter count

   ========== ====== ========= =========== =============== ================ ========== ==================
   SEGMENTERS Cells  Registers Clock gates Cell area (um2) Total area (um2) SLVT share Estimated WNS (ps)
   ========== ====== ========= =========== =============== ================ ========== ==================
   2          44,109 8,726     747         5,934           13,273           5.2%       -36
   3          46,503 9,618     898         6,410           13,748           2.2%       -37
   4          48,938 10,277    1,009       6,788           14,127           4.6%       -41
   ========== ====== ========= =========== =============== ================ ========== ==================

2 Decision
==========

``SEGMENTERS`` became 4, because 48,938 cells lie nearest the planned 50,000
before layout adds taps, scan flops, repair buffers and the clock tree. Each
segmenter adds about 2,400 cells and 430 um2 of cells. The new default was
committed in 098c5e9 together with the ready fix of run F1, and synthesis of
that RTL gives 48,544 cells and 10,233 registers (run Y5).

The outline follows the netlist's area until RTL freeze, so the die grew
from 186.624 x 155.520 um in runs R1 to L2 to 191.808 x 159.840 um in run L3.

3 Not Checked
=============

The estimated misses of 36 to 41 ps were all on port paths, which the RTL
fixes of run Y4 removed. No layout was made at 3 segmenters, and the
segmenter count's effect on power was not measured.
