.. ===========================================================================
.. L1.rst -- macro spacing, clock pins and port buffers
.. ===========================================================================

================================================
 L1: Macro Spacing, Clock Pins and Port Buffers
================================================

1 Failures Before
=================

The trial layouts B6 to B8 each ended detailed routing with six violations
on M4 between y = 77.73 and 77.86 um, at the edges of stacked macros, and
sign-off's routing check failed on them. Sign-off's electrical check also
failed on ports that met logic without a buffer. On the layout of B6 it
reported::

    fail port_buffers: 31 ports meet logic with no buffer or pad between: axil_arready, axil_arvalid, axil_awready, axil_awvalid, axil_bready and 26 more

2 Cause
=======

``fakeram_256x64`` obstructs M4 over its whole outline and has
``rd_out[0]`` 48 nm above its bottom edge. The two command queue columns
abutted at y = 77.76 um, so the upper macro's pin lay 48 nm from the lower
macro's obstruction, where M4's spacing table asks 72 nm next to wide metal.
The markers lay at x = 134.824 um and 168.229 to 168.264 um. The two session
register files stood 32 nm apart, obstruction to obstruction. Placement ran
no port buffering, and hold repair later buffered most inputs, which hid the
rest.

3 Fix
=====

Three changes went into run L1, made on the netlist of commit 9707e8d
(2 segmenters, 44,397 cells) on 2026-12-25 from 04:34 to 05:00 UTC:

- ``flow/floorplan.tcl`` reads the wide-metal spacing from the technology
  LEF and keeps it between stacked macros, rounded up to the M4 pitch so
  that the pins stay on tracks. The queue columns are now 96 nm apart, with
  the lower pair at y = 35.664 um, and the register files 80 nm apart, with
  the lower one at y = 49.680 um.
- The clock, reset and test-control pins moved from x = 50.96 um to the
  north mouth of the channel that splits task bank 0, x = 86.8 to 100.8 um,
  with the middle of the edge at 93.3 um. The root gates stand in a column
  from the port into that channel. ``scripts/check_floorplan.py`` holds the
  four clock and reset pins within 10% of the width from the middle of the
  north edge.
- ``flow/place.tcl`` runs ``buffer_ports`` after scan stitching (457 input
  and 706 output buffers) and ``insert_buffer`` on ``scan_en`` and
  ``test_mode``, which ``buffer_ports`` leaves out as constants.

4 Before and After
==================

The table compares the layout of B7c, on which run B8 ran sign-off, with
L1. The flow's figures are extracted after routing.

.. table:: Macro spacing and port buffers

   ============================ ===== ============
   Figure                       B7c   L1
   ============================ ===== ============
   Router violations            6     0
   Sign-off routing             fail  6 of 6 pass
   Ports without a buffer       20    0
   SS setup WNS, flow (ps)      +86.8 +70.9
   FF hold WNS, flow (ps)       +8.4  +11.1
   Sign-off setup and hold (ps) pass  +73.9, +11.4
   ============================ ===== ============

Global routing reported 158 gcell edges over the adjusted capacity, all
with free tracks, at x = 99 um between y = 74 and 91 um. Detailed routing
went from 5,711 markers to 0 in 8 passes.

5 What Failed
=============

Sign-off ran placement, grid, macros, slack, routing, clocks and
electrical in 27 minutes. Six passed, and electrical failed on slew alone::

    fail slew/func/SS: 61 pins over; worst u_task_manager.u_bank0.u_gate.u_cell/SE 0.4394 ns (at most 0.32)

Record L2 gives the cause and the fix. The other checks of the whole
sign-off were not run on L1.
